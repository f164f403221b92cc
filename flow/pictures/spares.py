import os
import re
import sys

import layout

SPARE = re.compile(r"(spare_c\d+_r\d+)_(?:tielo|[a-z0-9]+_\d+)")
CONTROLLER = re.compile(r"u_xbar\.u_bank_\w+\.")

CELL_COLOUR = 0xe6e6e6
CONTROLLER_COLOUR = 0xff9900
GRID_COLOUR = 0x505050
CHANNEL_COLOUR = 0x1f77b4

# The inset shows the channel west of this bank, with the mouth below it where the bank controllers sit.
INSET_BANK = "x1"
INSET_SIDE = 10.0
INSET_MOUTH = 25.0
ZOOM = 3.0


def read_sites():
    sites = {}
    for path in layout.LEF_FILES:
        site = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif words[:1] == ["SIZE"] and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and site and words[1:] == [site]:
                site = None
    return sites


def read_floorplan(path, sites):
    """The box around the rows, the soft placement blockages (the macro channels) and the regions."""
    scale = 1000.0
    rows, channels, regions = [], [], {}
    section = None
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
                rows.append((x, y, x + (count - 1) * step + width, y + height))
            elif words[0] in ("BLOCKAGES", "REGIONS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section and words[0] == "-":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                if section == "REGIONS":
                    regions[words[1]] = tuple(numbers[:4])
                elif words[1:4] == ["PLACEMENT", "+", "SOFT"]:
                    channels.append(tuple(numbers[:4]))
    if not rows:
        layout.fail(f"{path} has no rows")
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    return core, channels, regions


def read_clusters(path):
    """Name, origin, cell count and kind of each cluster that the spare stage laid."""
    clusters = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 7 or words[6] not in ("grid", "channel") or not SPARE.fullmatch(words[0] + "_tielo"):
            layout.fail(f"{path}: unreadable line {line.strip()}")
        clusters[words[0]] = ((float(words[3]), float(words[4])), int(words[5]), words[6])
    if not clusters:
        layout.fail(f"{path} lists no clusters")
    return clusters


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def grow(box, x, y=None):
    y = x if y is None else y
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def inside(box, outer):
    return outer[0] <= box[0] and box[2] <= outer[2] and outer[1] <= box[1] and box[3] <= outer[3]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def few(names):
    names = sorted(names)
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def main(def_path, spares_path, png_path):
    for path in (def_path, spares_path):
        if not os.path.isfile(path):
            layout.fail(f"no file {path}")
    sizes, _ = layout.read_lef()
    design = layout.read_def(def_path, sizes)
    core, channels, regions = read_floorplan(def_path, read_sites())
    clusters = read_clusters(spares_path)

    # CLUSTERS AGAINST THE DEF
    members = {}
    for name in design.instances:
        match = SPARE.fullmatch(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    if set(clusters) != set(members):
        layout.fail(f"{spares_path} and {def_path} disagree on the clusters: only in the list "
                    f"{few(set(clusters) - set(members)) or 'none'}, only in the DEF "
                    f"{few(set(members) - set(clusters)) or 'none'}")
    boxes = {cluster: bounds([design.instances[name].box for name in members[cluster]]) for cluster in clusters}
    for cluster, (origin, count, kind) in sorted(clusters.items()):
        if len(members[cluster]) != count:
            layout.fail(f"{cluster} has {len(members[cluster])} cells in {def_path} and {count} in {spares_path}")
        if max(abs(boxes[cluster][0] - origin[0]), abs(boxes[cluster][1] - origin[1])) > 0.001:
            layout.fail(f"{cluster} starts at ({boxes[cluster][0]:.3f}, {boxes[cluster][1]:.3f}) um in "
                        f"{def_path} and at ({origin[0]:.3f}, {origin[1]:.3f}) um in {spares_path}")
        if kind == "channel" and not any(inside(boxes[cluster], channel) for channel in channels):
            layout.fail(f"{cluster} is a channel cluster outside every soft blockage of {def_path}")
    spares = {name for names in members.values() for name in names}

    # INSET WINDOW
    banks = {name.split(".")[1].replace("u_bank_", ""): instance.box
             for name, instance in design.instances.items() if instance.master == layout.SRAM}
    if INSET_BANK not in banks:
        layout.fail(f"{def_path} has no bank {INSET_BANK}")
    west = [channel for channel in channels if abs(channel[2] - banks[INSET_BANK][0]) < 0.01]
    if not west:
        layout.fail(f"{def_path} has no channel west of bank {INSET_BANK}")
    channel = west[0]
    western = [bank for bank in banks if banks[bank][2] <= channel[0]]
    if not western:
        layout.fail(f"{def_path} has no bank west of the channel of {INSET_BANK}")
    neighbour = max(western, key=lambda bank: banks[bank][2])
    window = (channel[0] - INSET_SIDE, channel[1] - INSET_MOUTH, channel[2] + INSET_SIDE,
              min(channel[3] + 2, design.die[3]))
    inset_clusters = [cluster for cluster in clusters if overlaps(boxes[cluster], window)]

    # LAYERS
    # The legend goes under the die and the inset to its right, as tall as the zoom makes it.
    die = design.die
    origin = (die[2] + 10, die[3] - 12 - ZOOM * (window[3] - window[1]))
    legend_top = die[1] - 10
    legend_rows = 14
    picture = layout.Picture((die[0] - 4, min(origin[1], legend_top - 7.5 * legend_rows) - 4,
                              origin[0] + ZOOM * (window[2] - window[0]) + 4, die[3] + 4), 2600)
    cells = picture.layer(CELL_COLOUR)
    controllers = picture.layer(CONTROLLER_COLOUR)
    grid_layer = picture.layer(GRID_COLOUR)
    channel_layer = picture.layer(CHANNEL_COLOUR)
    grid_spares = picture.layer(GRID_COLOUR, frame=0xffffff, line=1)
    channel_spares = picture.layer(CHANNEL_COLOUR, frame=0xffffff, line=1)
    channel_frame = picture.layer(0xffffff, frame=CHANNEL_COLOUR, pattern=1, line=2)
    fence_frame = picture.layer(0xffffff, frame=CONTROLLER_COLOUR, pattern=1, line=2)
    core_layer = picture.layer(0xffffff, frame=0x808080, pattern=1, line=2)
    outline = picture.layer(0xffffff, frame=0x000000, pattern=1, line=3)
    window_frame = picture.layer(0xffffff, frame=0x000000, pattern=1, line=2)
    background = picture.layer(0xffffff)
    labels = picture.layer(0x000000)

    def inset(x, y):
        return origin[0] + ZOOM * (x - window[0]), origin[1] + ZOOM * (y - window[1])

    def inset_box(box):
        clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
        return (*inset(clipped[0], clipped[1]), *inset(clipped[2], clipped[3]))

    # CELLS AND MACROS
    counts = {"controllers": 0}
    for name, instance in design.instances.items():
        if name in spares:
            continue
        if instance.master == layout.SRAM:
            layer = outline
            bank = name.split(".")[1].replace("u_bank_", "")
            picture.text(labels, (instance.box[0] + instance.box[2]) / 2, instance.box[3] - 8, bank, centre=True,
                         background=background)
        elif CONTROLLER.match(name):
            layer = controllers
            counts["controllers"] += 1
        else:
            layer = cells
        picture.rectangle(layer, *instance.box)
        if overlaps(instance.box, window):
            picture.rectangle(layer, *inset_box(instance.box))
    for bank in (neighbour, INSET_BANK):
        x, y = inset((max(banks[bank][0], window[0]) + min(banks[bank][2], window[2])) / 2, window[3])
        picture.text(labels, x, y - 10, bank, centre=True, background=background)
    for box in channels:
        picture.rectangle(channel_frame, *box)
        if overlaps(box, window):
            picture.rectangle(channel_frame, *inset_box(box))
    for box in regions.values():
        picture.rectangle(fence_frame, *box)
        if overlaps(box, window):
            picture.rectangle(fence_frame, *inset_box(box))
    picture.rectangle(core_layer, *core)
    picture.rectangle(outline, *die)

    # SPARES
    # A cluster is one row tall, so it is drawn a few rows taller to show at this scale, and the inset
    # draws each spare taller so that it can be told from its neighbours.
    kinds = {"grid": [], "channel": []}
    for cluster, (_, _, kind) in clusters.items():
        kinds[kind].append(cluster)
        picture.rectangle(grid_layer if kind == "grid" else channel_layer, *grow(boxes[cluster], 0.6, 1.2))
    for cluster in inset_clusters:
        layer = grid_spares if clusters[cluster][2] == "grid" else channel_spares
        for name in members[cluster]:
            picture.rectangle(layer, *inset_box(grow(design.instances[name].box, 0, 0.6)))
        x, y = inset(boxes[cluster][0], boxes[cluster][3])
        picture.text(labels, x, y + 3, cluster.replace("spare_", ""), background=background)

    # WINDOW
    picture.rectangle(window_frame, *window)
    picture.rectangle(window_frame, *inset_box(window))
    top = inset(window[2], window[3])[1]
    picture.text(labels, origin[0], top + 2, f"Channel between {neighbour} and {INSET_BANK}, {ZOOM:g}x")

    # LEGEND
    def cells_of(names):
        return sum(clusters[name][1] for name in names)

    rows = [(None, f"Spare cells of {os.path.basename(def_path)}"), (None, "")]
    rows += [
        (grid_layer, f"Grid clusters ({len(kinds['grid'])}, {cells_of(kinds['grid']):,} cells)"),
        (channel_layer, f"Channel clusters ({len(kinds['channel'])}, {cells_of(kinds['channel']):,} cells)"),
        (None, f"{len(spares):,} spare cells in {len(clusters)} clusters"),
        (controllers, f"Bank controllers, u_xbar.u_bank_* ({counts['controllers']:,})"),
        (cells, "Other cells"),
        (channel_frame, f"Macro channels, soft blockages ({len(channels)})"),
        (fence_frame, f"Placement regions ({', '.join(sorted(regions)) or 'none'})"),
        (outline, "Die and SRAM banks"),
        (core_layer, "Core, the box of the rows"),
        (None, ""),
        (None, "Clusters are drawn taller than their row,"),
        (None, "and the inset draws each spare taller."),
    ]
    if len(rows) > legend_rows:
        layout.fail("the legend runs off the picture")
    layout.legend(picture, die[0], legend_top, rows, labels, 7.5, 4.5)
    layout.scale_bar(picture, labels, die[2] - 60, legend_top - 20, 50)
    picture.save(png_path)


if __name__ == "__main__":
    main(*sys.argv[1:])
