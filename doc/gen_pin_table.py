#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ("west", "south", "east", "north")
# Pins are snapped to routing tracks, so a spread row of pins steps by its mean pitch give or take one track.
PITCH_TOLERANCE = 0.05
LEAST_RANGE = 4


class LefError(Exception):
    pass


def parse_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    in_port = False
    in_obs = False
    layer = None

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        def fail(message):
            raise LefError(f"{path}:{number}: {message}: {raw.strip()}")

        # PIN BODY
        if pin is not None:
            if keyword == "END" and not in_port:
                if len(words) != 2 or words[1] != pin["name"]:
                    fail("pin closed by another name")
                if not pin["shapes"]:
                    fail("pin has no shape")
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "END":
                in_port = False
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword in ("DIRECTION", "USE", "SHAPE") and not in_port:
                pin[keyword.lower()] = words[1]
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port and layer is not None:
                try:
                    box = [float(value) for value in words[1:5]]
                except ValueError:
                    fail("unreadable rectangle")
                if len(box) != 4 or len(words) != 5:
                    fail("rectangle needs four coordinates")
                pin["shapes"].append((layer, box))
            else:
                fail("unexpected statement in a pin")
            continue

        # OBSTRUCTIONS
        if in_obs:
            if keyword == "END":
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None:
                try:
                    obstructions[layer].append([float(value) for value in words[1:5]])
                except ValueError:
                    fail("unreadable rectangle")
            else:
                fail("unexpected statement in the obstructions")
            continue

        # MACRO LEVEL
        if keyword == "MACRO":
            if macro is not None:
                fail("a second macro")
            macro = words[1]
        elif keyword == "SIZE" and macro is not None:
            if len(words) != 4 or words[2] != "BY":
                fail("unreadable size")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro is not None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "OBS" and macro is not None:
            in_obs = True
            layer = None

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if size is None:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    if pin is not None or in_obs:
        raise LefError(f"{path}: ends inside a pin or the obstructions")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return macro, size, pins, obstructions


def place_on_edge(pin, size):
    width, height = size
    layers = {layer for layer, _ in pin["shapes"]}
    if len(pin["shapes"]) != 1 or len(layers) != 1:
        raise LefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    edges = []
    if abs(x0) < 1e-6:
        edges.append(("west", (y0 + y1) / 2))
    if abs(x1 - width) < 1e-6:
        edges.append(("east", (y0 + y1) / 2))
    if abs(y0) < 1e-6:
        edges.append(("south", (x0 + x1) / 2))
    if abs(y1 - height) < 1e-6:
        edges.append(("north", (x0 + x1) / 2))
    if len(edges) != 1:
        raise LefError(f"signal pin {pin['name']} touches {len(edges)} edges of the outline, expected one")
    edge, position = edges[0]
    return edge, layer, round(position, 4)


def split_bus(entries):
    entries = sorted(entries)
    runs = []
    rest = []
    start = 0
    while start < len(entries):
        end = start + 1
        if end < len(entries) and entries[end][0] == entries[start][0] + 1:
            pitch = entries[end][1] - entries[start][1]
            while (end < len(entries) and entries[end][0] == entries[end - 1][0] + 1
                   and abs(pitch) > PITCH_TOLERANCE
                   and abs(entries[end][1] - entries[end - 1][1] - pitch) <= PITCH_TOLERANCE):
                end += 1
        if end - start >= LEAST_RANGE:
            runs.append(entries[start:end])
            start = end
        else:
            rest.append(entries[start])
            start += 1
    return runs, rest


def bit_list(bits):
    spans = []
    for bit in sorted(bits):
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


def direction(pin):
    return {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], "?")


def signal_rows(pins, size):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, position = place_on_edge(pin, size)
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            groups[(match.group(1), edge, layer, True)].append((int(match.group(2)), position))
        else:
            groups[(name, edge, layer, False)].append((None, position))

    rows = []
    for (base, edge, layer, is_bus), entries in groups.items():
        if not is_bus:
            position = entries[0][1]
            rows.append((edge, position, [base, direction(pins[base]), "", edge, layer, f"{position:.3f}", "", ""]))
            continue
        runs, rest = split_bus(entries)
        for run in runs:
            first, last = run[0], run[-1]
            pitch = (last[1] - first[1]) / (last[0] - first[0])
            rows.append((edge, min(first[1], last[1]), [
                base, direction(pins[f"{base}[{first[0]}]"]), f"{first[0]}-{last[0]}", edge, layer,
                f"{first[1]:.3f}", f"{last[1]:.3f}", f"{pitch:+.3f}"]))
        if rest:
            positions = [position for _, position in rest]
            rows.append((edge, min(positions), [
                base, direction(pins[f"{base}[{rest[0][0]}]"]), bit_list(bit for bit, _ in rest), edge, layer,
                f"{min(positions):.3f}", f"{max(positions):.3f}", "scattered"]))
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[1]))
    return [cells for _, _, cells in rows]


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            widths = {round(x1 - x0, 3) for x0, _, x1, _ in boxes}
            spans = {(round(y0, 3), round(y1, 3)) for _, y0, _, y1 in boxes}
            centres = sorted(round((x0 + x1) / 2, 4) for x0, _, x1, _ in boxes)
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1 or len(spans) != 1 or len(steps) > 1:
                raise LefError(f"supply pin {name} on {layer} is not a set of equal straps at one pitch")
            (low, high), = spans
            rows.append([name, pin["use"].lower(), layer, str(len(boxes)), f"{widths.pop():.3f}",
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}", f"{steps.pop():.3f}" if steps else "",
                         f"{low:.3f} to {high:.3f}"])
    if not rows:
        raise LefError("no supply pins")
    return rows


def obstruction_text(obstructions, size):
    width, height = size
    whole = []
    partial = []
    for layer, boxes in obstructions.items():
        if any(abs(x0) < 1e-6 and abs(y0) < 1e-6 and abs(x1 - width) < 1e-6 and abs(y1 - height) < 1e-6
               for x0, y0, x1, y1 in boxes):
            whole.append(layer)
        else:
            partial.append(f"{layer} ({len(boxes)} rectangles)")
    if not whole and not partial:
        return "The abstract has no obstructions."
    text = []
    if whole:
        text.append(f"The abstract obstructs the whole outline on {', '.join(whole)}.")
    if partial:
        text.append(f"It obstructs part of the outline on {', '.join(partial)}.")
    return " ".join(text)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell else f"   {'*' if index == 0 else ' '} -")
    return lines


def render(lef_name, macro, size, pins, obstructions):
    signals = signal_rows(pins, size)
    supplies = supply_rows(pins)
    lines = [
        f".. generated by doc/gen_pin_table.py from {lef_name} (make pin-table); do not edit",
        "",
        f"Outline of ``{macro}``: {size[0]:.3f} x {size[1]:.3f} um. Positions are pin centres in um from the "
        "southwest corner, along the edge (y on the west and east edges, x on the south and north edges). A row "
        "with a pitch gives the positions of its first and last bit, and the pitch is negative where the position "
        "falls as the bit rises. A row "
        "marked scattered gives the lowest and highest position of its bits, which the pin placer spread in no "
        "order of bits.",
        "",
    ]
    lines += list_table("Signal pins", ["Pin", "Dir", "Bits", "Edge", "Layer", "First", "Last", "Pitch"],
                        signals, [14, 6, 26, 8, 8, 10, 10, 10])
    lines += [""]
    lines += list_table("Supply pins", ["Net", "Use", "Layer", "Straps", "Width", "First x", "Last x", "Pitch",
                                        "Extent in y"], supplies, [8, 8, 8, 8, 8, 10, 10, 8, 20])
    lines += ["", obstruction_text(obstructions, size), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the integration notes from an abstract LEF.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--name", help="path of the LEF as the header names it (default: as given)")
    arguments = parser.parse_args()

    try:
        macro, size, pins, obstructions = parse_lef(arguments.lef)
        text = render(arguments.name or arguments.lef, macro, size, pins, obstructions)
    except LefError as error:
        print(f"gen_pin_table: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    signal_count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"gen_pin_table: {arguments.output} from {arguments.lef}, {signal_count} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
