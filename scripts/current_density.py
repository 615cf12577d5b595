#!/usr/bin/env python3
"""DC current density of every supply-grid segment and via against the technology LEF's limits."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_floorplan import lef_paths

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
TECH_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
BUCKET_UM = 10.0
TOLERANCE_UM = 0.001
# A via resistor joins nodes of the two layers near the via, not always on
# it (up to about 10 um away on the TopMetal2 node grid), so it goes to the
# nearest via of its cut layer within this reach.
VIA_REACH_UM = 15.0
# Inside a cell the analysis also puts nodes of the supply pin off the pin's
# shapes. A segment with such an end is judged at the layer's minimum width,
# which can only overstate its density, as long as each end lies inside a
# cell with a supply pin of the net on that layer, or this close to a wire.
NEAR_UM = 1.0
MINIMUM = "at minimum width"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


# LEF reading

def lef_tokens(path):
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield token


def lef_blocks(path, keywords):
    """Each top-level block of the given kinds as (kind, name, statements)."""
    tokens = list(lef_tokens(path))
    index = 0
    while index < len(tokens) - 2:
        kind, name = tokens[index].upper(), tokens[index + 1]
        if kind == "PROPERTYDEFINITIONS":
            while index < len(tokens) - 1 and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 2
        elif kind in keywords and tokens[index + 2] != ";":
            end = index + 2
            while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end >= len(tokens) - 1:
                raise InputError(f"{path}: {kind} {name} has no END")
            statements = []
            statement = []
            for token in tokens[index + 2:end]:
                if token == ";":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(token)
            if statement:
                statements.append(statement)
            yield kind, name, statements
            index = end + 2
        else:
            index += 1


def read_technology(path):
    if not os.path.exists(path):
        raise InputError(f"technology LEF {path} does not exist")
    layers = []
    vias = {}
    for kind, name, statements in lef_blocks(path, {"LAYER", "VIA"}):
        if kind == "LAYER":
            layer = {"name": name, "type": None, "width": None, "limit": None}
            for number, words in enumerate(statements):
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    if len(words) == 3:
                        layer["limit"] = ("value", float(words[2]))
                    elif len(words) > 3 and words[2] in ("WIDTH", "CUTAREA"):
                        entries = statements[number + 1] if number + 1 < len(statements) else []
                        if not entries or entries[0] != "TABLEENTRIES" or len(entries) != len(words) - 2:
                            raise InputError(f"{path}: layer {name} has a DCCURRENTDENSITY table without matching TABLEENTRIES")
                        layer["limit"] = ("table", words[2], [float(value) for value in words[3:]],
                                          [float(value) for value in entries[1:]])
                    else:
                        raise InputError(f"{path}: layer {name}: cannot read {' '.join(words)}")
            layers.append(layer)
        else:
            current = None
            rects = defaultdict(list)
            for words in statements:
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT" and current:
                    numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)][-4:]
                    rects[current].append(tuple(numbers))
            vias[name] = rects
    stack = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    return {"layers": {layer["name"]: layer for layer in layers}, "order": stack, "vias": vias}


def cut_between(technology, lower, upper):
    order = technology["order"]
    layers = technology["layers"]
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    between = order[low + 1:high]
    if len(between) != 1 or layers[between[0]]["type"] != "CUT":
        return None
    return between[0]


def limit_ma(layer, size):
    """Current limit in mA per um for a wire of this width, or in mA per cut for a cut of this area."""
    # A cut layer's value is taken per cut. Read per um2 of cut area, Via1's
    # 0.4 would allow a single cut 14 uA, far below the 0.4 mA of the
    # minimum-width Metal2 wire above it.
    rule = layer["limit"]
    if rule[0] == "value":
        return rule[1]
    _, _, keys, values = rule
    # Between table entries the limit is interpolated, and held beyond the ends
    if size <= keys[0]:
        return values[0]
    for left, right, low, high in zip(keys, keys[1:], values, values[1:]):
        if size <= right:
            return low + (high - low) * (size - left) / (right - left)
    return values[-1]


def read_macro_pins(paths):
    """Supply-pin shapes of every macro, by pin and layer, with the macro's size."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as text:
            for line in text:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": defaultdict(list)}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and layer and words[0] == "RECT":
                    numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)][-4:]
                    macros[macro]["pins"][pin].append((layer, tuple(numbers)))
    return macros


# DEF reading

def def_statements(text):
    """Statements of a DEF section up to its END line, as word lists."""
    statement = []
    for line in text:
        words = line.split()
        if words[:1] == ["END"]:
            break
        for word in words:
            if word == ";":
                yield statement
                statement = []
            elif word.endswith(";"):
                statement.append(word[:-1])
                yield statement
                statement = []
            else:
                statement.append(word)


def def_via(words, dbu, technology):
    """Cut layer, cut count, cut area and metal rects (relative to the via's origin) of a DEF via."""
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields.setdefault(key, []).append(values)
        else:
            index += 1
    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise InputError(f"via {words[1]} has a cut PATTERN, which this check does not read")
        width, height = (float(value) / dbu for value in fields["CUTSIZE"][0])
        bottom, cut, top = fields["LAYERS"][0]
        space_x, space_y = (float(value) / dbu for value in fields["CUTSPACING"][0])
        enclosure = [float(value) / dbu for value in fields["ENCLOSURE"][0]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
        array_x = columns * width + (columns - 1) * space_x
        array_y = rows * height + (rows - 1) * space_y
        origin = [float(value) / dbu for value in fields.get("ORIGIN", [["0", "0"]])[0]]
        offset = [float(value) / dbu for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        rects = {
            bottom: [(origin[0] + offset[0] - array_x / 2 - enclosure[0], origin[1] + offset[1] - array_y / 2 - enclosure[1],
                      origin[0] + offset[0] + array_x / 2 + enclosure[0], origin[1] + offset[1] + array_y / 2 + enclosure[1])],
            top: [(origin[0] + offset[2] - array_x / 2 - enclosure[2], origin[1] + offset[3] - array_y / 2 - enclosure[3],
                   origin[0] + offset[2] + array_x / 2 + enclosure[2], origin[1] + offset[3] + array_y / 2 + enclosure[3])],
        }
        return {"cut": cut, "cuts": rows * columns, "cut_area": width * height, "rects": rects}
    rects = defaultdict(list)
    for values in fields.get("RECT", []):
        layer = values[0]
        numbers = [float(value) / dbu for value in values if re.match(r"^-?\d+$", value)]
        rects[layer].append(tuple(numbers[-4:]))
    return via_from_rects(words[1], rects, technology)


def via_from_rects(name, rects, technology):
    cuts = [layer for layer in rects if technology["layers"].get(layer, {}).get("type") == "CUT"]
    if len(cuts) != 1:
        raise InputError(f"via {name} has no single cut layer")
    cut = cuts[0]
    box = rects[cut][0]
    return {"cut": cut, "cuts": len(rects[cut]), "cut_area": (box[2] - box[0]) * (box[3] - box[1]),
            "rects": {layer: shapes for layer, shapes in rects.items() if layer != cut}}


def read_def(path, technology):
    if not os.path.exists(path):
        raise InputError(f"DEF {path} does not exist")
    layout = {"dbu": None, "vias": {}, "components": [], "nets": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["dbu"] = float(words[3])
            elif words[0] == "VIAS":
                for statement in def_statements(text):
                    layout["vias"][statement[1]] = def_via(statement, layout["dbu"], technology)
            elif words[0] == "COMPONENTS":
                for statement in def_statements(text):
                    placed = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM")]
                    if placed:
                        at = placed[0]
                        layout["components"].append((statement[2], int(statement[at + 2]), int(statement[at + 3]),
                                                     statement[at + 5]))
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(text):
                    layout["nets"][statement[1]] = statement
            elif words[0] == "NETS":
                break
    if layout["dbu"] is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    return layout


def special_wiring(statement, dbu):
    """Connected pin names, wire rects by layer, and vias as (name, x, y) of one special net."""
    pins = set()
    wires = []
    vias = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        if statement[index + 1] == "*":
            pins.add(statement[index + 2])
        index += 4
    routed = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
    layer = None
    width = 0.0
    last = None
    while index < len(statement):
        word = statement[index]
        if word in routed and index + 2 < len(statement):
            if word == "SHIELD":
                index += 1
            layer = statement[index + 1]
            width = float(statement[index + 2]) / dbu
            last = None
            index += 3
        elif word == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE"):
            index += 3
        elif word == "+" and statement[index + 1] == "RECT":
            rect_layer = statement[index + 2]
            numbers = [float(value) / dbu for value in statement[index + 3:index + 11] if re.match(r"^-?\d+$", value)]
            wires.append((rect_layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index += 11
        elif word == "+" and statement[index + 1] in ("POLYGON", "VIA"):
            raise InputError(f"special net {statement[1]} has a {statement[index + 1]}, which this check does not read")
        elif word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / dbu
            y = last[1] if values[1] == "*" else float(values[1]) / dbu
            if last is not None and layer is not None:
                half = width / 2
                wires.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                              max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            index = close + 1
        elif last is not None and word not in ("+", ")"):
            vias.append((word, last[0], last[1]))
            index += 1
        else:
            index += 1
    return pins, wires, vias


def transform(rect, x, y, orient, width, height):
    left, bottom, right, top = rect
    corners = []
    for px, py in ((left, bottom), (right, top)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        corners.append((x + qx, y + qy))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def buckets(rect):
    for bx in range(int(math.floor(rect[0] / BUCKET_UM)), int(math.floor(rect[2] / BUCKET_UM)) + 1):
        for by in range(int(math.floor(rect[1] / BUCKET_UM)), int(math.floor(rect[3] / BUCKET_UM)) + 1):
            yield bx, by


def contains(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


class Grid:
    """Supply shapes of one net: wires, via pads and the supply pins of placed cells and SRAMs."""

    def __init__(self, name, layout, macros, technology):
        dbu = layout["dbu"]
        pins, wires, vias = special_wiring(layout["nets"][name], dbu)
        self.shapes = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_records = []
        self.farthest_via = 0.0
        for layer, left, bottom, right, top in wires:
            self.add_shape(layer, (left, bottom, right, top))
        for via_name, x, y in vias:
            if via_name in layout["vias"]:
                via = layout["vias"][via_name]
            elif via_name in technology["vias"]:
                via = via_from_rects(via_name, technology["vias"][via_name], technology)
            else:
                raise InputError(f"net {name} uses via {via_name}, which neither the DEF nor the LEF defines")
            for layer, rects in via["rects"].items():
                for rect in rects:
                    self.add_shape(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
            number = len(self.via_records)
            self.via_records.append({"name": via_name, "x": x, "y": y, "cut": via["cut"], "cuts": via["cuts"],
                                     "cut_area": via["cut_area"], "current": 0.0, "resistors": 0})
            self.vias[via["cut"]][(int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM)))].append(number)

        # Cells and SRAMs whose supply pins join this net, by bucket
        self.components = defaultdict(list)
        self.pin_shapes = {}
        for master, x, y, orient in layout["components"]:
            if master not in self.pin_shapes:
                macro = macros.get(master)
                if macro is None or macro["size"] is None:
                    raise InputError(f"component master {master} has no LEF")
                shapes = [(layer, rect) for pin in pins for layer, rect in macro["pins"].get(pin, [])]
                self.pin_shapes[master] = (shapes, macro["size"])
            shapes, size = self.pin_shapes[master]
            if not shapes:
                continue
            if orient not in ORIENTATIONS:
                raise InputError(f"component of {master} has orientation {orient}")
            left, bottom = x / dbu, y / dbu
            turned = orient in ("E", "W", "FE", "FW")
            box = (left, bottom, left + (size[1] if turned else size[0]), bottom + (size[0] if turned else size[1]))
            for key in buckets(box):
                self.components[key].append((master, left, bottom, orient, box))

    def add_shape(self, layer, rect):
        for key in buckets(rect):
            self.shapes[layer][key].append(rect)

    def rects_at(self, layer, x, y):
        # Wires and via pads first, the cells' own pin shapes only where none reaches
        key = (int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM)))
        found = [rect for rect in self.shapes[layer].get(key, ()) if contains(rect, x, y)]
        if found:
            return found
        for master, left, bottom, orient, box in self.components.get(key, ()):
            if not contains(box, x, y):
                continue
            shapes, size = self.pin_shapes[master]
            for shape_layer, rect in shapes:
                if shape_layer == layer:
                    placed = transform(rect, left, bottom, orient, size[0], size[1])
                    if contains(placed, x, y):
                        found.append(placed)
        return found

    def near(self, layer, x, y):
        """Whether the point lies within NEAR_UM of a wire of the net on this layer, or inside a cell with a supply pin there."""
        bx, by = int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))
        for key in ((kx, ky) for kx in (bx - 1, bx, bx + 1) for ky in (by - 1, by, by + 1)):
            for rect in self.shapes[layer].get(key, ()):
                if gap(rect, x, y) <= NEAR_UM:
                    return True
        for master, left, bottom, orient, box in self.components.get((bx, by), ()):
            if contains(box, x, y) and any(shape_layer == layer for shape_layer, _ in self.pin_shapes[master][0]):
                return True
        return False

    def nearest_via(self, cut, x0, y0, x1, y1):
        best = None
        reach = int(math.ceil(VIA_REACH_UM / BUCKET_UM))
        seen = set()
        for x, y in ((x0, y0), (x1, y1)):
            bx, by = int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))
            for kx in range(bx - reach, bx + reach + 1):
                for ky in range(by - reach, by + reach + 1):
                    for number in self.vias[cut].get((kx, ky), ()):
                        if number in seen:
                            continue
                        seen.add(number)
                        via = self.via_records[number]
                        distance = distance_to_segment(via["x"], via["y"], x0, y0, x1, y1)
                        if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                            best = (distance, number)
        if best is None:
            return None
        self.farthest_via = max(self.farthest_via, best[0])
        return best[1]


def gap(rect, x, y):
    return math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))


def distance_to_segment(px, py, x0, y0, x1, y1):
    dx, dy = x1 - x0, y1 - y0
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((px - x0) * dx + (py - y0) * dy) / length))
    return math.hypot(px - (x0 + share * dx), py - (y0 + share * dy))


def across(rect, dx, dy):
    """Width of a rect across a segment's direction."""
    if dx == 0 and dy == 0:
        return min(rect[2] - rect[0], rect[3] - rect[1])
    return rect[3] - rect[1] if abs(dx) >= abs(dy) else rect[2] - rect[0]


# CSV reading

def current_rows(path, technology, problems):
    """Each segment of a NET.current.csv as (line, layer, x, y, layer, x, y, amperes); what cannot be read goes to problems."""
    if not os.path.exists(path):
        problems.append(f"{path} does not exist")
        return
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            problems.append(f"{path} is empty")
            return
        header = [column.strip() for column in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            problems.append(f"{path}: header lacks {', '.join(missing)}")
            return
        columns = [header.index(column) for column in COLUMNS]
        unparsed = []
        unknown = defaultdict(int)
        count = 0
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields, not {len(header)}")
                layer0, x0, y0, layer1, x1, y1, current = (fields[index].strip() for index in columns)
                values = [float(value) for value in (x0, y0, x1, y1, current)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("a number that is not finite")
            except ValueError as error:
                unparsed.append((number, error, ",".join(fields)))
                continue
            known = True
            for layer in (layer0, layer1):
                if technology["layers"].get(layer, {}).get("limit") is None:
                    unknown[layer] += 1
                    known = False
            count += 1
            if known:
                yield number, layer0, values[0], values[1], layer1, values[2], values[3], abs(values[4])
    if unparsed:
        number, error, text = unparsed[0]
        problems.append(f"{path}: {len(unparsed)} lines not read, such as line {number} ({error}): {text[:80]}")
    for layer, layer_count in sorted(unknown.items()):
        problems.append(f"{path}: {layer_count} segments on layer {layer}, which has no DCCURRENTDENSITY in the LEF")
    if not count and not unparsed:
        problems.append(f"{path} holds no segments")


# Judging

def judge(net, rows, grid, technology, worst, problems):
    unmapped = []
    off_shape = 0
    layers = technology["layers"]
    for number, layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            dx, dy = x1 - x0, y1 - y0
            first = grid.rects_at(layer0, x0, y0)
            second = grid.rects_at(layer0, x1, y1)
            common = [rect for rect in first if rect in second]
            group = layer0
            if common:
                width = max(across(rect, dx, dy) for rect in common)
            elif first and second:
                width = min(max(across(rect, dx, dy) for rect in first), max(across(rect, dx, dy) for rect in second))
            elif (first or grid.near(layer0, x0, y0)) and (second or grid.near(layer0, x1, y1)):
                width = layers[layer0]["width"]
                group = f"{layer0} {MINIMUM}"
                off_shape += 1
            else:
                unmapped.append((number, layer0, x0, y0, "no shape of the net lies at or near the segment"))
                continue
            allowed = limit_ma(layers[layer0], width) * width
            ratio = current * 1e3 / allowed
            record(worst, net, group, ratio, f"line {number}, ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), "
                   f"width {width:.3f} um, {current * 1e3:.4f} mA of {allowed:.3f}")
        else:
            cut = cut_between(technology, layer0, layer1)
            if cut is None:
                unmapped.append((number, f"{layer0}-{layer1}", x0, y0, "the layers are not joined by one cut layer"))
                continue
            via = grid.nearest_via(cut, x0, y0, x1, y1)
            if via is None:
                unmapped.append((number, cut, x0, y0, f"no via within {VIA_REACH_UM} um"))
                continue
            grid.via_records[via]["current"] += current
            grid.via_records[via]["resistors"] += 1
    if off_shape:
        print(f"current_density: {net}: {off_shape} segments with an end off the net's shapes, inside a cell "
              f"or near a wire, judged at their layer's minimum width")
    if unmapped:
        number, layer, x, y, reason = unmapped[0]
        problems.append(f"{net}: {len(unmapped)} segments not placed on the grid, such as line {number} "
                        f"on {layer} at ({x:.3f}, {y:.3f}): {reason}")

    used = sum(1 for via in grid.via_records if via["resistors"])
    print(f"current_density: {net}: {used} of {len(grid.via_records)} vias carry the analysis's via resistors, "
          f"the farthest {grid.farthest_via:.2f} um from its via")

    # Via resistors of one via share its cuts
    for via in grid.via_records:
        if not via["resistors"]:
            continue
        layer = layers[via["cut"]]
        if layer["limit"] is None:
            problems.append(f"{net}: via {via['name']} is on cut layer {via['cut']}, which has no DCCURRENTDENSITY in the LEF")
            continue
        allowed = limit_ma(layer, via["cut_area"]) * via["cuts"]
        ratio = via["current"] * 1e3 / allowed
        record(worst, net, via["cut"], ratio, f"via {via['name']} at ({via['x']:.3f}, {via['y']:.3f}), "
               f"{via['cuts']} cuts, {via['current'] * 1e3:.4f} mA of {allowed:.3f} over {via['resistors']} resistors")


def record(worst, net, layer, ratio, where):
    entry = worst[layer]
    entry["count"] += 1
    if ratio > 1.0:
        entry["over"] += 1
    if ratio > entry["ratio"]:
        entry.update(ratio=ratio, net=net, where=where)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="*", help="NET.current.csv files (default: every supply net's in --ir)")
    parser.add_argument("--ir", default="build/signoff/rsmp/ir", help="folder of the IR check's NET.current.csv")
    parser.add_argument("--def", dest="def_path", default="build/flow/7_route/7_route.def",
                        help="the routed DEF that the IR check read")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--settings", default=os.path.join(HERE, "..", "flow", "settings.tcl"),
                        help="the flow's settings, for the cell and SRAM LEFs")
    args = parser.parse_args()

    problems = []
    worst = defaultdict(lambda: {"count": 0, "over": 0, "ratio": -1.0, "net": None, "where": None})
    try:
        technology = read_technology(args.tech_lef)
        paths = args.csv or sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
        if not paths:
            problems.append(f"{args.ir} holds no NET.current.csv")
        # Every file is read through once before the layout, so that a file
        # that cannot be read fails at once. The second reading judges it.
        for path in paths:
            for _ in current_rows(path, technology, problems):
                pass
        if not problems:
            layout = read_def(args.def_path, technology)
            macros = read_macro_pins(lef_paths(args.settings))
            judged = {os.path.basename(path).split(".")[0] for path in paths}
            for net, statement in layout["nets"].items():
                use = statement[statement.index("USE") + 1] if "USE" in statement else None
                if not args.csv and use in ("POWER", "GROUND") and net not in judged:
                    problems.append(f"supply net {net} has no {net}.current.csv in {args.ir}")
            for path in paths:
                net = os.path.basename(path).split(".")[0]
                if net not in layout["nets"]:
                    problems.append(f"{net} is not a special net of {args.def_path}")
                    continue
                grid = Grid(net, layout, macros, technology)
                judge(net, current_rows(path, technology, problems), grid, technology, worst, problems)
                del grid
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        problems.append(f"{type(error).__name__}: {error}")

    if worst:
        print(f"current_density: limits from {args.tech_lef}, DCCURRENTDENSITY AVERAGE, wires in mA per um of width "
              f"and vias in mA per cut")
        # LEF has no field for the temperature of these limits
        print("current_density: the LEF gives its limits for no stated temperature, and they are applied as given")
        print(f"current_density: {'layer':<26} {'items':>9} {'over':>5} {'worst %':>8}  net  where")
        order = technology["order"]
        for group in sorted(worst, key=lambda name: (order.index(name.split()[0]), name)):
            entry = worst[group]
            print(f"current_density: {group:<26} {entry['count']:>9} {entry['over']:>5} {100 * entry['ratio']:>8.2f}  "
                  f"{entry['net']}  {entry['where']}")
            print(f"FIGURE current_density_{group.replace(' ', '_')}_pct {100 * entry['ratio']:.2f}")
        over = sum(entry["over"] for entry in worst.values())
        highest = max((entry["ratio"] for entry in worst.values()), default=None)
        if highest is None:
            problems.append("nothing was judged")
        else:
            print(f"FIGURE current_density_worst_pct {100 * highest:.2f}")
            if over:
                problems.append(f"{over} segments or vias exceed the LEF limit")
    for problem in problems:
        print(f"current_density: FAIL {problem}", file=sys.stderr)
    print("CURRENT DENSITY FAIL" if problems else "CURRENT DENSITY PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
