#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPARE_MEMBER = re.compile(r"^(spare_c\d+_r\d+)_")
KEEP_OUT_MARGIN = 1000  # dbu beyond halos and fences, as in flow/spares.tcl
ROW_REACH = 4  # rows between a cluster's row and its grid point
STANDOFF_X = 500  # dbu beyond half a cluster, as in flow/spares.tcl
UNTIED_PINS = ("CLK", "SE")
FLOPS = ("SDF", "DFF")


class ParseError(Exception):
    pass


# SETTINGS OF THE SPARE STAGE AND THE OUTLINE

def read_settings():
    stage = (ROOT / "flow" / "spares.tcl").read_text()
    outline = (ROOT / "flow" / "outline.tcl").read_text()
    settings = {}
    for key, pattern in (("pitch", r"^set spare_pitch ([\d.]+)"), ("vt", r"^set spare_vt (\w+)"),
                         ("tie", r"^set tie_master (\w+)"), ("mix", r"^set spare_mix \{(.*?)\}"),
                         ("core_margin", r"^set core_margin ([\d.]+)")):
        match = re.search(pattern, stage if key != "core_margin" else outline, re.M | re.S)
        if not match:
            raise ParseError("no %s in flow/spares.tcl or flow/outline.tcl" % key)
        settings[key] = match.group(1)
    words = settings["mix"].split()
    if len(words) % 2:
        raise ParseError("odd spare_mix in flow/spares.tcl")
    settings["mix"] = [(words[at], int(words[at + 1])) for at in range(0, len(words), 2)]
    settings["pitch"] = float(settings["pitch"])
    settings["core_margin"] = float(settings["core_margin"])
    return settings


def read_lef(paths):
    """Size in microns and signal pins by direction of every cell and macro."""
    cells = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                cells[master] = {"size": None, "block": False, "inputs": [], "outputs": []}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cells[master]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        cells[master]["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        cells[master]["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    if not cells:
        raise ParseError("no cells in the LEF files")
    return cells


# DEF

def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        raise ParseError("DEF has no %s section" % name)
    return text[text.index(";", start) + 1:end]


PARSED = {}


def cached(parser, body):
    key = (parser.__name__, hash(body))
    if key not in PARSED:
        PARSED[key] = parser(body)
    return PARSED[key]


def parse_components(body):
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = pattern.match(entry)
        if not match:
            raise ParseError("bad component entry: %s" % entry.strip()[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1)) if place else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    return components


def parse_spare_nets(body):
    """Pin to net for every pin of a spare cell, and the pins of every net that reaches one."""
    net_of = {}
    pins = {}
    for entry in body.split(";"):
        if "spare_" not in entry:
            continue
        words = entry.split()
        if not words or words[0] != "-":
            raise ParseError("bad net entry: %s" % " ".join(words[:4]))
        connections = re.findall(r"\( (\S+) (\S+) \)", entry)
        pins[words[1]] = connections
        for inst, pin in connections:
            if inst.startswith("spare_"):
                net_of[(inst, pin)] = words[1]
    return net_of, pins


def parse_def(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ParseError("DEF has no units or die area")
    design = {"scale": int(units.group(1)), "die": [int(value) for value in die.groups()]}
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step, step))
    if not rows:
        raise ParseError("DEF has no rows")
    design["rows"] = rows
    design["components"] = cached(parse_components, section(text, "COMPONENTS"))
    design["blockages"] = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (match.group(1) if match else "").split(";"):
        rect = re.search(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            design["blockages"].append(("SOFT" in entry, [int(value) for value in rect.groups()]))
    design["regions"] = []
    match = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in (match.group(1) if match else "").split(";"):
        for rect in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["regions"].append([int(value) for value in rect])
    design["net_of"], design["net_pins"] = cached(parse_spare_nets, section(text, "NETS"))
    return design


def parse_spares(text):
    clusters = {}
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7 or words[6] not in ("grid", "channel"):
            raise ParseError("bad line in spares.txt: %s" % line)
        clusters[words[0]] = {"x": round(float(words[3]) * 1000), "y": round(float(words[4]) * 1000),
                              "cells": int(words[5]), "kind": words[6]}
    if not clusters:
        raise ParseError("spares.txt lists no cluster")
    return clusters


# RULE

def overlaps(boxes, x0, y0, x1, y1):
    return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in boxes)


def macro_box(component, cells):
    x, y, orient, _ = component["place"]
    width, height = (round(value * 1000) for value in cells[component["master"]]["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def derive_rule(design, settings, cells):
    """Grid and channel points that the rule keeps, with the keep-out of each, as flow/spares.tcl sets them."""
    if design["scale"] != 1000:
        raise ParseError("DEF units of %d a micron, expected 1000" % design["scale"])
    margin = round(settings["core_margin"] * 1000)
    left, bottom, right, top = design["die"]
    core = (left + margin, bottom + margin, right - margin, top - margin)
    row_height = 270
    site = design["rows"][0][3]
    members = {kind: member_list(settings, kind) for kind in ("grid", "channel")}
    widths = {kind: sum(round(cells[master]["size"][0] * 1000) for _, master in members[kind]) for kind in members}
    width = widths["grid"]

    keep_out, halos = [], []
    for component in design["components"].values():
        if component["master"] not in cells or not cells[component["master"]]["block"]:
            continue
        if not component["place"]:
            raise ParseError("a macro has no place")
        box = macro_box(component, cells)
        grow = component["halo"][0] if component["halo"] else 0
        halos.append([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow])
        grow += KEEP_OUT_MARGIN
        keep_out.append([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow])
    channels = []
    for soft, rect in design["blockages"]:
        keep_out.append(rect)
        if soft:
            channels.append(rect)
    for rect in design["regions"]:
        keep_out.append([rect[0] - KEEP_OUT_MARGIN, rect[1] - KEEP_OUT_MARGIN,
                         rect[2] + KEEP_OUT_MARGIN, rect[3] + KEEP_OUT_MARGIN])

    pitch = int(settings["pitch"] * 1000)
    columns = (core[2] - core[0]) // pitch
    grid_rows = (core[3] - core[1]) // pitch
    x_margin = ((core[2] - core[0]) - (columns - 1) * pitch) // 2
    y_margin = ((core[3] - core[1]) - (grid_rows - 1) * pitch) // 2

    standoff = width // 2 + STANDOFF_X

    def row_under(x, y):
        for row in design["rows"]:
            if row[1] <= y < row[1] + row_height and row[0] <= x <= row[2]:
                return row
        return None

    def fits(row, x):
        """The stage's nearest_start on the keep-out alone, held to the stand-off."""
        x0, y0, x1, step = row
        spans = sorted([box[0], box[2]] for box in keep_out if box[1] < y0 + row_height and y0 < box[3])
        free, cursor = [], x0
        for left, right in spans:
            if left > cursor:
                free.append((cursor, left))
            cursor = max(cursor, right)
        if cursor < x1:
            free.append((cursor, x1))
        best = None
        for left, right in free:
            low, high = left + step, right - step - width
            if high < low:
                continue
            start = min(max(x - width // 2, low), high)
            start = x0 + ((start - x0 + step - 1) // step) * step
            if start > high:
                continue
            miss = abs(start + width // 2 - x)
            if best is None or miss < best[0]:
                best = (miss, start)
        return best is not None and best[0] <= standoff

    points = {}
    for j in range(grid_rows):
        for i in range(columns):
            x = core[0] + x_margin + i * pitch
            y = core[1] + y_margin + j * pitch
            row = row_under(x, y)
            if row is None or not fits(row, x):
                continue
            points["spare_c%02d_r%02d" % (i, j)] = {"kind": "grid", "x": x, "y": y}
    for channel in channels:
        x = (channel[0] + channel[2]) // 2
        i = int(math.floor((x - core[0] - x_margin) / float(pitch) + 0.5))
        for j in range(grid_rows):
            y = core[1] + y_margin + j * pitch
            if y < channel[1] or y + row_height > channel[3]:
                continue
            points["spare_c%02d_r%02d" % (i, j)] = {"kind": "channel", "x": x, "y": y, "channel": channel}
    return {"points": points, "keep_out": keep_out, "halos": halos, "width": widths, "row_height": row_height,
            "members": members, "site": site}


def member_list(settings, kind):
    """Members in their order along the row. A channel cluster holds no flop."""
    vt = settings["vt"]
    members = [("tielo", "%s_ASAP7_75t_%s" % (settings["tie"], vt))]
    for cell, count in settings["mix"]:
        if kind == "channel" and cell.startswith(FLOPS):
            continue
        name = re.sub(r"x[0-9p]+$", "", cell).lower()
        members += [("%s_%d" % (name, index), "%s_ASAP7_75t_%s" % (cell, vt)) for index in range(count)]
    return members


# CHECKS

def check_clusters(design, listed, rule, dont_touch, cells):
    found = set()
    for name in design["components"]:
        match = SPARE_MEMBER.match(name)
        if match:
            found.add(match.group(1))
    problems = []
    for name, point in sorted(rule["points"].items()):
        if name not in found:
            problems.append("%s %s cluster missing" % (name, point["kind"]))
        elif name not in listed:
            problems.append("%s is not in spares.txt" % name)
    for name in sorted(found - set(rule["points"])):
        problems.append("%s stands where the rule keeps no point" % name)
    return problems


def check_channels(design, listed, rule, dont_touch, cells):
    problems = []
    for name, point in sorted(rule["points"].items()):
        if point["kind"] != "channel":
            continue
        if name not in listed or listed[name]["kind"] != "channel":
            problems.append("channel at x %.2f um lacks its cluster %s" % (point["x"] / 1000, name))
    if not any(point["kind"] == "channel" for point in rule["points"].values()):
        problems.append("no channel found in the DEF")
    return problems


def check_members(design, listed, rule, dont_touch, cells):
    problems = []
    components = design["components"]
    for name in sorted(set(listed) & set(rule["points"])):
        cursor = listed[name]["x"]
        for suffix, master in rule["members"][rule["points"][name]["kind"]]:
            member = "%s_%s" % (name, suffix)
            component = components.get(member)
            if not component:
                problems.append("%s missing" % member)
            elif component["master"] != master:
                problems.append("%s is %s, not %s" % (member, component["master"], master))
            elif not component["place"] or component["place"][3] not in ("FIXED", "FIRM") \
                    or component["place"][:2] != (cursor, listed[name]["y"]):
                problems.append("%s moved to %s" % (member, component["place"]))
            elif suffix.split("_")[0] != "sdfh" and member not in dont_touch:
                problems.append("%s is not dont_touch" % member)
            cursor += round(cells[master]["size"][0] * 1000)
    return problems


def check_ties(design, listed, rule, dont_touch, cells):
    problems = []
    net_of, net_pins = design["net_of"], design["net_pins"]
    for name in sorted(set(listed) & set(rule["points"])):
        tie = net_of.get(("%s_tielo" % name, "L"))
        if tie is None:
            problems.append("%s_tielo drives no net" % name)
            continue
        for suffix, master in rule["members"][rule["points"][name]["kind"]][1:]:
            member = "%s_%s" % (name, suffix)
            for pin in cells[master]["inputs"]:
                if master.startswith("SDFH") and pin in UNTIED_PINS:
                    continue
                if net_of.get((member, pin)) != tie:
                    problems.append("%s/%s is on %s, not on the tie net %s"
                                    % (member, pin, net_of.get((member, pin)), tie))
            for pin in cells[master]["outputs"]:
                net = net_of.get((member, pin))
                if net and len(net_pins[net]) > 1:
                    problems.append("%s/%s drives %s" % (member, pin, net))
    return problems


def check_standoff(design, listed, rule, dont_touch, cells):
    problems = []
    for name in sorted(set(listed) & set(rule["points"])):
        point, cluster = rule["points"][name], listed[name]
        half = rule["width"][point["kind"]] // 2
        dx = cluster["x"] + half - point["x"]
        dy = cluster["y"] + rule["row_height"] // 2 - point["y"]
        if abs(dx) > half + STANDOFF_X or abs(dy) > ROW_REACH * rule["row_height"]:
            problems.append("%s stands %.2f um, %.2f um off its point" % (name, dx / 1000, dy / 1000))
    return problems


def check_keepout(design, listed, rule, dont_touch, cells):
    problems = []
    for name, cluster in sorted(listed.items()):
        point = rule["points"].get(name, {"kind": "grid"})
        width = rule["width"][point["kind"]]
        box = (cluster["x"], cluster["y"], cluster["x"] + width, cluster["y"] + rule["row_height"])
        if point["kind"] == "grid" and overlaps(rule["keep_out"], *box):
            problems.append("%s lies in a keep-out" % name)
        if point["kind"] == "channel":
            left, bottom, right, top = point["channel"]
            if overlaps(rule["halos"], *box) or not (left <= box[0] and box[2] <= right and bottom <= box[1]
                                                     and box[3] <= top):
                problems.append("%s leaves its channel or meets a macro's halo" % name)
    return problems


CHECKS = [
    ("clusters", check_clusters),
    ("channels", check_channels),
    ("members", check_members),
    ("ties", check_ties),
    ("standoff", check_standoff),
    ("keepout", check_keepout),
]


def run_checks(inputs, cells, settings, quiet=False):
    def_text, spares_text, dont_touch_text = inputs
    try:
        design = parse_def(def_text)
        listed = parse_spares(spares_text)
        rule = derive_rule(design, settings, cells)
    except (ParseError, ValueError, KeyError, TypeError) as problem:
        if not quiet:
            print("FAIL parse: %s" % problem)
        return {"parse": str(problem)}, None
    dont_touch = set(dont_touch_text.split())
    failures = {}
    for name, check in CHECKS:
        try:
            problems = check(design, listed, rule, dont_touch, cells)
        except (KeyError, ValueError, TypeError) as error:
            problems = ["cannot check: %s" % error]
        if problems:
            failures[name] = "%d: %s" % (len(problems), "; ".join(problems[:3]))
        if not quiet:
            print("%s %s%s" % ("FAIL" if problems else "PASS", name, ": " + failures[name] if problems else ""))
    return failures, (design, listed, rule)


# DISTANCES BY UNIT

def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("g_lane"):
        return "lanes"
    if head.startswith("u_"):
        return head
    return "top"


def report_distances(design, listed, rule):
    centres = sorted(((cluster["x"] + rule["width"][cluster["kind"]] // 2) / 1000,
                      (cluster["y"] + rule["row_height"] // 2) / 1000) for cluster in listed.values())
    xs = [centre[0] for centre in centres]
    by_unit = {}
    for name, component in design["components"].items():
        if not component["master"].startswith(("SDFH", "DFF")) or name.startswith("spare_") \
                or not component["place"]:
            continue
        x, y = component["place"][0] / 1000, component["place"][1] / 1000
        best = float("inf")
        # Clusters sorted by x, searched outwards until x alone exceeds the best distance
        middle = bisect.bisect_left(xs, x)
        for step in (range(middle, len(centres)), range(middle - 1, -1, -1)):
            for at in step:
                cx, cy = centres[at]
                if abs(cx - x) >= best:
                    break
                best = min(best, abs(cx - x) + abs(cy - y))
        by_unit.setdefault(unit_of(name), []).append((best, name))
    worst_all = None
    for unit in sorted(by_unit, key=lambda key: -len(by_unit[key])):
        distances = sorted(by_unit[unit])
        worst = distances[-1]
        p95 = distances[int(0.95 * (len(distances) - 1))][0]
        print("INFO distance %-10s %6d registers, 95%% within %5.1f um, worst %5.1f um at %s"
              % (unit, len(distances), p95, worst[0], worst[1]))
        if worst_all is None or worst[0] > worst_all[0]:
            worst_all = worst
    print("INFO clusters %d (%d grid, %d channel), worst register %.1f um from its nearest cluster"
          % (len(listed), sum(1 for cluster in listed.values() if cluster["kind"] == "grid"),
             sum(1 for cluster in listed.values() if cluster["kind"] == "channel"), worst_all[0] if worst_all else 0.0))


# SELF-TEST
# Each mutation breaks one target in copies of the inputs and must make that check fail.

def mutations(inputs, found):
    design, listed, rule = found
    grid = sorted(name for name in listed if listed[name]["kind"] == "grid")
    channel = sorted(name for name in listed if listed[name]["kind"] == "channel")
    victim, lost_channel = grid[len(grid) // 2], channel[0]

    def component_line(text, name):
        return re.search(r"^    - %s \S+ \+ (?:FIXED|FIRM) \( (-?\d+) (-?\d+) \)" % re.escape(name), text, re.M)

    def shift_cluster(text, name, dx):
        def move(match):
            return "%s( %d %s )" % (match.group(1), int(match.group(2)) + dx, match.group(3))
        return re.sub(r"^(    - %s_\S+ \S+ \+ (?:FIXED|FIRM) )\( (-?\d+) (-?\d+) \)" % re.escape(name), move, text,
                      flags=re.M)

    def shift_listing(text, name, dx):
        def move(match):
            return "%s%.3f" % (match.group(1), float(match.group(2)) + dx / 1000)
        return re.sub(r"^(%s \d+ \d+ )([\d.]+)" % re.escape(name), move, text, flags=re.M)

    def drop_cluster(text, name):
        return re.sub(r"^    - %s_[^;]*;\n" % re.escape(name), "", text, flags=re.M)

    def drop_listing(text, name):
        return re.sub(r"^%s .*\n" % re.escape(name), "", text, flags=re.M)

    def moved(texts):
        def_text, spares_text, dont_touch_text = texts
        return shift_cluster(def_text, victim, 2000), spares_text, dont_touch_text

    def stood_off(texts):
        def_text, spares_text, dont_touch_text = texts
        return shift_cluster(def_text, victim, 8000), shift_listing(spares_text, victim, 8000), dont_touch_text

    def missing(texts):
        def_text, spares_text, dont_touch_text = texts
        return drop_cluster(def_text, victim), drop_listing(spares_text, victim), dont_touch_text

    def no_channel(texts):
        def_text, spares_text, dont_touch_text = texts
        return drop_cluster(def_text, lost_channel), drop_listing(spares_text, lost_channel), dont_touch_text

    def resized(texts):
        def_text, spares_text, dont_touch_text = texts
        return def_text.replace("- %s_nand2_0 NAND2x1_" % victim, "- %s_nand2_0 NAND2x2_" % victim), spares_text, \
            dont_touch_text

    def member_lost(texts):
        def_text, spares_text, dont_touch_text = texts
        return re.sub(r"^    - %s_xor2_0 [^;]*;\n" % re.escape(victim), "", def_text, flags=re.M), spares_text, \
            dont_touch_text

    def touchable(texts):
        def_text, spares_text, dont_touch_text = texts
        return def_text, spares_text, dont_touch_text.replace("%s_aoi21_0\n" % victim, "")

    def untied(texts):
        def_text, spares_text, dont_touch_text = texts
        return def_text.replace(" ( %s_or2_1 A )" % victim, "", 1), spares_text, dont_touch_text

    def fenced(texts):
        # A blockage laid over the cluster also drops its grid point, so the cluster check fails too.
        def_text, spares_text, dont_touch_text = texts
        x, y = listed[victim]["x"], listed[victim]["y"]
        match = re.search(r"^BLOCKAGES (\d+) ;", def_text, re.M)
        blockage = "    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % (x - 500, y - 500, x + 500, y + 500)
        header = "BLOCKAGES %d ;\n%s" % (int(match.group(1)) + 1, blockage)
        return def_text.replace(match.group(0), header, 1), spares_text, dont_touch_text

    def cut(texts):
        def_text, spares_text, dont_touch_text = texts
        return def_text[: len(def_text) // 2], spares_text, dont_touch_text

    return [
        ("cluster moved by 2 um", moved, "members"),
        ("cluster and its listing moved by 8 um", stood_off, "standoff"),
        ("grid cluster removed", missing, "clusters"),
        ("channel cluster removed", no_channel, "channels"),
        ("NAND2 resized", resized, "members"),
        ("XOR2 removed", member_lost, "members"),
        ("AOI21 without dont_touch", touchable, "members"),
        ("OR2 input off the tie net", untied, "ties"),
        ("keep-out laid over a cluster", fenced, "keepout"),
        ("DEF cut short", cut, "parse"),
    ]


def self_test(inputs, found, cells, settings):
    passed = failed = 0
    for label, mutate, expected in mutations(inputs, found):
        try:
            changed = mutate(inputs)
        except (AttributeError, IndexError, KeyError) as problem:
            failed += 1
            print("FAIL self-test %s: cannot build the copy (%s)" % (label, problem))
            continue
        if changed == inputs:
            failed += 1
            print("FAIL self-test %s: the copy equals the input" % label)
            continue
        failures, _ = run_checks(changed, cells, settings, quiet=True)
        if expected in failures:
            passed += 1
            print("PASS self-test %s: %s %s" % (label, expected, failures[expected]))
        else:
            failed += 1
            print("FAIL self-test %s: expected %s to fail, got %s"
                  % (label, expected, sorted(failures) or "no failure"))
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Holds the spare clusters of a placed DEF to their rule.")
    parser.add_argument("def_file")
    parser.add_argument("--spares", help="cluster list of the spare stage, by default spares.txt beside the DEF")
    parser.add_argument("--dont-touch", help="dont_touch list of the stage, by default <DEF>_dont_touch.txt")
    parser.add_argument("--self-test", action="store_true", help="also show that broken copies fail")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
    lef_files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    spares_file = arguments.spares or os.path.join(os.path.dirname(arguments.def_file), "spares.txt")
    dont_touch_file = arguments.dont_touch or os.path.splitext(arguments.def_file)[0] + "_dont_touch.txt"
    try:
        cells = read_lef(lef_files)
        settings = read_settings()
        inputs = tuple(Path(path).read_text() for path in (arguments.def_file, spares_file, dont_touch_file))
    except (OSError, ParseError) as problem:
        print("FAIL setup: %s" % problem)
        print("0 passed, 1 failed")
        return 1

    failures, found = run_checks(inputs, cells, settings)
    passed = len(CHECKS) - len(failures) if found else 0
    failed = len(failures)
    if found:
        report_distances(*found)
    if arguments.self_test and not failures:
        more_passed, more_failed = self_test(inputs, found, cells, settings)
        passed += more_passed
        failed += more_failed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
