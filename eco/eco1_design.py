#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def in_copy(copy, path):
    return f"{copy}/{path}"


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the design JSON of a patched copy, with paths from the root.")
    parser.add_argument("copy", help="folder of the patched copy, relative to the repository root")
    parser.add_argument("--out", required=True, help="file to write")
    parser.add_argument("--data", action="append", default=[], help="further bench data folder of the copy")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a further bench run")
    options = parser.parse_args(arguments)
    copy = options.copy.rstrip("/")
    design = json.loads(pathlib.Path("design.json").read_text())

    design["files"] = [in_copy(copy, path) for path in design["files"]]
    design["inc"] = [in_copy(copy, path) for path in design["inc"]]
    design["model"] = in_copy(copy, design["model"])

    # The bench files stay the locked ones, and every run reads its cases from the copy
    bench = design["bench"]
    bench["data"] = [in_copy(copy, path) for path in bench["data"] + options.data]
    runs = []
    for plusargs in bench["plusargs"]:
        if "+cases=" in plusargs:
            runs.append(re.sub(r"\+cases=(\S+)", lambda match: f"+cases={in_copy(copy, match.group(1))}", plusargs))
        else:
            runs.append(f"{plusargs} +cases={in_copy(copy, 'tests/cases')}")
    bench["plusargs"] = runs + options.run

    # The file is written at the root of the copy, which may still stand in another folder
    built = pathlib.Path(options.out).parent
    for path in design["files"] + design["inc"] + bench["data"] + [design["model"]]:
        if not (built / path[len(copy) + 1 :]).exists():
            raise SystemExit(f"eco1_design: {path} is not in the copy")
    pathlib.Path(options.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
