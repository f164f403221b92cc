#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

UNITS = ["u_ingress", "u_stencil", "u_xbar", "u_dct", "u_eigen", "u_lane other", "u_vector", "u_seq", "u_egress",
         "unit clock gates", "reset pipe", "spares", "ports and unowned"]
CLASSES = ["flops", "clock gates", "arithmetic", "AND-OR", "simple gates", "inverters", "timing repair",
           "hold buffers", "clock tree", "spares and ties"]
SHORT = ["flops", "icg", "arith", "andor", "simple", "inv", "repair", "hold", "ctree", "spare"]

NEWLINE = "\n"
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"}
CELL = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)", re.S)
CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?$")
LANE = re.compile(r"g_lane\[\d+\]\.u_lane\.(\w+)")


def fail(message):
    sys.exit(f"area_survey: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# LIBRARY CELLS
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        properties = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"area": None, "outputs": set(), "block": False}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[master]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and pin is None:
                masters[master]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                masters[master]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    missing = [name for name, master in masters.items() if master["area"] is None]
    if not masters or missing:
        fail(f"no SIZE for {missing[0]} in the LEFs" if missing else "no MACRO read from the LEFs")
    return masters


# NETLIST
def plain(name):
    return name[1:] if name.startswith("\\") else name


def nets_of(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.strip()
        if CONSTANT.match(part):
            continue
        match = NET.match(part)
        if not match:
            fail(f"{where}: cannot read the connection '{part}'")
        nets.append(plain(match.group(1)) + (match.group(2) or "").replace(" ", ""))
    return nets


def read_netlist(path):
    text = COMMENT.sub(lambda match: NEWLINE * match.group(0).count(NEWLINE), read_text(path))
    cells = {}
    aliases = {}
    skipped = collections.Counter()
    line = 1
    for statement in text.split(";"):
        leading = len(statement) - len(statement.lstrip())
        where = f"{path}:{line + statement[:leading].count(NEWLINE)}"
        line += statement.count(NEWLINE)
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        while keyword == "endmodule":
            skipped["endmodule"] += 1
            statement = statement[len(keyword):].strip()
            keyword = statement.split(None, 1)[0] if statement else ""
        if not statement:
            continue
        if keyword in DECLARATIONS:
            skipped[keyword] += 1
            continue
        if keyword == "assign":
            match = ASSIGN.fullmatch(statement)
            if not match:
                fail(f"{where}: cannot read '{statement[:80]}'")
            target, source = plain(match.group(1)).replace(" ", ""), match.group(2)
            if CONSTANT.match(source):
                skipped["assign of a constant"] += 1
            else:
                aliases[target] = nets_of(source, where)[0]
                skipped["assign of a net"] += 1
            continue
        match = CELL.fullmatch(statement)
        if not match:
            fail(f"{where}: cannot read the statement '{statement[:80]}'")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            pins[pin] = nets_of(expression, where)
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{where}: cannot read the connections of cell {name}")
        if name in cells:
            fail(f"{where}: cell {name} appears twice")
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    if skipped["module"] != 1:
        fail(f"{path} holds {skipped['module']} modules, not one flat module")
    return cells, aliases, skipped


# UNITS AND CLASSES
def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    lane = LANE.match(name)
    if lane:
        part = lane.group(1)
        if part in ("u_dct", "u_eigen"):
            return part
        return "unit clock gates" if part == "u_cg" else "u_lane other"
    head = name.split(".")[0]
    if head.startswith("u_cg_"):
        return "unit clock gates"
    if head in UNITS:
        return head
    if re.match(r"rst_(port_n|pipe)", head):
        return "reset pipe"
    # The status word's region number is counted at the top, on the egress clock
    if head.startswith("region_number"):
        return "u_egress"
    return None


def family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def is_flop(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", family(master)) is not None


def class_of(name, master):
    if name.startswith("spare_") or master.startswith("TIE"):
        return "spares and ties"
    if re.match(r"(clkbuf_|clock_)", name):
        return "clock tree"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(rebuffer|remap|load_slew|input|output)\d+$", name):
        return "timing repair"
    kind = family(master)
    rules = [(r"(DFF|SDF|DHL|DLL)", "flops"), (r"ICG", "clock gates"), (r"(FA|HA|XOR|XNOR|MAJ)", "arithmetic"),
             (r"(AO|OA|A2O|O2A)", "AND-OR"), (r"(AND|OR|NAND|NOR|BUF)", "simple gates"),
             (r"(INV|CKINV)", "inverters"), (r"HB", "hold buffers")]
    for pattern, label in rules:
        if re.match(pattern, kind):
            return label
    fail(f"no class for master {master} of cell {name}")


# The kit has no plain flop of drive 4, so SDFHx4 is set against DFFHQNx3 and its cost includes that step.
def plain_twin(master, masters):
    match = re.match(r"SDF([HL])x(\d+)(_ASAP7_75t_\w+)$", master)
    if not match:
        return None
    edge, drive, flavour = match.groups()
    for size in range(int(drive), 0, -1):
        twin = f"DFF{edge}QNx{size}{flavour}"
        if twin in masters:
            return twin
    fail(f"no plain flop in the LEFs for {master}")


# CONE WALK
def attribute(cells, aliases, masters):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in masters[master]["outputs"]:
            for net in pins.get(pin, []):
                driver[net] = name

    def resolve(net):
        seen = set()
        while net in aliases and net not in driver and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    owner = {}
    queue = collections.deque()
    for name, (master, pins) in cells.items():
        unit = unit_of(name)
        if name.startswith("spare_"):
            owner[name] = "spares"
            continue
        if masters[master]["block"]:
            starts = [net for pin, nets in pins.items() if pin not in masters[master]["outputs"] and pin != "clk"
                      for net in nets]
        elif is_flop(master):
            starts = pins.get("D", [])
        elif family(master).startswith("ICG"):
            starts = pins.get("ENA", [])
        else:
            continue
        if unit is None:
            fail(f"no unit for the register or macro {name}")
        owner[name] = unit
        queue.extend((unit, net) for net in starts)

    while queue:
        unit, net = queue.popleft()
        source = driver.get(resolve(net))
        if source is None or source in owner:
            continue
        owner[source] = unit
        master, pins = cells[source]
        queue.extend((unit, net) for pin, nets in pins.items() if pin not in masters[master]["outputs"]
                     for net in nets)

    for name in cells:
        owner.setdefault(name, "ports and unowned")
    return owner, driver


# TABLES
def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a flat netlist by unit and by class")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tsv", help="write the unit x class figures as TSV")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    cells, aliases, skipped = read_netlist(args.netlist)
    unknown = sorted({master for master, _ in cells.values() if master not in masters})
    if unknown:
        fail(f"masters of {args.netlist} not in the LEFs ({len(unknown)}): {', '.join(unknown[:5])}")
    owner, driver = attribute(cells, aliases, masters)

    # Sums by unit and class
    figures = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    macros = [0, 0.0]
    inverters_on_qn = [0, 0.0]
    for name, (master, pins) in cells.items():
        area = masters[master]["area"]
        if masters[master]["block"]:
            macros[0] += 1
            macros[1] += area
            continue
        kind = class_of(name, master)
        entry = figures[(owner[name], kind)]
        entry[0] += 1
        entry[1] += area
        if is_flop(master):
            entry[2] += 1
            entry[3] += area
            twin = plain_twin(master, masters)
            if twin:
                entry[4] += area - masters[twin]["area"]
        if kind == "inverters":
            net = (pins.get("A") or [None])[0]
            source = driver.get(net)
            if source and is_flop(cells[source][0]) and net in cells[source][1].get("QN", []):
                inverters_on_qn[0] += 1
                inverters_on_qn[1] += area

    total_cells = sum(entry[0] for entry in figures.values())
    total_area = sum(entry[1] for entry in figures.values())
    flops = sum(entry[2] for entry in figures.values())
    print(f"{args.netlist}: {total_cells} standard cells, {total_area:.2f} um2, {flops} flops; "
          f"{macros[0]} macros, {macros[1]:.2f} um2, not counted")
    print("statements read but not cells: " + ", ".join(f"{key} {count}" for key, count in sorted(skipped.items())))
    print("combinational cells reached by no register, clock gate or macro input: "
          f"{sum(entry[0] for (unit, _), entry in figures.items() if unit == 'ports and unowned')}")

    def share(area):
        return f"{100 * area / total_area:.1f}%"

    rows = []
    for unit in UNITS:
        entries = [entry for (name, _), entry in figures.items() if name == unit]
        if not entries:
            continue
        sums = [sum(entry[index] for entry in entries) for index in range(5)]
        rows.append([unit, sums[0], f"{sums[1]:.1f}", sums[2], f"{sums[3]:.1f}", f"{sums[4]:.1f}", share(sums[1])])
    scan = sum(entry[4] for entry in figures.values())
    register_area = sum(entry[3] for entry in figures.values())
    rows.append(["total", total_cells, f"{total_area:.1f}", flops, f"{register_area:.1f}", f"{scan:.1f}", "100.0%"])
    table("BY UNIT (combinational cells by cone, area in um2)",
          ["unit", "cells", "area", "registers", "register area", "scan cost", "share"], rows)

    rows = []
    for kind in CLASSES:
        entries = [entry for (_, name), entry in figures.items() if name == kind]
        count, area = sum(entry[0] for entry in entries), sum(entry[1] for entry in entries)
        rows.append([kind, count, f"{area:.1f}", share(area)])
        if kind == "inverters":
            count, area = inverters_on_qn
            rows.append(["  on a flop's QN", count, f"{area:.1f}", share(area)])
    rows.append(["total", total_cells, f"{total_area:.1f}", "100.0%"])
    table("BY CLASS (area in um2)", ["class", "cells", "area", "share"], rows)

    rows = []
    for unit in UNITS:
        if any(name == unit for name, _ in figures):
            rows.append([unit] + [f"{figures[(unit, kind)][1]:.1f}" if (unit, kind) in figures else "-"
                                  for kind in CLASSES])
    table("UNIT X CLASS (area in um2)", ["unit"] + SHORT, rows)

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tclass\tcells\tarea_um2\tregisters\tregister_area_um2\tscan_cost_um2\n")
            for unit in UNITS:
                for kind in CLASSES:
                    if (unit, kind) in figures:
                        count, area, registers, register_area, cost = figures[(unit, kind)]
                        handle.write(f"{unit}\t{kind}\t{count}\t{area:.4f}\t{registers}\t{register_area:.4f}\t"
                                     f"{cost:.4f}\n")


if __name__ == "__main__":
    main()
