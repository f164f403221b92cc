import re
import sys

import layout
from units import UNITS, named_unit

TRUNK_COLOUR = 0x000000
SRAM_COLOUR = 0xff00ff
CLOCK_CELLS = ("BUF", "INV", "HB", "ICG")


def tint(colour, share=0.35):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = [round(255 - share * (255 - channel)) for channel in channels]
    return (red << 16) | (green << 8) | blue


def trace(design, outputs, root):
    """Walks the tree from the clock port. Returns, for each clock net, its branch (None for the trunk,
    a unit index below a clock gate, "sram" below a macro clock buffer), and each leaf's branch and
    depth in cells."""
    driven = {}
    for net, connections in design.nets.items():
        for cell, pin in connections:
            if cell != "PIN" and pin in outputs[design.instances[cell].master]:
                driven[cell] = net
    branches, leaves, gates = {}, {}, {}
    stack = [(root, None, 0)]
    while stack:
        net, branch, depth = stack.pop()
        branches[net] = branch
        for cell, pin in design.nets[net]:
            if cell == "PIN" or pin in outputs[design.instances[cell].master]:
                continue
            master = design.instances[cell].master
            if master.startswith(CLOCK_CELLS) and cell in driven:
                below = branch
                if master.startswith("ICG"):
                    below = named_unit(cell.replace("u_cg_", "u_"))
                    gates[cell] = below
                elif cell.startswith("clock_macro"):
                    below = "sram"
                stack.append((driven[cell], below, depth + 1))
            else:
                leaves[cell] = (branch, depth)
    return branches, leaves, gates


def gate_name(cell):
    return cell.replace(".u_icg", "").replace(".u_lane.u_cg", "")


def unit_gate(cell):
    """The gate of a whole unit, as against the gates of word registers and banks inside one."""
    return re.fullmatch(r"(u_cg_\w+|g_lane\[\d\]\.u_lane\.u_cg)\.u_icg", cell) is not None


def span(depths):
    low, high = min(depths), max(depths)
    return f"depth {low}" if low == high else f"depth {low} to {high}"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main(def_path, png_path):
    sizes, outputs = layout.read_lef()
    design = layout.read_def(def_path, sizes)
    root = "clk_core"
    branches, leaves, gates = trace(design, outputs, root)
    design = layout.read_def(def_path, sizes, routed=set(branches))

    # LAYERS
    die = design.die
    picture = layout.Picture((die[0] - 4, die[1] - 4, die[2] + 132, die[3] + 4), 2600)
    flops = [picture.layer(tint(colour)) for _, _, colour in UNITS]
    trunk_flops = picture.layer(tint(TRUNK_COLOUR))
    outline = picture.layer(0xffffff, frame=0x808080, pattern=1, line=2)
    wires = [picture.layer(colour) for _, _, colour in UNITS]
    trunk = picture.layer(TRUNK_COLOUR)
    sram = picture.layer(SRAM_COLOUR)
    buffers = picture.layer(0x000000)
    gate_marks = [picture.layer(colour, frame=0x000000, line=2) for _, _, colour in UNITS]
    sram_marks = picture.layer(SRAM_COLOUR, frame=0x000000, line=2)
    background = picture.layer(0xffffff)
    labels = picture.layer(0x000000)

    # LEAVES AND MACROS
    depths = {}
    for cell, (branch, depth) in leaves.items():
        box = design.instances[cell].box
        if design.instances[cell].master == layout.SRAM:
            depths.setdefault("sram", []).append(depth)
            continue
        if branch == "sram":
            layout.fail(f"{cell} is clocked from a macro branch")
        depths.setdefault(branch, []).append(depth)
        picture.rectangle(trunk_flops if branch is None else flops[branch], *box)
    for name, instance in design.instances.items():
        if instance.master == layout.SRAM:
            picture.rectangle(outline, *instance.box)
    picture.rectangle(outline, *die)

    # ROUTES
    for net, segments in design.routes.items():
        branch = branches[net]
        if branch is None:
            layer, width = trunk, 1.2
        elif branch == "sram":
            layer, width = sram, 1.2
        else:
            layer, width = wires[branch], 0.5 if "leaf" in net else 0.8
        for _, x1, y1, x2, y2 in segments:
            picture.wire(layer, x1, y1, x2, y2, width)

    # CELLS
    buffer_count = 0
    for net in branches:
        for cell, pin in design.nets[net]:
            if cell == "PIN" or pin not in outputs[design.instances[cell].master]:
                continue
            x, y = centre(design.instances[cell].box)
            if cell in gates and unit_gate(cell):
                picture.rectangle(gate_marks[gates[cell]], x - 2.5, y - 2.5, x + 2.5, y + 2.5)
                picture.text(labels, x + 3.5, y - 1.5, gate_name(cell), background=background)
            elif cell in gates:
                picture.rectangle(gate_marks[gates[cell]], x - 1.2, y - 1.2, x + 1.2, y + 1.2)
            elif branches[net] == "sram":
                picture.rectangle(sram_marks, x - 1.8, y - 1.8, x + 1.8, y + 1.8)
            else:
                picture.rectangle(buffers, x - 0.7, y - 0.7, x + 0.7, y + 0.7)
                buffer_count += 1
    x, y = design.pins[root]
    picture.rectangle(buffers, x - 1.5, y, x + 1.5, y + 3)
    picture.text(labels, x + 3, y + 1, root, background=background)

    # LEGEND
    rows = [(None, f"Clock tree from {root}"), (None, "")]
    rows.append((trunk, f"Trunk ({len(depths.get(None, []))} ungated flops)"))
    for cell, index in sorted(gates.items(), key=lambda item: item[1]):
        if not unit_gate(cell):
            continue
        inner = sum(1 for other, unit in gates.items() if unit == index and not unit_gate(other))
        name = gate_name(cell) + (f" +{inner} gates" if inner else "")
        rows.append((wires[index], f"{name} ({len(depths[index]):,} flops, {span(depths[index])})"))
    rows += [
        (sram, f"SRAM clocks ({len(depths['sram'])} banks, {span(depths['sram'])})"),
        (buffers, f"Clock buffers ({buffer_count:,})"),
        (None, ""),
        (None, "Routes are drawn wider than they"),
        (None, "are. Flops are shaded by branch."),
        (None, "Depth counts the buffers and the"),
        (None, "gate from the port to a leaf."),
        (None, "A unit's inner gates (+N) are"),
        (None, "the small squares."),
    ]
    layout.legend(picture, die[2] + 8, die[3] - 4, rows, labels, 7.5, 4.5)
    layout.scale_bar(picture, labels, die[2] + 8, die[1] + 10, 50)
    picture.save(png_path)


if __name__ == "__main__":
    main(*sys.argv[1:])
