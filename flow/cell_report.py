#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

STAGES = ["1_synth", "2_floorplan", "3_scan", "4_gpl", "5_place", "6_cts", "7_grt", "8_route", "8_eco", "9_final"]
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    sys.exit(f"cell_report: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLISTS
def read_netlist(path, with_pins=False):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    cells = {}
    for master, name, body in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)} if with_pins else None
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_directions(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    return outputs


def count_def_components(path):
    masters = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters[line.split()[2]] += 1
    if not masters:
        fail(f"no components read from {path}")
    return masters


# ADDED CELLS BY KIND
def kind_of(name, master, stage):
    if name.startswith("clock_trunk_buffer_"):
        return "clock tree: trunk"
    if name.startswith("clock_macro_buffer_"):
        return "clock tree: SRAM branches"
    if name.startswith("clkbuf_"):
        return "clock tree: tree builder"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("hold"):
        return f"hold buffers, {stage}"
    if master.startswith("TIE"):
        return f"tie cells, {stage}"
    return f"design repair, {stage}"


def added_cells(build, stages):
    netlists = {stage: read_netlist(os.path.join(build, stage + ".v")) for stage in stages}
    first_seen = {}
    per_stage = []
    previous = {}
    for stage in stages:
        cells = netlists[stage]
        new = [name for name in cells if name not in previous]
        for name in new:
            first_seen[name] = stage
        resized = sum(1 for name, (master, _) in cells.items() if name in previous and previous[name][0] != master)
        removed = sum(1 for name in previous if name not in cells)
        per_stage.append([stage, len(cells), len(new) if previous else "", removed if previous else "",
                          resized if previous else ""])
        previous = cells
    kinds = collections.Counter()
    for name, (master, _) in netlists[stages[-1]].items():
        if first_seen[name] != stages[0]:
            kinds[kind_of(name, master, first_seen[name])] += 1
    return netlists, first_seen, kinds, per_stage


# CLOCK DOMAINS AND SCAN HOPS
class Graph:
    def __init__(self, cells, outputs):
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)

    def master(self, name):
        return self.cells[name][0]

    def is_buffer(self, name):
        return re.match(r"(BUF|HB|INV)", self.master(name)) is not None

    def back(self, net):
        # Back through buffers and inverters to the first other driver, or to a port
        passed = []
        while net in self.driver:
            name, pin = self.driver[net]
            if not self.is_buffer(name):
                return name, pin, passed
            passed.append(name)
            net = self.cells[name][1]["A"]
        return None, net, passed


def domain_of(graph, flop):
    name, pin, _ = graph.back(graph.cells[flop][1]["CLK"])
    if name is None:
        return "root" if pin == "clk_core" else f"port {pin}"
    if graph.master(name).startswith("ICG"):
        return re.sub(r"(\.u_cg)?\.u_icg$", "", name)
    fail(f"clock of {flop} comes from {name}/{pin}, neither an ICG nor the clock port")


def scan_hops(graph, flops, domains):
    hops = []
    for flop in flops:
        source, pin, passed = graph.back(graph.cells[flop][1]["SI"])
        if source is None:
            if not pin.startswith("scan_in"):
                fail(f"the scan input of {flop} comes from {pin}")
            kind = "from a scan port"
        elif pin == "QN" and source in domains:
            kind = "within a domain" if domains[source] == domains[flop] else "across domains"
        else:
            fail(f"the scan input of {flop} comes from {source}/{pin}")
        hops.append((source, flop, kind, passed))
    return hops


# CLOCK ARRIVALS
def read_arrivals(path):
    if not os.path.exists(path):
        fail(f"{path} is missing; run the timing session first")
    arrivals = {}
    for line in open(path):
        words = line.split("\t")
        if len(words) != 3:
            fail(f"cannot read line '{line.strip()}' of {path}")
        arrivals[words[0].rsplit("/", 1)[0]] = (float(words[1]), float(words[2]))
    return arrivals


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrivals", nargs=2, metavar=("SS", "FF"))
    args = parser.parse_args()

    netlists, first_seen, kinds, per_stage = added_cells(args.build, STAGES)
    final = read_netlist(os.path.join(args.build, "9_final.v"), with_pins=True)
    macros = sum(1 for master, _ in final.values() if master.startswith("fakeram"))

    # Cells added between synthesis and the final layout
    table("PER STAGE (netlist instances with the SRAMs)", ["stage", "cells", "new", "removed", "resized"], per_stage)
    table("ADDED CELLS BY KIND, AS IN THE FINAL NETLIST", ["kind", "cells"],
          [[kind, count] for kind, count in sorted(kinds.items())] + [["total", sum(kinds.values())]])
    ties = sum(1 for master, _ in final.values() if master.startswith("TIE"))
    print(f"\nsynthesis {len(netlists['1_synth']) - macros} cells, final {len(final) - macros} cells "
          f"({len(final) - macros - ties} without the {ties} tie cells), {macros} SRAMs apart")
    physical = collections.Counter()
    for master, count in count_def_components(os.path.join(args.build, "9_final.def")).items():
        for prefix in ("TAPCELL", "FILLER", "DECAP"):
            if master.startswith(prefix):
                physical[prefix.lower()] += count
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items()))
    print(f"physical cells of the final DEF: {listed}")

    # Domains of the scan flops
    graph = Graph(final, read_directions(args.lef))
    flops = sorted(name for name, (master, _) in final.items() if master.startswith("SDFH"))
    domains = {flop: domain_of(graph, flop) for flop in flops}
    hops = scan_hops(graph, flops, domains)

    corners = [read_arrivals(path) for path in args.arrivals] if args.arrivals else []
    hold = {name for name in final if name.startswith("hold")}
    pairs = collections.defaultdict(lambda: [0, 0, []])
    for source, flop, kind, passed in hops:
        key = (domains[source], domains[flop]) if kind == "across domains" else (kind, "")
        pairs[key][0] += 1
        pairs[key][1] += sum(1 for name in passed if name in hold)
        if corners and source in corners[1] and flop in corners[1]:
            pairs[key][2].append(corners[1][flop][1] - corners[1][source][1])
    hop_kinds = collections.Counter(kind for _, _, kind, _ in hops)
    print(f"\nscan hops: {len(hops)} ({', '.join(f'{kind} {count}' for kind, count in sorted(hop_kinds.items()))})")
    table("SCAN HOPS BY PAIR OF DOMAINS (skew: capture minus launch clock, late rise at FF, ps)",
          ["from", "to", "hops", "hold buffers", "mean skew"],
          [[source, target, hops_, buffers, f"{statistics.mean(skews):.1f}" if skews else ""]
           for (source, target), (hops_, buffers, skews) in sorted(pairs.items(), key=lambda item: -item[1][0])])

    # Hold buffers by path
    on_hop = {}
    for _, _, kind, passed in hops:
        for name in passed:
            on_hop.setdefault(name, kind)
    by_path = collections.Counter()
    for name in hold:
        by_path[(on_hop.get(name, "functional paths"), first_seen[name])] += 1
    repair_stages = sorted({stage for _, stage in by_path})
    rows = []
    for path in ["across domains", "within a domain", "from a scan port", "functional paths"]:
        counts = [by_path[(path, stage)] for stage in repair_stages]
        rows.append([path] + counts + [sum(counts)])
    table("HOLD BUFFERS BY PATH", ["path"] + repair_stages + ["total"], rows)

    # Clock arrival by domain
    if corners:
        rows = []
        for domain in sorted(set(domains.values()), key=lambda name: (name != "root", name)):
            members = [flop for flop in flops if domains[flop] == domain]
            row = [domain, len(members)]
            for arrivals in corners:
                missing = [flop for flop in members if flop not in arrivals]
                if missing:
                    fail(f"no clock arrival for {missing[0]} and {len(missing) - 1} more")
                late = [arrivals[flop][1] for flop in members]
                row += [f"{min(late):.1f}", f"{statistics.mean(late):.1f}", f"{max(late):.1f}"]
            rows.append(row)
        table("CLOCK ARRIVAL BY DOMAIN (late rise, ps)", ["domain", "flops", "SS min", "SS mean", "SS max",
                                                          "FF min", "FF mean", "FF max"], rows)


if __name__ == "__main__":
    main()
