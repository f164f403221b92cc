import sys
from collections import Counter

import layout

UNITS = [
    ("Lane 0", "g_lane[0].u_lane.", 0x1f77b4),
    ("Lane 1", "g_lane[1].u_lane.", 0x17becf),
    ("Lane 2", "g_lane[2].u_lane.", 0x2ca02c),
    ("Lane 3", "g_lane[3].u_lane.", 0x9acd32),
    ("Crossbar and banks", "u_xbar.", 0xd62728),
    ("Stencil", "u_stencil.", 0xff7f0e),
    ("Vector unit", "u_vector.", 0x9467bd),
    ("Sequencer", "u_seq.", 0x8c564b),
    ("Ingress", "u_ingress.", 0xe377c2),
    ("Egress", "u_egress.", 0xf2c800),
]
CLOCK_COLOUR = 0x000000
REPAIR_COLOUR = 0x9a9a9a
PHYSICAL_COLOUR = 0xe4e4e4
REPAIR = ("hold", "rebuffer", "load_slew", "input", "output")
PHYSICAL = ("FILLER_", "TAP_", "PHY_")

# Nets with more pins than this carry resets, enables and scan, and would join the units.
FANOUT_LIMIT = 32


def is_clock(name):
    return name.startswith(("clkbuf_", "clock_")) or name.endswith(".u_icg")


def named_unit(name):
    for index, (_, prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


def assign_units(design):
    """Registers keep their unit by name. The unnamed gates of synthesis and repair take the unit
    that most of their neighbours have, ring by ring outwards from the registers."""
    unit = {}
    for name in design.instances:
        if not is_clock(name) and named_unit(name) is not None:
            unit[name] = named_unit(name)
    neighbours = {}
    for connections in design.nets.values():
        cells = [cell for cell, _ in connections if cell != "PIN"]
        if len(cells) > FANOUT_LIMIT or any(is_clock(cell) for cell in cells):
            continue
        for cell in cells:
            neighbours.setdefault(cell, []).extend(cells)
    ring = list(unit)
    while ring:
        votes = {}
        for cell in ring:
            for other in neighbours.get(cell, ()):
                if other not in unit and not other.startswith(PHYSICAL):
                    votes.setdefault(other, Counter())[unit[cell]] += 1
        for other, count in votes.items():
            unit[other] = max(count.items(), key=lambda item: (item[1], -item[0]))[0]
        ring = list(votes)
    return unit


def main(def_path, png_path):
    sizes, _ = layout.read_lef()
    design = layout.read_def(def_path, sizes)
    unit = assign_units(design)

    # LAYERS
    die = design.die
    picture = layout.Picture((die[0] - 4, die[1] - 4, die[2] + 132, die[3] + 4), 2600)
    physical = picture.layer(PHYSICAL_COLOUR)
    repair = picture.layer(REPAIR_COLOUR)
    units = [picture.layer(colour) for _, _, colour in UNITS]
    clock = picture.layer(CLOCK_COLOUR)
    outline = picture.layer(0xffffff, frame=0x000000, pattern=1, line=3)
    background = picture.layer(0xffffff)
    labels = picture.layer(0x000000)

    # CELLS
    counts = Counter()
    for name, instance in design.instances.items():
        if instance.master == layout.SRAM:
            picture.rectangle(outline, *instance.box)
            bank = name.split(".")[1].replace("u_bank_", "")
            picture.text(labels, (instance.box[0] + instance.box[2]) / 2, instance.box[3] - 8, bank, centre=True,
                         background=background)
            continue
        if is_clock(name):
            group, layer = "clock", clock
        elif name.startswith(PHYSICAL):
            group, layer = "physical", physical
        elif name.startswith(REPAIR) or name not in unit:
            group, layer = "repair", repair
        else:
            group, layer = unit[name], units[unit[name]]
        counts[group] += 1
        picture.rectangle(layer, *instance.box)
    picture.rectangle(outline, *die)

    # LEGEND
    rows = [(None, "Cells by unit"), (None, "")]
    for index, (label, prefix, _) in enumerate(UNITS):
        rows.append((units[index], f"{label}, {prefix[:-1]} ({counts[index]:,})"))
    rows += [
        (clock, f"Clock buffers, clock gates ({counts['clock']:,})"),
        (repair, f"Repair and port buffers, other ({counts['repair']:,})"),
        (physical, "Taps, fill, decaps"),
        (outline, "SRAM banks, u_xbar.u_bank_*"),
        (None, ""),
        (None, "Registers by name. Gates take the"),
        (None, "unit of most of their neighbours,"),
        (None, "nearest registers first."),
    ]
    layout.legend(picture, die[2] + 8, die[3] - 4, rows, labels, 7.5, 4.5)
    layout.scale_bar(picture, labels, die[2] + 8, die[1] + 10, 50)
    picture.save(png_path)


if __name__ == "__main__":
    main(*sys.argv[1:])
