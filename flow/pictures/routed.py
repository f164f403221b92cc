import sys

import klayout.db as db

import layout

# Signal layers bottom up, then the supply straps, which are hatched so that the wires below show.
SIGNAL = [
    ("M2", 0x3060ff),
    ("M3", 0xe03030),
    ("M4", 0x20a020),
    ("M5", 0xff9900),
    ("M6", 0xa040e0),
    ("M7", 0x00b0c0),
]
SUPPLY = [
    ("M8", 0x604020, 5),
    ("M9", 0x303030, 9),
]


def read_wires(def_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = layout.LEF_FILES
    config.read_lef_with_def = False
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 1
    for kind in ("via_geometry", "pins", "lef_pins", "obstructions", "blockages", "labels", "lef_labels",
                 "placement_blockages", "regions", "cell_outlines"):
        setattr(config, f"produce_{kind}", False)
    options.warn_level = 0
    wires = db.Layout()
    wires.read(def_path, options)
    return wires, {wires.get_info(index).name: index for index in wires.layer_indexes()}


def main(def_path, png_path, small_path):
    sizes, _ = layout.read_lef()
    design = layout.read_def(def_path, sizes)
    wires, wire_layers = read_wires(def_path)
    top = wires.top_cell()

    # LAYERS
    die = design.die
    picture = layout.Picture((die[0] - 4, die[1] - 4, die[2] + 100, die[3] + 4), 2600)
    rows = [(None, "Routed layout"), (None, "")]
    supply = []
    for name, colour in SIGNAL:
        layer = picture.layer(colour)
        source = wire_layers.get(name)
        if source is None:
            layout.fail(f"{def_path} has no {name} wires")
        picture.top.shapes(layer).insert(top.shapes(source))
        rows.append((layer, f"{name} signal"))
    for name, colour, pattern in SUPPLY:
        layer = picture.layer(colour, frame=colour, pattern=pattern, line=1)
        supply.append(layer)
        source = wire_layers.get(f"{name}.SUPPLY")
        if source is None:
            layout.fail(f"{def_path} has no {name} supply straps")
        picture.top.shapes(layer).insert(top.shapes(source))
        rows.append((layer, f"{name} supply"))
    outline = picture.layer(0xffffff, frame=0x000000, pattern=1, line=3)
    background = picture.layer(0xffffff)
    labels = picture.layer(0x000000)

    # MACROS AND DIE
    for name, instance in design.instances.items():
        if instance.master == layout.SRAM:
            picture.rectangle(outline, *instance.box)
            picture.text(labels, (instance.box[0] + instance.box[2]) / 2, instance.box[3] - 8,
                         name.split(".")[1].replace("u_bank_", ""), centre=True, background=background)
    picture.rectangle(outline, *die)
    rows += [
        (outline, "SRAM banks"),
        (None, ""),
        (None, "Layers are drawn bottom up, so"),
        (None, "upper wires cover lower ones."),
        (None, "Supply rails and straps on M1"),
        (None, "to M7 are not drawn."),
    ]
    layout.legend(picture, die[2] + 8, die[3] - 4, rows, labels, 7.5, 4.5)
    layout.scale_bar(picture, labels, die[2] + 8, die[1] + 10, 50)
    picture.save(png_path)

    # SMALL PICTURE
    # The small copy for the front page leaves out the legend, labels and supply straps, and is smoothed.
    small_box = (die[0] - 1, die[1] - 1, die[2] + 1, die[3] + 1)
    picture.save(small_path, 600, small_box, [background, labels] + supply, 3, 0.5)


if __name__ == "__main__":
    main(*sys.argv[1:])
