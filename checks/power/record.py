#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = [
    ("flops", "flip-flops"),
    ("macros", "SRAM macros"),
    ("logic", "combinational cells"),
    ("clock_buffers", "clock tree buffers"),
    ("buffers", "other buffers"),
    ("clock_gates", "clock gates"),
    ("physical", "fill, tap and decap"),
]
REQUIRED_GROUPS = ("flops", "macros")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}

# Units by instance name, first match wins. A bank of the crossbar is a unit of its own.
UNIT_PATTERNS = [
    r"g_lane\[\d+\]\.u_lane",
    r"u_xbar\.u_bank_[A-Za-z0-9]+",
    r"u_xbar",
    r"u_stencil",
    r"u_vector",
    r"u_seq",
    r"u_ingress",
    r"u_egress",
]
CLOCK_GATES_UNIT = "clock gates"
CLOCK_TREE_UNIT = "clock tree"
REST_UNIT = "rest"


class RecordError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise RecordError("%s: '%s' is not a number" % (where, text))
    return value


def plain_name(name):
    return name.replace("\\", "")


# READING

def read_masters(path):
    masters = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            raise RecordError("%s line %d not read: %s" % (path, count, line))
        name, kind, liberty, sequential, block, buffer, inverter, clock_pins = fields
        masters[name] = {
            "type": kind,
            "liberty": liberty == "1",
            "sequential": sequential == "1",
            "block": block == "1",
            "buffer": buffer == "1",
            "inverter": inverter == "1",
            "clock_pins": set(clock_pins.split(",")) if clock_pins else set(),
        }
    if not masters:
        raise RecordError("%s lists no cells" % path)
    return masters


def read_power(path):
    power = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = "%s line %d" % (path, count)
        if len(fields) != 5:
            raise RecordError("%s not read: %s" % (where, line))
        name, master, internal, switching, leakage = fields
        power[plain_name(name)] = (master, number(internal, where), number(switching, where), number(leakage, where))
    if not power:
        raise RecordError("%s lists no instances" % path)
    return power


def read_connections(path):
    """Cells with their pins, and the ports, as the timer loaded them."""
    cells = {}
    ports = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = "%s line %d" % (path, count)
        if fields[0] == "port" and len(fields) == 4:
            ports[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "cell" and len(fields) >= 3:
            pins = []
            for text in fields[3:]:
                words = text.split(" ")
                if len(words) != 3 or words[0] not in ("INPUT", "OUTPUT", "INOUT"):
                    raise RecordError("%s: pin '%s' not read" % (where, text))
                pins.append(tuple(words))
            cells[plain_name(fields[1])] = {"master": fields[2], "pins": pins}
        else:
            raise RecordError("%s not read: %s" % (where, line))
    if not cells or not ports:
        raise RecordError("%s has no cells or no ports" % path)
    return cells, ports


def read_annotation(path):
    """Pins annotated by each source, from the timer's annotation report."""
    counts = {}
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("power annotation report"):
            inside = True
        elif inside and line.startswith("power annotation end"):
            inside = False
        elif inside:
            if len(words) == 2 and re.fullmatch(r"\d+", words[1]):
                counts[words[0]] = int(words[1])
            elif words and not set(line.strip()) <= set("-"):
                raise RecordError("%s: annotation line not read: %s" % (path, line))
    if not counts:
        raise RecordError("%s holds no annotation report" % path)
    return counts


def read_clock_mode(path):
    """Whether the session propagated the clock through a tree or held it ideal."""
    for line in path.read_text().splitlines():
        match = re.match(r"power at TT: .*, clock tree (propagated|ideal)$", line)
        if match:
            return match.group(1)
    raise RecordError("%s does not say how the clock was timed" % path)


def read_design_total(path):
    """Total power in watts from the timer's own design report."""
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Total"] and len(words) == 6:
            return number(words[4], "%s total line" % path)
    raise RecordError("%s holds no total from the timer's power report" % path)


def read_simulation(path):
    """Cycles of the run and of each region."""
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        errors = [line for line in lines if "error" in line.lower()][:4]
        raise RecordError("the workload simulation did not pass (%s)" % ("; ".join(errors) or "no bench result"))
    regions = [line.split()[-1] for line in lines if line.startswith("FIGURE region_cycles")]
    cycles = [line.split()[2] for line in lines if re.match(r"run workload: \d+ cycles", line)]
    if not cycles:
        raise RecordError("%s gives no length of the run" % path)
    return "%s cycles, regions of %s cycles" % (cycles[0], " and ".join(regions) or "no")


def unknown_share(path):
    """Mean share of the run in which a pin of the activity file was unknown."""
    duration = None
    shares = []
    pattern = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)")
    with open(path) as handle:
        for line in handle:
            if duration is None and line.startswith("(DURATION"):
                duration = number(line.strip("()\n").split()[1], "%s duration" % path)
            match = pattern.search(line)
            if match and duration:
                shares.append(int(match.group(3)) / duration)
    if not shares:
        raise RecordError("%s holds no duration or no pin activity" % path)
    return 100.0 * sum(shares) / len(shares), len(shares)


def netlist_instances(path):
    instances = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    ended = False
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances.add(plain_name(match.group(2)))
            if line.strip() == "endmodule":
                ended = True
    if not ended:
        raise RecordError("%s has no endmodule, so it is incomplete" % path)
    return instances


# GROUPS

def majority(counter):
    """The most frequent key, and the first in order among equals."""
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


def unit_of_name(name):
    for pattern in UNIT_PATTERNS:
        match = re.match("(%s)\\." % pattern, name)
        if match:
            return match.group(1)
    return REST_UNIT


class Design:
    def __init__(self, cells, ports, masters):
        self.cells = cells
        self.masters = masters
        self.loads = defaultdict(list)
        for name, cell in cells.items():
            if cell["master"] not in masters:
                raise RecordError("cell %s of master %s is missing from the timer's cell list" % (name, cell["master"]))
            for direction, pin, net in cell["pins"]:
                if direction != "OUTPUT":
                    self.loads[net].append((name, pin))
        self.ports = ports
        self.output_port_nets = {net for direction, net in ports.values() if direction == "OUTPUT"}

    def master(self, name):
        return self.masters[self.cells[name]["master"]]

    def outputs(self, name):
        return [net for direction, pin, net in self.cells[name]["pins"] if direction == "OUTPUT"]

    def is_clock_pin(self, name, pin):
        return pin in self.master(name)["clock_pins"]

    def drives_clock(self, net, seen=None):
        """Whether a net reaches a clock pin through buffers and inverters alone."""
        seen = set() if seen is None else seen
        if net in seen:
            return False
        seen.add(net)
        for load, pin in self.loads.get(net, []):
            master = self.master(load)
            if self.is_clock_pin(load, pin):
                return True
            if master["buffer"] or master["inverter"]:
                if any(self.drives_clock(output, seen) for output in self.outputs(load)):
                    return True
        return False

    def clock_network(self, port):
        """Buffers, inverters and clock gates of the clock tree, each with the gate upstream of it."""
        buffers = {}
        gates = {}
        sinks = defaultdict(list)
        pending = [(self.ports[port][1], None)]
        visited = set()
        while pending:
            net, gate = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in self.loads.get(net, []):
                master = self.master(load)
                if master["buffer"] or master["inverter"]:
                    if load not in buffers:
                        buffers[load] = gate
                        pending.extend((output, gate) for output in self.outputs(load))
                elif self.is_clock_pin(load, pin):
                    outputs = self.outputs(load)
                    if master["sequential"] and not master["block"] and any(self.drives_clock(o) for o in outputs):
                        gates[load] = gate
                        pending.extend((output, load) for output in outputs)
                    else:
                        sinks[gate].append(load)
        return buffers, gates, sinks

    def forward_units(self, logic, endpoint_unit):
        """Unit of every logic cell: the unit of the registers its outputs reach first, walking forward
        through logic. Cells at the same distance vote by pins reached."""
        driver_of_net = {}
        for name in logic:
            for net in self.outputs(name):
                driver_of_net[net] = name
        labels = {}
        votes = defaultdict(Counter)
        for name in logic:
            for net in self.outputs(name):
                for load, pin in self.loads.get(net, []):
                    unit = endpoint_unit(load, pin)
                    if unit is not None:
                        votes[name][unit] += 1
                if net in self.output_port_nets:
                    votes[name][REST_UNIT] += 1
        level = sorted(votes)
        while level:
            for name in level:
                labels[name] = majority(votes[name])
            votes = defaultdict(Counter)
            for name in level:
                for direction, pin, net in self.cells[name]["pins"]:
                    if direction != "INPUT":
                        continue
                    driver = driver_of_net.get(net)
                    if driver is not None and driver not in labels:
                        votes[driver][labels[name]] += 1
            level = sorted(votes)
        return labels


def classify(design, power, clock_port):
    buffers, gates, sinks = design.clock_network(clock_port)
    groups = {}
    for name in power:
        if name not in design.cells:
            raise RecordError("instance %s has power but no connections" % name)
        master = design.master(name)
        if master["type"] in PHYSICAL_TYPES:
            groups[name] = "physical"
        elif not master["liberty"]:
            raise RecordError("instance %s of master %s has no Liberty view" % (name, design.cells[name]["master"]))
        elif master["block"]:
            groups[name] = "macros"
        elif name in gates:
            groups[name] = "clock_gates"
        elif master["sequential"]:
            groups[name] = "flops"
        elif name in buffers:
            groups[name] = "clock_buffers"
        elif master["buffer"]:
            groups[name] = "buffers"
        else:
            groups[name] = "logic"

    # Registers by name, clock gates and their tree by the registers that each gate clocks
    units = {}
    for name, group in groups.items():
        if group in ("flops", "macros"):
            units[name] = unit_of_name(name)
    domain_unit = {None: CLOCK_TREE_UNIT}
    domains = []
    for gate in sorted(gates):
        clocked = Counter(units[sink] for sink in sinks.get(gate, []) if sink in units)
        domain_unit[gate] = majority(clocked) if clocked else REST_UNIT
        tree = sum(1 for upstream in buffers.values() if upstream == gate)
        domains.append((gate, domain_unit[gate], sum(clocked.values()), tree))
    tree = sum(1 for upstream in buffers.values() if upstream is None)
    domains.append(("none (clk_core)", CLOCK_TREE_UNIT, len(sinks.get(None, [])), tree))
    for gate in gates:
        units[gate] = CLOCK_GATES_UNIT
    for name, gate in buffers.items():
        units[name] = domain_unit[gate]

    # The enable of a clock gate counts for the unit that the gate clocks
    def endpoint_unit(name, pin):
        group = groups.get(name)
        if group in ("flops", "macros") and not design.is_clock_pin(name, pin):
            return units[name]
        if group == "clock_gates" and not design.is_clock_pin(name, pin):
            return domain_unit[name]
        return None

    logic = [name for name, group in groups.items() if group in ("logic", "buffers")]
    labels = design.forward_units(logic, endpoint_unit)
    unreached = 0
    for name in logic:
        units[name] = labels.get(name, REST_UNIT)
        unreached += name not in labels
    for name, group in groups.items():
        if group == "physical":
            units[name] = None
    return groups, units, domains, unreached


# TABLES

def milliwatts(values):
    return [value * 1e3 for value in values]


def main():
    parser = argparse.ArgumentParser(description="Power record of the block by group and by unit.")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--simulation-log", required=True, type=Path)
    parser.add_argument("--activity", required=True, type=Path)
    parser.add_argument("--macro-power", type=float, default=4.0, help="mW added for each SRAM macro")
    parser.add_argument("--annotation-min", type=float, default=95.0, help="per cent of pins")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--seconds", action="append", default=[], help="STEP=SECONDS, for the record")
    args = parser.parse_args()

    try:
        run_text = read_simulation(args.simulation_log)
        unknown, activity_pins = unknown_share(args.activity)
        masters = read_masters(args.work / "masters_tt.tsv")
        cells, ports = read_connections(args.work / "connections.tsv")
        if args.clock_port not in ports:
            raise RecordError("the layout has no port %s" % args.clock_port)
        design = Design(cells, ports, masters)
        annotation = read_annotation(args.work / "tt.log")
        clock_mode = read_clock_mode(args.work / "tt.log")
        corners = {}
        for corner in ("tt", "ss", "ff"):
            corners[corner] = read_power(args.work / ("instances_%s.tsv" % corner))
            if set(corners[corner]) != set(corners["tt"]):
                raise RecordError("the %s session holds other instances than the tt session" % corner)
        power = corners["tt"]
        for corner in ("tt", "ss", "ff"):
            log = args.work / ("%s.log" % corner)
            reported = read_design_total(log)
            summed = sum(sum(values[1:]) for values in corners[corner].values())
            if abs(summed - reported) > 0.001 * reported:
                raise RecordError("instances add up to %.4f mW at %s, the timer's report to %.4f mW" %
                                  (summed * 1e3, corner, reported * 1e3))

        # The simulated netlist must be the one laid out
        simulated = netlist_instances(args.netlist)
        laid_out = {name for name in power if masters[design.cells[name]["master"]]["type"] not in PHYSICAL_TYPES}
        if simulated != laid_out:
            missing = sorted(laid_out - simulated)[:3] + sorted(simulated - laid_out)[:3]
            raise RecordError("%s and %s differ in %d instances, such as %s" % (args.netlist, args.layout,
                              len(simulated ^ laid_out), ", ".join(missing)))

        annotated = annotation.get("saif", 0)
        pins = sum(annotation.values())
        share = 100.0 * annotated / pins if pins else 0.0
        if share < args.annotation_min:
            raise RecordError("the activity annotates %.1f%% of %d pins, below %.0f%%" %
                              (share, pins, args.annotation_min))

        groups, units, domains, unreached = classify(design, power, args.clock_port)
        by_group = {key: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for key, title in GROUPS}
        for name, (master, internal, switching, leakage) in power.items():
            row = by_group[groups[name]]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += corners["ss"][name][3]
            row[5] += corners["ff"][name][3]
        for key in REQUIRED_GROUPS:
            if by_group[key][0] == 0:
                raise RecordError("no instance in group %s" % dict(GROUPS)[key])
        by_unit = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
        for name, (master, internal, switching, leakage) in power.items():
            if units[name] is None:
                continue
            row = by_unit[units[name]]
            row[0] += 1
            row[1] += groups[name] == "flops"
            row[2] += groups[name] == "macros"
            row[3] += internal
            row[4] += switching
            row[5] += leakage
    except (OSError, RecordError) as error:
        print("power record FAIL %s" % error)
        return 1

    totals = [sum(row[index] for row in by_group.values()) for index in range(6)]
    liberty_total = (totals[1] + totals[2] + totals[3]) * 1e3
    macros = by_group["macros"][0]
    assumption = macros * args.macro_power
    macro_liberty = sum(by_group["macros"][1:4]) * 1e3
    standard_cells = liberty_total - macro_liberty

    # GROUP TABLE
    header = ["group", "count", "internal_mW", "switching_mW", "leakage_mW", "total_mW", "leakage_ss_mW",
              "leakage_ff_mW"]
    group_rows = []
    for key, title in GROUPS:
        count, internal, switching, leakage, leakage_ss, leakage_ff = by_group[key]
        values = milliwatts([internal, switching, leakage, internal + switching + leakage, leakage_ss, leakage_ff])
        group_rows.append([title, count] + values)
    all_values = milliwatts([totals[1], totals[2], totals[3], totals[1] + totals[2] + totals[3], totals[4], totals[5]])
    group_rows.append(["all", totals[0]] + all_values)
    with open(args.work / "groups.tsv", "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in group_rows:
            handle.write("\t".join([row[0], str(row[1])] + ["%.4f" % value for value in row[2:]]) + "\n")

    # UNIT TABLE
    def unit_key(unit):
        for index, pattern in enumerate(UNIT_PATTERNS):
            if re.fullmatch(pattern, unit):
                return (index, unit)
        return (len(UNIT_PATTERNS) + [CLOCK_GATES_UNIT, CLOCK_TREE_UNIT, REST_UNIT].index(unit), unit)
    unit_rows = []
    for unit in sorted(by_unit, key=unit_key):
        count, flops, unit_macros, internal, switching, leakage = by_unit[unit]
        values = milliwatts([internal, switching, leakage, internal + switching + leakage])
        unit_rows.append([unit, count, flops, unit_macros] + values)
    with open(args.work / "units.tsv", "w") as handle:
        handle.write("\t".join(["unit", "cells", "flops", "macros", "internal_mW", "switching_mW", "leakage_mW",
                                "total_mW"]) + "\n")
        for row in unit_rows:
            fields = [row[0]] + [str(value) for value in row[1:4]] + ["%.4f" % value for value in row[4:]]
            handle.write("\t".join(fields) + "\n")

    # RECORD
    summary = ("power record: total %.2f mW (%.2f mW Liberty + %.0f mW SRAM assumption), standard cells %.2f mW, "
               "leakage %.3f mW at SS and %.3f mW at FF" % (liberty_total + assumption, liberty_total, assumption,
                                                            standard_cells, all_values[4], all_values[5]))
    head = [
        "Power record of unwrap",
        "",
        "netlist      %s" % args.netlist,
        "layout       %s" % args.layout,
        "parasitics   %s" % (args.spef or "estimated from the placement"),
        "activity     workload run of the testbench on the netlist, %s" % run_text,
        "annotation   %d of %d pins (%.2f%%) from the activity file" % (annotated, pins, share),
        "unknown      %.1f%% of the run on average over %d nets and pins of the activity file" %
        (unknown, activity_pins),
        "corners      workload power at TT, leakage also at SS and FF, the SRAM from its typical view at all three",
        "clock        %s" % ("propagated through the tree" if clock_mode == "propagated" else
                             "no tree yet, so the clock nets take an ideal transition and their switching falls to "
                             "the clock gates"),
    ]
    if args.seconds:
        head.append("run times    %s" % ", ".join(item.replace("=", " ") + " s" for item in args.seconds))

    groups_text = ["%-22s %7s %10s %10s %10s %10s %11s %11s" % ("Group", "Count", "Internal", "Switching", "Leakage",
                                                                "Total mW", "Leakage SS", "Leakage FF")]
    for row in group_rows:
        if row[0] == "all":
            groups_text.append("-" * 98)
            row = ["Liberty total"] + row[1:]
        groups_text.append("%-22s %7d %10.3f %10.3f %10.4f %10.3f %11.4f %11.4f" % tuple(row))
    groups_text.append("%-22s %7d %43.3f  (%.1f mW for each macro)" % ("SRAM array assumption", macros, assumption,
                                                                      args.macro_power))
    groups_text.append("%-22s %7s %43.3f" % ("Total", "", liberty_total + assumption))
    groups_text.append("%-22s %7s %43.3f  (Liberty total less the SRAM macros)" %
                       ("Standard cells", "", standard_cells))

    units_text = ["%-26s %7s %7s %7s %10s %10s %10s %10s %7s" % ("Unit", "Cells", "Flops", "SRAMs", "Internal",
                                                               "Switching", "Leakage", "Total mW", "Share")]
    for row in unit_rows:
        share_text = "%6.1f%%" % (100.0 * row[7] / liberty_total if liberty_total else 0.0)
        units_text.append("%-26s %7d %7d %7d %10.3f %10.3f %10.4f %10.3f %7s" % tuple(row + [share_text]))

    domains_text = ["%-34s %-18s %10s %12s" % ("Clock gate", "Unit of its tree", "Registers", "Tree buffers")]
    for gate, unit, registers, tree in domains:
        domains_text.append("%-34s %-18s %10d %12d" % (gate, unit, registers, tree))

    notes = [
        "Units hold Liberty power only, without the SRAM array assumption. Flip-flops and SRAMs belong to the",
        "unit in their instance name. A combinational cell or buffer belongs to the unit of the registers that its",
        "outputs reach first, walking forward through combinational cells and buffers. Flop and SRAM inputs count,",
        "and so does a clock gate's enable, for the unit of the gate's tree. Where several units are reached at the",
        "same depth, the one with the most pins wins. Logic that reaches only output ports is in 'rest', as is",
        "logic that reaches nothing (%d cells). Clock gates form a unit of their own. A clock tree buffer belongs"
        % unreached,
        "to the unit of most registers behind its gate, or to 'clock tree' where no gate is above it.",
    ]
    lines = head + [""] + groups_text + [""] + units_text + [""] + domains_text + [""] + notes + ["", summary]
    (args.work / "record.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(groups_text + [""] + units_text + ["", summary]))
    return 0

if __name__ == "__main__":
    sys.exit(main())
