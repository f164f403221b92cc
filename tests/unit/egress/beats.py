"""Words and resets for the egress testbench, and the check of its cycle log."""

import argparse
import pathlib
import sys

import numpy as np

WORDS = 512
PIXEL_BEATS = 1024

# (region, pixel beats taken before the reset, reset length in cycles)
CUTS = ((1, 300, 8), (3, PIXEL_BEATS, 9), (5, 0, 8), (6, 1023, 12))


def generate(args):
    rng = np.random.default_rng(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "words.hex", "w") as handle:
        for _ in range(args.regions * WORDS):
            parts = rng.integers(0, 1 << 32, 4, dtype=np.uint64)
            handle.write("".join("%08x" % int(part) for part in parts) + "\n")
    with open(args.folder / "status.hex", "w") as handle:
        for region in range(args.regions):
            value = int(rng.integers(0, 1 << 48)) | (region << 48) | (1 << 54)
            handle.write("%016x\n" % value)
    with open(args.folder / "cuts.txt", "w") as handle:
        for region, beats, length in CUTS if args.resets else ():
            handle.write("%d %d %d\n" % (region, beats, length))


def expected_beats(folder, region):
    words = (folder / "words.hex").read_text().split()[region * WORDS:(region + 1) * WORDS]
    statuses = (folder / "status.hex").read_text().split()
    beats = []
    for word in words:
        value = int(word, 16)
        beats.append((0, value & ((1 << 64) - 1)))
        beats.append((0, value >> 64))
    beats.append((1, int(statuses[region], 16)))
    return beats


def check(args):
    def number(word, base=10):
        return None if "x" in word or "z" in word else int(word, base)

    rows = []
    with open(args.log) as handle:
        for line in handle:
            cycle, rstn, valid, ready, last, data, sent, issue, can, region = line.split()
            rows.append({"cycle": int(cycle), "rstn": int(rstn), "valid": number(valid), "ready": int(ready),
                         "last": number(last), "data": number(data, 16), "sent": number(sent),
                         "issue": int(issue), "can": number(can), "region": int(region)})
    cuts = {region for region, _, _ in CUTS} if args.resets else set()
    errors = []

    # four-state runs: no control output may be unknown once the reset has reached the unit
    unknown_row = next((row for row in rows[5:] if None in (row["valid"], row["last"], row["sent"], row["can"])),
                       None)
    if unknown_row is not None:
        errors.append("cycle %d: a control output is unknown" % unknown_row["cycle"])
    observed = {}
    first_issue = {}
    finished = {}
    for row in rows:
        if row["valid"] and row["ready"]:
            observed.setdefault(row["region"], []).append((row["last"], row["data"]))
            if row["last"]:
                finished[row["region"]] = row["cycle"]
        if row["issue"] and row["region"] not in first_issue:
            first_issue[row["region"]] = row["cycle"]

    # beat order and content per region
    for region in range(args.regions):
        seen = observed.get(region, [])
        wanted = expected_beats(args.folder, region)
        if region in cuts:
            if len(seen) > len(wanted) or seen != wanted[:len(seen)]:
                errors.append("region %d: beats before the reset are not a prefix of the region" % region)
        elif seen != wanted:
            mismatch = next((k for k in range(min(len(seen), len(wanted))) if seen[k] != wanted[k]), None)
            errors.append("region %d: %d beats, expected %d, first difference at beat %s"
                          % (region, len(seen), len(wanted), mismatch))

    # status_sent follows the status beat by one cycle, and nothing else
    for k in range(1, len(rows)):
        before = rows[k - 1]
        wanted = int(before["valid"] and before["ready"] and before["last"])
        if rows[k]["sent"] != wanted:
            errors.append("cycle %d: status_sent %d, expected %d" % (k, rows[k]["sent"], wanted))
            break

    # out_valid low from the first reset edge until the reset has been released
    for k in range(1, len(rows)):
        if not rows[k - 1]["rstn"] and rows[k]["valid"]:
            errors.append("cycle %d: out_valid high the cycle after rst_core_n was sampled low" % k)
            break
        if not rows[k]["rstn"] and rows[k]["valid"] and k > 0 and not rows[k - 1]["rstn"]:
            errors.append("cycle %d: out_valid high during reset" % k)
            break

    for line in errors[:20]:
        print(line)
    if errors:
        print("FAIL unwrap_egress: %d errors" % len(errors))
        sys.exit(1)
    spans = [finished[r] - first_issue[r] + 1 for r in range(args.regions) if r not in cuts and r in first_issue]
    print("PASS unwrap_egress: %d regions, %d with every beat; cycles from the first read to the status beat: "
          "%d to %d" % (args.regions, len(spans), min(spans), max(spans)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("generate", "check"):
        command = commands.add_parser(name)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--regions", type=int, default=8)
        command.add_argument("--resets", action="store_true")
        command.add_argument("folder", type=pathlib.Path)
        if name == "check":
            command.add_argument("log", type=pathlib.Path)
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
