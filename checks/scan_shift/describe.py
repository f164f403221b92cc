#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains  # noqa: E402
from chains import BUFFERS, INVERTERS, ChainError  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
CHAIN_KEYS = ("scan_in", "scan_out", "length", "inversions", "hop_inverters", "out_parity", "clock_gates")
GENERATOR = "checks/scan_shift/describe.py"


class FormatError(Exception):
    pass


def base(pin):
    match = BUS_BIT.match(pin)
    return match.group(1) if match else pin


def bus_groups(names):
    """Port bits by bus name, in order of first appearance."""
    groups = {}
    for name in names:
        match = BUS_BIT.match(name)
        key = match.group(1) if match else name
        groups.setdefault(key, []).append(name)
    return groups


def counts(counter):
    return ",".join("%s:%d" % (key, counter[key]) for key in sorted(counter)) or "none"


# CELL PINS

def read_output_pins(paths):
    """Output pins of every cell and macro in the LEF files, bus pins by their base name."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = base(words[1])
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words[:2] == ["END", macro]:
                macro = pin = None
    return outputs


def lef_files(macros):
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    files = [platform / "lef" / ("asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
    files += [platform / "lef" / ("%s.lef" % macro) for macro in macros]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise ValueError("no LEF file %s" % missing[0])
    return files


# NETLIST GRAPH

class Graph:
    """Drivers and loads of every net, with the cells sorted into flops, clock gates, memories and logic."""

    def __init__(self, netlist, outputs, macros):
        self.netlist = netlist
        self.macros = set(macros)
        self.outputs = outputs
        self.drivers = {}
        self.inputs = {}
        unknown = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
        if unknown:
            raise ValueError("no LEF view of %s" % ", ".join(unknown[:4]))
        for inst, pins in netlist.pins.items():
            driven = outputs[netlist.cells[inst]]
            for pin, net in pins.items():
                if base(pin) in driven:
                    self.drivers[net] = (inst, pin)
                else:
                    self.inputs.setdefault(net, []).append((inst, pin))
        for source, targets in netlist.aliases.items():
            for target in targets:
                self.drivers.setdefault(target, ("assign", source))

    def kind(self, inst):
        cell = self.netlist.cells[inst]
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            return "flop"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if cell in self.macros:
            return "sram"
        return None

    def output_nets(self, inst):
        driven = self.outputs[self.netlist.cells[inst]]
        return [net for pin, net in self.netlist.pins[inst].items() if base(pin) in driven]

    def cone(self, net):
        """Sequential pins and output ports that a net reaches through any logic, counted by kind and pin."""
        reached = Counter()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            following = list(self.netlist.aliases.get(current, []))
            if self.netlist.ports.get(current) == "output":
                reached["output"] += 1
            for inst, pin in self.inputs.get(current, []):
                kind = self.kind(inst)
                if kind:
                    reached["%s.%s" % (kind, base(pin))] += 1
                else:
                    following.extend(self.output_nets(inst))
            for target in following:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
        return reached

    def sources(self, net):
        """Sequential outputs, ports and tie cells behind a net, through any logic, counted by kind."""
        found = Counter()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            if self.netlist.ports.get(current) == "input":
                found["input"] += 1
            driver = self.drivers.get(current)
            if driver is None:
                continue
            inst, pin = driver
            if inst == "assign":
                following = [pin]
            elif self.kind(inst):
                found["%s.%s" % (self.kind(inst), base(pin))] += 1
                following = []
            else:
                following = [source for pin, source in self.netlist.pins[inst].items()
                             if base(pin) not in self.outputs[self.netlist.cells[inst]]]
                if not following:
                    found["tie"] += 1
            for target in following:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
        return found

    def fanout(self, net, through_gates=False):
        """Pins that a net reaches through buffers and inverters, with the parity of the path and the last clock
        gate passed. Any other load ends the path as a pin of its own."""
        reached = []
        stack = [(net, 0, None)]
        seen = {net}
        while stack:
            current, parity, gate = stack.pop()
            following = [(target, parity, gate) for target in self.netlist.aliases.get(current, [])]
            if self.netlist.ports.get(current) == "output":
                reached.append(("output", current, parity, gate))
            for inst, pin in self.inputs.get(current, []):
                cell = self.netlist.cells[inst]
                if pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                    for target in self.output_nets(inst):
                        following.append((target, parity ^ bool(INVERTERS.match(cell)), gate))
                elif through_gates and pin == "CLK" and CLOCK_GATE.match(cell):
                    reached.append((inst, pin, parity, gate))
                    for target in self.output_nets(inst):
                        following.append((target, parity, inst))
                else:
                    reached.append((inst, pin, parity, gate))
            for target, *rest in following:
                if target not in seen:
                    seen.add(target)
                    stack.append((target, *rest))
        return reached


# TEST CONDITIONS

def read_shift_sdc(path):
    """Clock period, port budgets and the case values of the shift constraints."""
    settings, cases = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set" and re.fullmatch(r"[\d.]+", words[2]):
            settings[words[1]] = words[2]
        match = re.match(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\S+?)\}?\]", line)
        if match:
            cases[match.group(2)] = int(match.group(1))
    for name in ("clock_period", "input_delay", "output_delay"):
        if name not in settings:
            raise ValueError("%s sets no %s" % (path, name))
    return settings, cases


def test_conditions(graph, reset, sdc_path):
    """Lines of the test mode: shift clock, every port, every clock gate and every memory."""
    netlist = graph.netlist
    flops = sorted(inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    gates = sorted(inst for inst, cell in netlist.cells.items() if CLOCK_GATE.match(cell))
    memories = sorted(inst for inst, cell in netlist.cells.items() if cell in graph.macros)
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    outputs = [name for name, direction in netlist.ports.items() if direction == "output"]

    # Clock
    clocks = [name for name in inputs
              if any(pin == "CLK" and graph.kind(inst) for inst, pin, _, _ in graph.fanout(name, True))]
    if len(clocks) != 1:
        raise ValueError("the flops are clocked from %s, not from one port" % (clocks or "no port"))
    clock = clocks[0]
    domain, clock_parity = {}, {}
    for inst, pin, parity, gate in graph.fanout(clock, through_gates=True):
        if pin in ("CLK", "clk") and graph.kind(inst):
            domain[inst] = gate
            clock_parity[inst] = parity
        else:
            raise ValueError("clock %s reaches pin %s of %s through no clock gate or buffer" % (clock, pin, inst))
    unclocked = [inst for inst in flops + gates + memories if inst not in domain]
    if unclocked:
        raise ValueError("%d flops, clock gates or memories take no clock from %s, such as %s" % (
            len(unclocked), clock, unclocked[0]))
    falling = [inst for inst in flops if clock_parity[inst]]
    if falling:
        raise ValueError("%d flops take the falling edge of %s, such as %s" % (len(falling), clock, falling[0]))

    # Scan enable
    enables = {}
    for name in inputs:
        for inst, pin, parity, _ in graph.fanout(name):
            if pin == "SE" and graph.kind(inst) in ("flop", "clock_gate"):
                enables.setdefault(name, {})[inst] = 1 ^ parity
    if len(enables) != 1:
        raise ValueError("the SE pins are driven from %s, not from one port" % (sorted(enables) or "no port"))
    enable, shift_values = next(iter(enables.items()))
    missing = [inst for inst in flops + gates if inst not in shift_values]
    if missing:
        raise ValueError("%d SE pins are not driven from %s through buffers, such as that of %s" % (
            len(missing), enable, missing[0]))
    if len(set(shift_values.values())) != 1:
        raise ValueError("some SE pins need %s high to shift and others low" % enable)
    shift_value = shift_values[flops[0]]
    settings, cases = read_shift_sdc(sdc_path)
    if cases.get(enable) != shift_value:
        raise ValueError("%s holds %s at %s, but shift needs %d" % (sdc_path, enable, cases.get(enable), shift_value))

    # Ports
    held = {"flop.CLK", "flop.SE", "flop.SI", "clock_gate.CLK", "clock_gate.SE", "sram.clk"}
    lines = ["shift_clock %s edge=rise period_ps=%s input_delay_ps=%s output_delay_ps=%s" % (
        clock, settings["clock_period"], settings["input_delay"], settings["output_delay"])]
    for name, bits in bus_groups(inputs).items():
        reached = Counter()
        for bit in bits:
            reached.update(graph.cone(bit))
        if name == clock:
            role, shift, capture = "clock", "pulse", "pulse"
        elif name == enable:
            role, shift, capture = "scan_enable", str(shift_value), str(1 - shift_value)
        elif reached.keys() & held and set(reached) <= {"flop.SI", "output"}:
            role, shift, capture = "scan_in", "scan", "pattern"
        elif reached.keys() & held:
            raise ValueError("input %s reaches %s, so shift depends on it" % (name, counts(reached)))
        elif name == reset["port"]:
            if not reset.get("sync"):
                raise ValueError("reset %s is not synchronous" % name)
            role, shift, capture = "reset_active_%s" % reset["active"], "any", "pattern"
        else:
            role, shift, capture = "data", "any", "pattern"
        lines.append("port %s input %s shift=%s capture=%s reaches=%s" % (
            bus_name(name, bits), role, shift, capture, counts(reached)))
    chain_ends = {bit for bit in outputs if bit.startswith("scan_out[")}
    for name, bits in bus_groups(outputs).items():
        found = Counter()
        for bit in bits:
            found.update(graph.sources(bit))
        if set(bits) <= chain_ends:
            role, shift = "scan_out", "scan"
        else:
            role, shift = "data", "mask" if any(key.startswith("flop.") for key in found) else "constant"
        lines.append("port %s output %s shift=%s capture=pattern from=%s" % (
            bus_name(name, bits), role, shift, counts(found)))

    # Clock gates and memories
    for gate in gates:
        members = sum(1 for inst in flops if domain[inst] == gate)
        lines.append("clock_gate %s test_enable=%s shift=open capture=enable flops=%d" % (gate, enable, members))
    for memory in memories:
        pins = graph.netlist.pins[memory]
        control = Counter()
        for pin in ("ce_in", "we_in"):
            if pin in pins:
                control.update(graph.sources(pins[pin]))
        lines.append("sram %s clock_gate=%s write_control=%s" % (memory, domain[memory] or "none", counts(control)))
    return lines, domain


def bus_name(name, bits):
    if len(bits) == 1 and bits[0] == name:
        return name
    indices = [int(BUS_BIT.match(bit).group(2)) for bit in bits]
    return "%s[%d:%d]" % (name, max(indices), min(indices))


# DESCRIPTION

def build_lines(netlist_path, sdc_path, design_path):
    design = json.loads(Path(design_path).read_text())
    netlist = chains.Netlist(netlist_path)
    graph = Graph(netlist, read_output_pins(lef_files(design.get("macros", []))), design.get("macros", []))
    conditions, domain = test_conditions(graph, design["reset"], sdc_path)

    chain_count = sum(1 for name in netlist.ports if name.startswith("scan_in["))
    blocks, on_chains = [], set()
    for index in range(chain_count):
        flops, hops, last = chains.trace_hops(netlist, index)
        on_chains.update(flops)
        inversions = len(flops) + sum(hops) + last
        gates = Counter(domain[flop] or "none" for flop in flops)
        block = ["chain %d" % index,
                 "scan_in scan_in[%d]" % index,
                 "scan_out scan_out[%d]" % index,
                 "length %d" % len(flops),
                 "inversions %d" % inversions,
                 "hop_inverters %d" % (sum(hops) + last),
                 "out_parity %d" % (inversions % 2),
                 "clock_gates %s" % ",".join("%s:%d" % (gate, gates[gate]) for gate in sorted(gates))]
        # Parity at SI counts the QN outputs of the flops ahead and every inverter up to this flop
        parity = 0
        for position, (flop, hop) in enumerate(zip(flops, hops)):
            parity = (parity + hop + (position > 0)) % 2
            block.append("flop %d %d %s" % (position, parity, flop))
        block.append("end")
        blocks.append(block)

    scan_flops = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    plain_flops = [inst for inst, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    lines = ["design %s" % design["top"],
             "chains %d" % chain_count,
             "flops %d" % len(on_chains),
             "flops_off_chains %d" % (len(set(scan_flops) - on_chains) + len(plain_flops))]
    lines += [""] + conditions
    for block in blocks:
        lines += [""] + block
    return lines


def build(netlist_path, sdc_path, design_path):
    return parse(build_lines(netlist_path, sdc_path, design_path), "netlist")


class Chain:
    def __init__(self, index):
        self.index = index
        self.fields = {}
        self.flops = []
        self.parities = []


class Description:
    def __init__(self):
        self.settings = {}
        self.entries = {}
        self.chains = []


def parse(lines, source):
    description = Description()
    chain = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s line %d" % (source, number)
        keyword = words[0]
        if chain is not None:
            if keyword == "flop" and len(words) == 4 and words[1].isdigit() and words[2] in ("0", "1"):
                if int(words[1]) != len(chain.flops):
                    raise FormatError("%s: flop %s out of order in chain %d" % (where, words[1], chain.index))
                chain.parities.append(int(words[2]))
                chain.flops.append(words[3])
            elif keyword in CHAIN_KEYS and len(words) == 2:
                chain.fields[keyword] = words[1]
            elif keyword == "end" and len(words) == 1:
                missing = [key for key in CHAIN_KEYS if key not in chain.fields]
                if missing:
                    raise FormatError("%s: chain %d has no %s" % (where, chain.index, missing[0]))
                if chain.fields["length"] != str(len(chain.flops)):
                    raise FormatError("%s: chain %d lists %d flops, but its length is %s" % (
                        where, chain.index, len(chain.flops), chain.fields["length"]))
                description.chains.append(chain)
                chain = None
            else:
                raise FormatError("%s: unknown line in chain %d: %s" % (where, chain.index, line.strip()))
        elif keyword == "chain" and len(words) == 2 and words[1].isdigit():
            chain = Chain(int(words[1]))
            if chain.index != len(description.chains):
                raise FormatError("%s: chain %d out of order" % (where, chain.index))
        elif keyword in ("design", "chains", "flops", "flops_off_chains") and len(words) == 2:
            description.settings[keyword] = words[1]
        elif keyword == "shift_clock" and len(words) >= 2:
            description.entries[(keyword, "")] = " ".join(words[1:])
        elif keyword in ("port", "clock_gate", "sram") and len(words) >= 3:
            description.entries[(keyword, words[1])] = " ".join(words[2:])
        else:
            raise FormatError("%s: unknown line: %s" % (where, line.strip()))
    if chain is not None:
        raise FormatError("%s: chain %d has no end" % (source, chain.index))
    if description.settings.get("chains") != str(len(description.chains)) or not description.chains:
        raise FormatError("%s: %s chains announced, %d described" % (
            source, description.settings.get("chains", "no"), len(description.chains)))
    return description


def read(path):
    return parse(Path(path).read_text().splitlines(), path)


def compare(given, traced):
    """Differences of a description from the one traced in the netlist, in the description's terms."""
    problems = []
    for key in sorted(set(given.settings) | set(traced.settings)):
        if given.settings.get(key) != traced.settings.get(key):
            problems.append("%s: description %s, netlist %s" % (key, given.settings.get(key), traced.settings.get(key)))
    for key in sorted(set(given.entries) | set(traced.entries)):
        if given.entries.get(key) != traced.entries.get(key):
            problems.append("%s %s: description '%s', netlist '%s'" % (
                key[0], key[1], given.entries.get(key, "none"), traced.entries.get(key, "none")))
    for mine, theirs in zip(given.chains, traced.chains):
        for key in CHAIN_KEYS:
            if mine.fields[key] != theirs.fields[key]:
                problems.append("chain %d %s: description %s, netlist %s" % (
                    mine.index, key, mine.fields[key], theirs.fields[key]))
        if mine.flops != theirs.flops:
            position = chains.first_difference(mine.flops, theirs.flops)
            problems.append("chain %d flop %d: description %s, netlist %s" % (
                mine.index, position, (mine.flops + ["none"])[position], (theirs.flops + ["none"])[position]))
        elif mine.parities != theirs.parities:
            position = chains.first_difference(mine.parities, theirs.parities)
            problems.append("chain %d flop %d (%s): description parity %d, netlist %d" % (
                mine.index, position, mine.flops[position], mine.parities[position], theirs.parities[position]))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chains and test conditions traced in the netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines = build_lines(arguments.netlist, arguments.sdc, arguments.design)
        parse(lines, "netlist")
    except (OSError, ChainError, FormatError, ValueError, KeyError) as error:
        print("scan description: %s" % error, file=sys.stderr)
        return 1

    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    header = ["# Scan chains and test conditions of the block, written by %s" % GENERATOR,
              "# from netlist %s (sha256 %s)," % (arguments.netlist, digest),
              "# shift constraints %s and reset of %s" % (arguments.sdc, arguments.design)]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    temporary = Path(arguments.out + ".new")
    temporary.write_text("\n".join(header + lines) + "\n")
    temporary.replace(arguments.out)
    flops = sum(1 for line in lines if line.startswith("flop "))
    print("scan description: %s, %d flops" % (arguments.out, flops))
    return 0


if __name__ == "__main__":
    sys.exit(main())
