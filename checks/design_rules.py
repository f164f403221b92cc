#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks" / "scan_shift"))
import chains  # noqa: E402

SLVT_SHARE_MAX = 0.35
CHAIN_SPREAD_MAX = 2     # flops between the longest and the shortest chain
SPARE_FLOP = re.compile(r"^spare_c\d+_r\d+_sdfh_\d+$")
SITE_WIDTH = 0.054       # um
ROW_HEIGHT = 0.27        # um


class RuleError(Exception):
    pass


# LAYOUT

def read_lef_macros(paths):
    """Class and size of every cell and macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "area": 0.0}
            elif name and words and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:])
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    if not macros:
        raise RuleError("no cells in the LEF files")
    return macros


def read_def(path):
    """Die size and the name and master of every component. The file is read only up to the end of its components."""
    scale = die = None
    masters = []
    names = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                names.append(words[1].replace("\\", ""))
                masters.append(words[2])
        else:
            raise RuleError("%s has no complete COMPONENTS section" % path)
    if scale is None or die is None or not masters:
        raise RuleError("%s has no units, die area or components" % path)
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    return width, height, masters, names


def frozen_outline():
    """Core rows, sites and margin as the outline was frozen."""
    text = (ROOT / "flow" / "outline.tcl").read_text()
    values = {}
    for key in ("core_rows", "core_sites", "core_margin"):
        match = re.search(r"^set %s ([\d.]+)" % key, text, re.M)
        if not match:
            raise RuleError("flow/outline.tcl does not set %s" % key)
        values[key] = float(match.group(1))
    return values


# RULES

def check_slvt(masters, macros):
    cells = [master for master in masters if macros[master]["class"] == "CORE"]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    verdict = "PASS" if cells and share <= SLVT_SHARE_MAX else "FAIL"
    return verdict, "%.1f %% (limit %.0f), %d of %d standard cells" % (
        100 * share, 100 * SLVT_SHARE_MAX, slvt, len(cells))


def check_utilization(width, height, masters, macros):
    outline = frozen_outline()
    core_width = outline["core_sites"] * SITE_WIDTH
    core_height = outline["core_rows"] * ROW_HEIGHT
    margin = outline["core_margin"]
    cells = sum(macros[master]["area"] for master in masters if macros[master]["class"] == "CORE")
    blocks = sum(macros[master]["area"] for master in masters if macros[master]["class"].startswith("BLOCK"))
    utilization = (cells + blocks) / (core_width * core_height)
    text = "%.1f %% of the core (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" % (
        100 * utilization, cells, blocks, core_width * core_height)
    if abs(width - core_width - 2 * margin) > 0.001 or abs(height - core_height - 2 * margin) > 0.001:
        return "FAIL", "die %.3f x %.3f um, frozen at %.3f x %.3f um; %s" % (
            width, height, core_width + 2 * margin, core_height + 2 * margin, text)
    return "PASS", text + " in the frozen outline"


def check_chains(netlist_path, masters, names):
    netlist = chains.Netlist(netlist_path)
    lengths = []
    on_chains = set()
    for chain in range(chains.CHAIN_COUNT):
        try:
            flops, _ = chains.trace(netlist, chain)
        except chains.ChainError as error:
            return "FAIL", error.args[0]
        lengths.append(len(flops))
        on_chains.update(chains.plain(flop) for flop in flops)
    scan_flops = [name for name, master in zip(names, masters) if master.startswith("SDFH")]
    plain_flops = sum(1 for master in masters if re.match(r"^(DFF|SDFL)", master))
    # Spare flops stay off the chains until a change takes them
    off_chains = [name for name in scan_flops if chains.plain(name) not in on_chains]
    spares = [name for name in off_chains if SPARE_FLOP.match(name)]
    spread = max(lengths) - min(lengths)
    text = "%d chains of %d to %d flops (spread limit %d), %d of %d scan flops, %d spare flops off the chains" % (
        chains.CHAIN_COUNT, min(lengths), max(lengths), CHAIN_SPREAD_MAX, len(on_chains), len(scan_flops), len(spares))
    if spread > CHAIN_SPREAD_MAX or len(off_chains) != len(spares) or plain_flops:
        return "FAIL", text + (", %d flops without scan" % plain_flops if plain_flops else "") + (
            ", %d other flops off the chains, such as %s" % (len(off_chains) - len(spares),
                                                         [name for name in off_chains if name not in spares][0])
            if len(off_chains) != len(spares) else "")
    return "PASS", text


def main():
    parser = argparse.ArgumentParser(description="Holds the final layout to the threshold, outline and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
    lef_files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))

    results = []
    try:
        macros = read_lef_macros(lef_files)
        width, height, masters, names = read_def(arguments.def_file)
        unknown = sorted(set(master for master in masters if master not in macros))
        if unknown:
            raise RuleError("no LEF view of %s" % ", ".join(unknown[:4]))
        results.append(("slvt_share",) + check_slvt(masters, macros))
        results.append(("utilization",) + check_utilization(width, height, masters, macros))
        results.append(("scan_chains",) + check_chains(arguments.netlist, masters, names))
    except (OSError, ValueError, RuleError, chains.ChainError) as error:
        results.append(("design_rules", "FAIL", "cannot check: %s" % error))

    for name, verdict, text in results:
        print("CHECK %s %s %s" % (name, verdict, text))
    return 1 if any(verdict != "PASS" for _, verdict, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
