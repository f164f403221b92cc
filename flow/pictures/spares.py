import re
import sys

import layout

SPARE = re.compile(r"(spare_c\d+_r\d+)_[a-z0-9]+_\d+")
# A flop's clock, scan enable and scan input do not count, as in the ECO's own test of a free spare.
UNTIED_PINS = ("CLK", "SE", "SI")

CELL_COLOUR = 0xe6e6e6
SPARE_COLOUR = 0x707070
TAKEN_COLOUR = 0xd62728
WIRE_CLASSES = [
    ("new", "New nets of ECO 1", 0x1f77b4),
    ("base", "Base nets rewired", 0xff9900),
    ("clock", "Clock leaf nets", 0x2ca02c),
    ("tie", "Tie nets that lost pins", 0xa040e0),
]
WINDOW_MARGIN = 5.0
ZOOM = 2.5


def read_pins():
    """Input pins of every cell and the size of every site, from the same LEF files as the DEF reader."""
    inputs, sites = {}, {}
    for path in layout.LEF_FILES:
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = []
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and pin:
                inputs[macro].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = pin = None
    return inputs, sites


def read_core(path, sites):
    """The box around every placement row."""
    scale = 1000.0
    boxes = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "ROW":
                width, height = sites[words[2]]
                x, y = float(words[3]) / scale, float(words[4]) / scale
                count, step = int(words[7]), float(words[11]) / scale
                boxes.append((x, y, x + (count - 1) * step + width, y + height))
            elif words[0] == "COMPONENTS":
                break
    if not boxes:
        layout.fail(f"{path} has no rows")
    return tuple(function(box[at] for box in boxes) for at, function in enumerate((min, min, max, max)))


def read_clusters(path):
    clusters = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            clusters.append(words[0])
    return clusters


def taken_spares(design, inputs, outputs):
    """A spare is taken once one of its inputs has left the cluster's tie net or its output drives a net."""
    pins = {name: {} for name in design.instances if SPARE.fullmatch(name)}
    for net, connections in design.nets.items():
        for cell, pin in connections:
            if cell in pins:
                pins[cell][pin] = net
    taken = set()
    for name, nets in pins.items():
        tie = SPARE.fullmatch(name).group(1) + "_tie"
        master = design.instances[name].master
        held = [pin for pin in inputs[master] if pin not in UNTIED_PINS]
        if any(nets.get(pin) != tie for pin in held) or any(pin in nets for pin in outputs[master]):
            taken.add(name)
    return set(pins), taken


def wire_class(net):
    if net.startswith("eco1_"):
        return "new"
    if net.startswith("clknet_"):
        return "clock"
    if net.startswith("spare_") and net.endswith("_tie"):
        return "tie"
    return "base"


def grow(box, x, y=None):
    y = x if y is None else y
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main(def_path, spares_path, nets_path, png_path):
    sizes, outputs = layout.read_lef()
    inputs, sites = read_pins()
    routed = set(open(nets_path).read().split())
    design = layout.read_def(def_path, sizes, routed=routed)
    core = read_core(def_path, sites)
    spares, taken = taken_spares(design, inputs, outputs)
    missing = sorted(routed - set(design.routes))
    if missing:
        layout.fail(f"{def_path} has no wires for {', '.join(missing)}")

    # CLUSTERS
    members = {}
    for name in spares:
        members.setdefault(SPARE.fullmatch(name).group(1), []).append(name)
    clusters = read_clusters(spares_path)
    if sorted(clusters) != sorted(members):
        layout.fail(f"the clusters of {spares_path} are not those of {def_path}")
    boxes = {cluster: bounds([design.instances[name].box for name in members[cluster]]) for cluster in clusters}
    lenders = sorted({SPARE.fullmatch(name).group(1) for name in taken})
    if not lenders:
        layout.fail(f"{def_path} has no taken spare")

    # LAYERS
    # The clusters that lent spares are drawn again, enlarged, below the legend, which widens the
    # picture's right column.
    die = design.die
    window = grow(bounds([boxes[cluster] for cluster in lenders]), WINDOW_MARGIN)
    origin = (die[2] + 8, die[1] + 30)
    # The inset shrinks below ZOOM where the lenders span more rows of clusters than fit under the legend.
    legend_rows = 12 + len(WIRE_CLASSES)
    zoom = min(ZOOM, (die[3] - 4 - 7.5 * legend_rows - 12 - origin[1]) / (window[3] - window[1]))
    column = 8 + zoom * (window[2] - window[0]) + 6
    picture = layout.Picture((die[0] - 4, die[1] - 4, die[2] + column, die[3] + 4), 2600)
    cells = picture.layer(CELL_COLOUR)
    clusters_layer = picture.layer(SPARE_COLOUR)
    cluster_frame = picture.layer(0xffffff, frame=0x000000, pattern=1, line=1)
    core_layer = picture.layer(0xffffff, frame=0x808080, pattern=1, line=2)
    outline = picture.layer(0xffffff, frame=0x000000, pattern=1, line=3)
    wires = {kind: picture.layer(colour) for kind, _, colour in WIRE_CLASSES}
    taken_layer = picture.layer(TAKEN_COLOUR)
    inset_spares = picture.layer(SPARE_COLOUR, frame=0xffffff, line=1)
    inset_taken = picture.layer(TAKEN_COLOUR, frame=0xffffff, line=1)
    window_frame = picture.layer(0xffffff, frame=0x000000, pattern=1, line=2)
    background = picture.layer(0xffffff)
    labels = picture.layer(0x000000)

    def inset(x, y):
        return origin[0] + zoom * (x - window[0]), origin[1] + zoom * (y - window[1])

    def inset_box(box):
        return (*inset(box[0], box[1]), *inset(box[2], box[3]))

    def overlaps(box):
        return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]

    def clipped(box):
        return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))

    # CELLS AND MACROS
    for name, instance in design.instances.items():
        if instance.master == layout.SRAM:
            picture.rectangle(outline, *instance.box)
            picture.text(labels, (instance.box[0] + instance.box[2]) / 2, instance.box[3] - 8,
                         name.split(".")[1].replace("u_bank_", ""), centre=True, background=background)
        elif name not in spares:
            picture.rectangle(cells, *instance.box)
        if overlaps(instance.box) and name not in spares:
            picture.rectangle(outline if instance.master == layout.SRAM else cells, *inset_box(clipped(instance.box)))
    picture.rectangle(core_layer, *core)
    picture.rectangle(outline, *die)

    # SPARES
    for cluster in clusters:
        picture.rectangle(clusters_layer, *grow(boxes[cluster], 1.2))
    for name in spares:
        box = design.instances[name].box
        if name in taken:
            picture.rectangle(taken_layer, *grow(box, 0.2, 1.2))
        # The inset draws each spare a few rows tall, so that it can be told from its neighbours.
        if overlaps(box):
            picture.rectangle(inset_taken if name in taken else inset_spares, *inset_box(grow(box, 0, 0.6)))
    for cluster in clusters:
        if overlaps(boxes[cluster]):
            picture.rectangle(cluster_frame, *inset_box(grow(boxes[cluster], 0.2, 0.8)))
    for cluster in lenders:
        x, y = inset((boxes[cluster][0] + boxes[cluster][2]) / 2, boxes[cluster][3])
        picture.text(labels, x, y + 1.5, cluster.replace("spare_", ""), centre=True, background=background)

    # WIRES
    counts = {kind: 0 for kind, _, _ in WIRE_CLASSES}
    for net, segments in design.routes.items():
        kind = wire_class(net)
        counts[kind] += 1
        for _, x1, y1, x2, y2 in segments:
            picture.wire(wires[kind], x1, y1, x2, y2, 0.6)
            segment = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if overlaps(segment):
                picture.wire(wires[kind], *inset_box(clipped(segment)), 0.3 * zoom)

    # WINDOW
    picture.rectangle(window_frame, *window)
    picture.rectangle(window_frame, *inset_box(window))
    top = inset(window[2], window[3])[1]
    picture.text(labels, origin[0], top + 2, f"Clusters that lent spares, {zoom:.2g}x")

    # LEGEND
    rows = [(None, "Spare cells and ECO 1, release 1.2 layout"), (None, "")]
    rows += [
        (clusters_layer, f"Spare clusters ({len(clusters)}, {len(spares):,} spares)"),
        (taken_layer, f"Spares taken by ECO 1 ({len(taken)} from {len(lenders)} clusters)"),
    ]
    for kind, label, _ in WIRE_CLASSES:
        rows.append((wires[kind], f"{label} ({counts[kind]})"))
    rows += [
        (outline, "Die and SRAM banks"),
        (core_layer, "Core, the box of the rows"),
        (None, ""),
        (None, "Only the wires of the nets that ECO 1"),
        (None, "routed again are drawn, wider than"),
        (None, "they are. A spare is taken once an"),
        (None, "input has left its cluster's tie net."),
        (None, "The inset draws spares taller."),
    ]
    if die[3] - 4 - 7.5 * len(rows) < top + 10:
        layout.fail("the inset runs into the legend")
    layout.legend(picture, die[2] + 8, die[3] - 4, rows, labels, 7.5, 4.5)
    layout.scale_bar(picture, labels, die[2] + 8, die[1] + 10, 50)
    picture.save(png_path)


if __name__ == "__main__":
    main(*sys.argv[1:])
