import os
import re
import struct
import sys
import zlib
from dataclasses import dataclass

import klayout.db as db
import klayout.lay as lay

LEF_DIR = os.path.join(os.environ["PLATFORM_DIR"], "lef")
LEF_FILES = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] \
    + [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")] \
    + [os.path.join(LEF_DIR, "fakeram_256x128.lef")]
SRAM = "fakeram_256x128"


def fail(message):
    print(f"pictures: {message}", file=sys.stderr)
    sys.exit(1)


# LEF
# Each cell's size and output pins.
def read_lef():
    sizes, outputs = {}, {}
    for path in LEF_FILES:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


# DEF
@dataclass
class Instance:
    name: str
    master: str
    box: tuple


@dataclass
class Design:
    die: tuple
    instances: dict
    pins: dict
    nets: dict
    routes: dict


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, sizes, routed=()):
    """Instances, port locations and the connections of every net, in um. The wires of the nets
    named in routed come along as (layer, x1, y1, x2, y2) segments."""
    die, instances, pins, nets, routes = None, {}, {}, {}, {}
    scale = 1000.0
    section = None
    net = None
    entry = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(float(word) / scale for word in words[2:4] + words[6:8])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                at = words.index("(")
                x, y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
                width, height = sizes[master]
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                name = words[1].replace("\\", "")
                instances[name] = Instance(name, master, (x, y, x + width, y + height))
            elif section == "PINS":
                if words[0] == "-":
                    entry = [words[1]]
                elif "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    pins[entry[0]] = (float(words[at + 1]) / scale, float(words[at + 2]) / scale)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    entry = words[2:]
                    nets[net] = []
                elif entry is not None and words[0] not in ("+", "NEW"):
                    entry += words
                if entry is not None and (";" in entry or "+" in entry):
                    stop = min(entry.index(mark) for mark in (";", "+") if mark in entry)
                    connections = entry[:stop]
                    for at in range(0, len(connections), 4):
                        nets[net].append((connections[at + 1].replace("\\", ""), connections[at + 2]))
                    entry = None
                if net in routed and words[0] in ("+", "NEW") and len(words) > 2:
                    layer = words[1] if words[0] == "NEW" else words[2]
                    points = POINT.findall(line)
                    last = None
                    for x_text, y_text in points:
                        x = last[0] if x_text == "*" else float(x_text) / scale
                        y = last[1] if y_text == "*" else float(y_text) / scale
                        if last:
                            routes.setdefault(net, []).append((layer, last[0], last[1], x, y))
                        last = (x, y)
    if die is None or not instances or not nets:
        fail(f"{path} has no die area, components or nets")
    return Design(die, instances, pins, nets, routes)


# DRAWING
# Shapes go into a scratch layout, one layer a colour, and a layout view draws them. Layers are drawn
# in the order they are made, so later layers cover earlier ones.
class Picture:
    def __init__(self, box, width, font_scale=2):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.box = db.DBox(*box)
        self.width = width
        self.font_scale = font_scale
        self.styles = []
        self.nodes = []
        self.view = None
        self.comment = f"written by flow/pictures/{os.path.basename(sys.argv[0])} from {sys.argv[1]}"

    def layer(self, colour, frame=None, pattern=0, line=0):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((index, number, colour, colour if frame is None else frame, pattern, line))
        return index

    def rectangle(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def wire(self, layer, x1, y1, x2, y2, width):
        path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width)
        path.bgn_ext = path.end_ext = width / 2
        self.top.shapes(layer).insert(path)

    def text(self, layer, x, y, string, centre=False, background=None):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        if centre:
            text.halign = db.HAlign.HAlignCenter
        self.top.shapes(layer).insert(text)
        # The bitmap font is 7.5 by 14 pixels a character before it is enlarged.
        if background is not None:
            pixel = self.um_per_pixel() * self.font_scale
            width = len(string) * 7.5 * pixel
            left = x - width / 2 if centre else x
            self.rectangle(background, left - 2 * pixel, y, left + width + 2 * pixel, y + 15 * pixel)

    def um_per_pixel(self):
        return self.box.width() / self.width

    def save(self, path, width=None, box=None, hide=(), oversampling=1, scale=None):
        # The view takes the scratch layout over, so it is made once and draws every copy.
        if self.view is None:
            self.view = lay.LayoutView()
            self.view.set_config("background-color", "#ffffff")
            self.view.set_config("grid-visible", "false")
            self.view.set_config("text-font", "0")
            self.view.set_config("text-color", "#000000")
            self.view.show_layout(self.layout, False)
            self.view.clear_layers()
            for _, number, colour, frame, pattern, line in self.styles:
                style = lay.LayerPropertiesNode()
                style.source = f"{number}/0@1"
                style.fill_color = colour
                style.frame_color = frame
                style.dither_pattern = pattern
                style.width = line
                self.nodes.append(self.view.insert_layer(self.view.end_layers(), style))
            self.view.max_hier()
        for style, node in zip(self.styles, self.nodes):
            node.visible = style[0] not in hide
        box = db.DBox(*box) if box else self.box
        width = width or self.width
        height = round(width * box.height() / box.width())
        # The view's text has one bitmap font, which the resolution enlarges together with the lines.
        resolution = 1.0 / ((scale or self.font_scale) * oversampling)
        self.view.save_image_with_options(path, width, height, 0, oversampling, resolution, box, False)
        note_png(path, self.comment)


def note_png(path, text):
    """Adds a text chunk behind the header of a PNG file."""
    data = open(path, "rb").read()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    if data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def legend(picture, x, y, rows, text_layer, line_height, swatch):
    """Rows of (layer or None, text) from (x, y) downwards."""
    for layer, string in rows:
        if layer is not None:
            picture.rectangle(layer, x, y - swatch, x + swatch, y)
        picture.text(text_layer, x + (1.6 * swatch if layer is not None else 0), y - swatch, string)
        y -= line_height


def scale_bar(picture, layer, x, y, length):
    picture.rectangle(layer, x, y, x + length, y + 0.8)
    for end in (x, x + length):
        picture.rectangle(layer, end, y, end + 0.8, y + 3)
    picture.text(layer, x, y + 5, f"{length} um")
