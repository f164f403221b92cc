import re
import sys

import layout

# Share of the tracks in use, bottom edge of each colour band. The share held back on every layer by
# the global route stage counts as used.
BANDS = [
    (0.0, 0xf4f4f4),
    (0.4, 0xffeda0),
    (0.5, 0xfed976),
    (0.6, 0xfeb24c),
    (0.7, 0xfd8d3c),
    (0.8, 0xfc4e2a),
    (0.9, 0xe31a1c),
    (1.0, 0x800026),
]
# The SRAMs block these layers whole, so over a macro only the layers above them are summed.
SRAM_LAYERS = ("M1", "M2", "M3", "M4")
CHANNEL_DEPTH = 20.0
MARK_COLOUR = 0x0050ff


def read_dump(path):
    """Each gcell's box in um and its usage and capacity by layer."""
    gcells = []
    held_back = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "units":
                scale = float(words[1])
            elif words[0] == "held_back":
                held_back = float(words[1])
            elif words[0] == "layers":
                names = words[1:]
            else:
                box = [float(word) / scale for word in words[:4]]
                usage = dict(zip(names, (float(word) for word in words[4::2])))
                capacity = dict(zip(names, (float(word) for word in words[5::2])))
                if len(words) != 4 + 2 * len(names):
                    layout.fail(f"{path}: unreadable line {line.strip()}")
                gcells.append((box, usage, capacity))
    if not gcells:
        layout.fail(f"{path} holds no gcells")
    if held_back is None:
        layout.fail(f"{path} gives no share held back")
    return gcells, held_back


def share(usage, capacity, layers):
    total = sum(capacity[layer] for layer in layers)
    return sum(usage[layer] for layer in layers) / total if total else 0.0


def inside(box, boxes):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)


def read_overflow(paths):
    boxes = []
    for path in paths:
        text = open(path).read()
        found = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
        if text.count("violation type") != len(found):
            layout.fail(f"{path}: an entry has no readable bbox")
        boxes += [tuple(float(value) for value in box) for box in found]
    return boxes


def main(def_path, dump_path, png_path, *reports):
    sizes, _ = layout.read_lef()
    design = layout.read_def(def_path, sizes)
    gcells, held_back = read_dump(dump_path)
    overflow = read_overflow(reports)

    # LAYERS
    die = design.die
    picture = layout.Picture((die[0] - 4, die[1] - 4, die[2] + 132, die[3] + 4), 2600)
    bands = [picture.layer(colour) for _, colour in BANDS]
    outline = picture.layer(0xffffff, frame=0x000000, pattern=1, line=3)
    mark = picture.layer(0xffffff, frame=MARK_COLOUR, pattern=1, line=4)
    hot = picture.layer(0xffffff, frame=0x000000, pattern=1, line=2)
    background = picture.layer(0xffffff)
    labels = picture.layer(0x000000)

    # GCELLS
    macros = [instance.box for instance in design.instances.values() if instance.master == layout.SRAM]
    layers = [name for name in gcells[0][1] if any(capacity[name] for _, _, capacity in gcells)]
    upper = [name for name in layers if name not in SRAM_LAYERS]
    peak = (-1.0, [])
    for box, usage, capacity in gcells:
        value = share(usage, capacity, upper if inside(box, macros) else layers)
        peak = max(peak, (value, box))
        band = max(index for index, (bottom, _) in enumerate(BANDS) if value >= bottom)
        picture.rectangle(bands[band], *box)

    # MACROS, CHANNEL AND REPORTED OVERFLOW
    banks = {}
    for name, instance in design.instances.items():
        if instance.master == layout.SRAM:
            bank = name.split(".")[1].replace("u_bank_", "")
            banks[bank] = instance.box
            picture.rectangle(outline, *instance.box)
            picture.text(labels, (instance.box[0] + instance.box[2]) / 2, instance.box[3] - 8, bank, centre=True,
                         background=background)
    picture.rectangle(outline, *die)
    if "x0" not in banks or "x1" not in banks:
        layout.fail(f"{def_path} has no banks x0 and x1")
    top = max(banks["x0"][3], banks["x1"][3])
    picture.rectangle(mark, banks["x0"][2], top - CHANNEL_DEPTH, banks["x1"][0], top)
    picture.text(labels, banks["x0"][2] - 6, top - CHANNEL_DEPTH - 5, "x pair channel", background=background)
    for box in overflow:
        picture.rectangle(hot, box[0] - 1.5, box[1] - 1.5, box[2] + 1.5, box[3] + 1.5)

    # LEGEND
    rows = [(None, "Global route congestion"), (None, "")]
    for index, (bottom, _) in enumerate(BANDS):
        if index + 1 < len(BANDS):
            text = f"{bottom:.0%} to {BANDS[index + 1][0]:.0%}" if bottom else f"below {BANDS[1][0]:.0%}"
        else:
            text = f"{bottom:.0%} and over"
        rows.append((bands[index], text))
    rows += [
        (mark, "x pair channel, north end"),
        (hot, f"Overflow in the stage reports ({len(overflow)})"),
        (None, ""),
        (None, f"Peak {peak[0]:.1%} at ({peak[1][0]:.0f}, {peak[1][1]:.0f}) um."),
        (None, "Each gcell shows its tracks used,"),
        (None, "blocked or held back over all its"),
        (None, f"tracks, {layers[0]} to {layers[-1]} summed, and over"),
        (None, f"the SRAMs {upper[0]} to {upper[-1]} alone. {held_back:.0%} of"),
        (None, "every layer is held back."),
        (None, "The placement that the global route"),
        (None, "stage left is routed again for this"),
        (None, "map, with the stage's layers and"),
        (None, "adjustment."),
    ]
    layout.legend(picture, die[2] + 8, die[3] - 4, rows, labels, 7.5, 4.5)
    layout.scale_bar(picture, labels, die[2] + 8, die[1] + 10, 50)
    picture.save(png_path)


if __name__ == "__main__":
    main(*sys.argv[1:])
