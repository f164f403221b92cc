#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BANK_ORDER = ["w", "r0", "r1", "t0", "t1", "p0", "p1", "x0", "x1"]
FACING_WEST_MACROS = {"w", "r0", "t0", "p0", "x0"}
MACRO_MASTER = "fakeram_256x128"
ASPECT = 1.25
UTILIZATION_WINDOW = (0.40, 0.65)  # from the 46 % start, with room for scan, repair and the tree
CHANNEL_LEAST_UM = 14.0
HALO_LEAST_UM = 1.0
CLOCK_CORNER_UM = 20.0
CHAIN_COUNT = 16
CHAIN_SPREAD = 2  # longest less shortest chain, in flops
SPARE_FLOP = re.compile(r"^spare_c\d+_r\d+_sdfh_\d+$")
TOP_SIGNAL_LAYER = 7
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


class ParseError(Exception):
    pass


# PARSING

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        raise ParseError("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        raise ParseError("DEF has no %s section" % name)
    return text[text.index(";", start) + 1:end]


# Sections are parsed once for each distinct text, so that the self-test's mutated copies reparse only
# the section that they change.
PARSED = {}


def cached(parser, name, body, scale):
    key = (name, hash(body), scale)
    if key not in PARSED:
        PARSED[key] = parser(body, scale)
    return PARSED[key]


def parse_components(body, scale):
    components = {}
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError("bad component entry: %s" % " ".join(words[:6]))
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    return components


def parse_pins(body, scale):
    pins = {}
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if words[0] != "-" or not layer or not place:
            raise ParseError("pin without layer or place: %s" % " ".join(words[:4]))
        pins[words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale, layer.group(1))
    return pins


def parse_nets(body, scale):
    nets = {}
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError("bad net entry: %s" % " ".join(words[:4]))
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return nets, set(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))


def parse_def(text):
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ParseError("DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    design["components"] = cached(parse_components, "COMPONENTS", section(text, "COMPONENTS"), scale)
    design["pins"] = cached(parse_pins, "PINS", section(text, "PINS"), scale)

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (match.group(1) if match else "").split(";"):
        rect = re.search(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            blockages.append({"soft": "SOFT" in entry, "rect": [int(value) / scale for value in rect.groups()]})
    design["blockages"] = blockages
    design["nets"], design["routed_layers"] = cached(parse_nets, "NETS", section(text, "NETS"), scale)
    return design


def read_settings():
    outline = (ROOT / "flow" / "outline.tcl").read_text()
    floorplan = (ROOT / "flow" / "floorplan.tcl").read_text()
    settings = {}
    for key in ("core_rows", "core_sites", "core_margin"):
        match = re.search(r"^set %s ([\d.]+)" % key, outline, re.M)
        if not match:
            raise ParseError("flow/outline.tcl does not set %s" % key)
        settings[key] = float(match.group(1))
    layers = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", floorplan)
    if not layers:
        raise ParseError("flow/floorplan.tcl sets no signal routing layers")
    settings["signal_layers"] = (int(layers.group(1)), int(layers.group(2)))
    return settings


# CHECKS

def check_outline(design, settings, sizes):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    margin = settings["core_margin"]
    core_width = settings["core_sites"] * 0.054
    core_height = settings["core_rows"] * 0.27
    if abs(width - core_width - 2 * margin) > 0.01 or abs(height - core_height - 2 * margin) > 0.01:
        return "die %.3f x %.3f um does not fit flow/outline.tcl" % (width, height)
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        return "aspect %.3f, not %.2f:1" % (width / height, ASPECT)
    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            return "no LEF size for %s" % component["master"]
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[component["master"]]
        area += cell_width * cell_height
    utilization = area / (core_width * core_height)
    low, high = UTILIZATION_WINDOW
    if not low <= utilization <= high:
        return "utilization %.1f %% outside %.0f to %.0f %%" % (100 * utilization, 100 * low, 100 * high)
    return None


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != MACRO_MASTER:
            continue
        match = re.search(r"u_bank_([a-z]\d?)\W", name)
        if not match or match.group(1) not in BANK_ORDER or not component["place"]:
            raise ParseError("SRAM %s has no known bank or no place" % name)
        x, y, orient = component["place"]
        width, height = sizes[MACRO_MASTER]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[match.group(1)] = {"box": (x, y, x + width, y + height), "orient": orient,
                                 "halo": component["halo"], "name": name}
    return boxes


def check_macro_band(design, settings, sizes):
    boxes = macro_boxes(design, sizes)
    if sorted(boxes) != sorted(BANK_ORDER):
        return "SRAM banks %s, expected %s" % (sorted(boxes), BANK_ORDER)
    west_to_east = sorted(boxes, key=lambda bank: boxes[bank]["box"][0])
    if west_to_east != BANK_ORDER:
        return "west to east %s, expected %s" % (west_to_east, BANK_ORDER)
    core_top = design["die"][3] - settings["core_margin"]
    for bank, macro in boxes.items():
        if macro["box"][1] != boxes["w"]["box"][1]:
            return "%s is not in the band of w" % bank
        if not core_top - 1.0 <= macro["box"][3] <= core_top + 0.001:
            return "%s does not reach the north edge of the core" % bank
    return None


def check_orientation(design, settings, sizes):
    boxes = macro_boxes(design, sizes)
    for bank, macro in boxes.items():
        expected = ("S",) if bank in FACING_WEST_MACROS else ("FS", "MX")
        if macro["orient"] not in expected:
            return "%s is %s, expected %s" % (bank, macro["orient"], expected[0])
    return None


def check_keepouts(design, settings, sizes):
    boxes = macro_boxes(design, sizes)
    for bank, macro in boxes.items():
        if not macro["halo"] or min(macro["halo"]) < HALO_LEAST_UM:
            return "%s has no halo of %.0f um" % (bank, HALO_LEAST_UM)
    ordered = [boxes[bank]["box"] for bank in BANK_ORDER]
    channels = []
    for index, bank in enumerate(BANK_ORDER[:-1]):
        if bank in FACING_WEST_MACROS:
            channels.append((ordered[index][2], ordered[index + 1][0]))
    for left, right in channels:
        if right - left < CHANNEL_LEAST_UM - 0.001:
            return "channel at x %.1f um is %.1f um wide" % (left, right - left)
        if not any(blockage["soft"] and blockage["rect"][0] <= left + 0.001 and blockage["rect"][2] >= right - 0.001
                   for blockage in design["blockages"]):
            return "channel at x %.1f um has no soft blockage" % left
    for name, component in design["components"].items():
        if component["master"] == MACRO_MASTER or not component["place"]:
            continue
        x, y, _ = component["place"]
        for bank, macro in boxes.items():
            left, bottom, right, top = macro["box"]
            west, south, east, north = macro["halo"]
            if left - west < x < right + east and bottom - south < y < top + north:
                return "%s lies in the keep-out of %s" % (name, bank)
    return None


def check_pins(design, settings, sizes):
    left, bottom, right, top = design["die"]
    # The egress pins keep release 1.0's heights, which lie below the macro band on every outline so far
    band_bottom = min(macro["box"][1] - (macro["halo"] or [0, 0, 0, 0])[1] for macro in macro_boxes(design, sizes).values())
    problems = []
    for name, (x, y, layer) in design["pins"].items():
        if not name.startswith(("in_", "out_", "scan_", "clk_core", "rst_core_n")):
            continue
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            problems.append("%s on %s" % (name, layer))
        if name.startswith(("in_", "rst_core_n")) and x > left + 1.0:
            problems.append("%s is not on the west edge" % name)
        if name.startswith("out_") and (x < right - 1.0 or y > band_bottom):
            problems.append("%s is not on the east edge below the macro band" % name)
        if name.startswith("scan_") and y > bottom + 1.0:
            problems.append("%s is not on the south edge" % name)
        if name == "clk_core" and (y > bottom + 1.0 or x > left + CLOCK_CORNER_UM):
            problems.append("clk_core is not on the south edge near the southwest corner")
    for name in ("clk_core", "rst_core_n", "in_valid", "in_ready", "in_last", "out_valid", "out_ready", "out_last", "scan_en"):
        if name not in design["pins"]:
            problems.append("%s is missing" % name)
    return "; ".join(problems[:4]) or None


CONNECTIONS = {}


def trace_chains(design):
    key = id(design["nets"])
    if key not in CONNECTIONS:
        loads = {}
        net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
                loads.setdefault(net, []).append((inst, pin))
        CONNECTIONS[key] = (loads, net_of)
    loads, net_of = CONNECTIONS[key]
    components = design["components"]

    def next_hop(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin))
            elif pin == "SI" and components.get(inst, {}).get("master", "").startswith("SDFH"):
                found.append((inst, pin))
            elif depth < 24 and pin == "A" and PASS_THROUGH.match(components.get(inst, {}).get("master", "")):
                output = net_of.get((inst, "Y"))
                if output:
                    found.extend(next_hop(output, depth + 1))
        return found

    chains = {}
    for chain in range(CHAIN_COUNT):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        if not start:
            raise ParseError("scan_in[%d] has no net" % chain)
        flops = []
        net = start
        while True:
            hops = next_hop(net)
            if len(hops) != 1:
                raise ParseError("chain %d forks or ends after %d flops" % (chain, len(flops)))
            inst, pin = hops[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    raise ParseError("chain %d ends at %s" % (chain, pin))
                break
            if inst in flops:
                raise ParseError("chain %d loops at %s" % (chain, inst))
            flops.append(inst)
            net = net_of.get((inst, "QN"))
            if not net:
                raise ParseError("%s drives nothing on QN" % inst)
        chains[chain] = flops
    return chains


def check_scan(design, settings, sizes):
    try:
        chains = trace_chains(design)
    except ParseError as problem:
        return str(problem)
    lengths = [len(flops) for flops in chains.values()]
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        return "chain lengths %d to %d" % (min(lengths), max(lengths))
    stitched = set(flop for flops in chains.values() for flop in flops)
    flops = set(name for name, component in design["components"].items() if component["master"].startswith("SDFH"))
    plain = [name for name, component in design["components"].items()
             if re.match(r"^(DFF|SDFL)", component["master"])]
    # Spare flops stay off the chains until a change takes them
    off_chains = set(flop for flop in flops - stitched if not SPARE_FLOP.match(flop))
    if stitched - flops or off_chains or plain:
        return "%d scan flops off the chains, %d plain flops" % (len(off_chains), len(plain))
    return None


def check_layers(design, settings, sizes):
    low, high = settings["signal_layers"]
    if low < 1 or high > TOP_SIGNAL_LAYER:
        return "signal layers M%d to M%d in the flow" % (low, high)
    above = [layer for layer in design["routed_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
    if above:
        return "signal wires on %s" % ", ".join(sorted(above))
    return None


CHECKS = [
    ("outline", check_outline),
    ("macro_band", check_macro_band),
    ("orientation", check_orientation),
    ("keepouts", check_keepouts),
    ("pins", check_pins),
    ("scan", check_scan),
    ("layers", check_layers),
]


def run_checks(text, sizes, settings, quiet=False):
    try:
        design = parse_def(text)
    except (ParseError, ValueError) as problem:
        if not quiet:
            print("FAIL parse: %s" % problem)
        return {"parse": str(problem)}
    failures = {}
    for name, check in CHECKS:
        try:
            problem = check(design, settings, sizes)
        except (ParseError, KeyError, ValueError) as error:
            problem = "cannot check: %s" % error
        if problem:
            failures[name] = problem
        if not quiet:
            print("%s %s%s" % ("FAIL" if problem else "PASS", name, ": " + problem if problem else ""))
    return failures


# SELF-TEST
# Each mutation breaks one target in a copy of the placed DEF and must make exactly that check fail.

def mutations(text):
    design = parse_def(text)
    boxes = {}
    for name, component in design["components"].items():
        match = re.search(r"u_bank_([a-z]\d?)\W", name)
        if component["master"] == MACRO_MASTER and match:
            boxes[match.group(1)] = name
    first, second = boxes["r0"], boxes["r1"]

    def swap_macros(text):
        place = {}
        for name in (first, second):
            pattern = r"^    - %s %s \+ \w+ \( -?\d+ -?\d+ \)" % (re.escape(name), MACRO_MASTER)
            place[name] = re.search(pattern, text, re.M).group(0)
        text = text.replace(place[first], "@first@").replace(place[second], "@second@")
        text = text.replace("@first@", place[first].replace(first, second))
        return text.replace("@second@", place[second].replace(second, first))

    def turn_macro(text):
        return re.sub(r"(^    - %s %s \+ \w+ \( -?\d+ -?\d+ \) )FS" % (re.escape(second), MACRO_MASTER), r"\1N", text, flags=re.M)

    def drop_halo(text):
        return re.sub(r"(^    - %s .*?) \+ HALO [\d ]+" % re.escape(first), r"\1", text, flags=re.M)

    def move_pin(text):
        right = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+) ", text, re.M).group(1))
        return re.sub(r"(^    - in_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+", r"\g<1>%d" % right, text, flags=re.M | re.S, count=1)

    def raise_output_pin(text):
        top = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \d+ (\d+) ", text, re.M).group(1))
        return re.sub(r"(^    - out_valid \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+", r"\g<1>%d" % (top - 1000), text,
                      flags=re.M | re.S, count=1)

    def cut_chain(text):
        return re.sub(r"( \( \S+ SI \))", "", text, count=1)

    def unstitch_flop(text):
        spare = re.search(r"\bspare_c\d+_r\d+_sdfh_\d+\b", text).group(0)
        return text.replace(spare, "lost_flop")

    def widen_die(text):
        return re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) ", lambda match: "DIEAREA ( 0 0 ) ( %d " % (int(match.group(1)) * 11 // 10), text, flags=re.M)

    def raise_route(text):
        return re.sub(r"( \( \S+ SI \)[^;]*?)( ;)", r"\1 + ROUTED M8 ( 0 0 ) ( 10 0 )\2", text, count=1)

    def cut_file(text):
        return text[: len(text) // 2]

    return [
        ("two macros swapped", swap_macros, "macro_band"),
        ("east macro unmirrored", turn_macro, "orientation"),
        ("halo removed", drop_halo, "keepouts"),
        ("input pin on the east edge", move_pin, "pins"),
        ("output pin beside the macro band", raise_output_pin, "pins"),
        ("scan hop cut", cut_chain, "scan"),
        ("flop off the chains", unstitch_flop, "scan"),
        ("die widened", widen_die, "outline"),
        ("signal wire on M8", raise_route, "layers"),
        ("file cut short", cut_file, "parse"),
    ]


def self_test(text, sizes, settings):
    passed = failed = 0
    base = run_checks(text, sizes, settings, quiet=True)
    if base:
        print("FAIL self-test: the placed DEF fails %s" % ", ".join(sorted(base)))
        return 0, 1
    for label, mutate, expected in mutations(text):
        failures = run_checks(mutate(text), sizes, settings, quiet=True)
        if expected in failures:
            passed += 1
            print("PASS self-test %s: %s" % (label, failures[expected]))
        else:
            failed += 1
            print("FAIL self-test %s: expected %s to fail, got %s" % (label, expected, sorted(failures) or "no failure"))
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--self-test", action="store_true", help="also show that broken copies fail")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
    lef_files.append(os.path.join(platform, "lef", "%s.lef" % MACRO_MASTER))
    try:
        sizes = read_lef_sizes(lef_files)
        settings = read_settings()
        text = Path(arguments.def_file).read_text()
    except (OSError, ParseError) as problem:
        print("FAIL setup: %s" % problem)
        print("0 passed, 1 failed")
        return 1

    failures = run_checks(text, sizes, settings)
    passed = len(CHECKS) - len(failures) if "parse" not in failures else 0
    failed = len(failures)
    if arguments.self_test and not failures:
        more_passed, more_failed = self_test(text, sizes, settings)
        passed += more_passed
        failed += more_failed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
