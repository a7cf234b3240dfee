#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

from figures import sha256

# DERATING
# The SG13G2 Process Specification (section "Maximum Current Densities")
# gives the DC limits for under 0.01 % failures in 11 years at 105 C. The
# block is signed off at a 125 C junction, so every limit is scaled by
# Black's equation, MTTF = A J^-n exp(Ea / kT), for the same life. Ea and n
# are assumed values, usual for AlCu lines with tungsten vias.
BOLTZMANN_EV = 8.617333262e-5  # eV/K
ACTIVATION_EV = 0.7
CURRENT_EXPONENT = 2.0
KIT_TEMPERATURE_C = 105.0
KIT_LIFE_YEARS = 11.0
JUNCTION_C = 125.0
KELVIN = 273.15


def derating():
    kit = KIT_TEMPERATURE_C + KELVIN
    junction = JUNCTION_C + KELVIN
    return math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1.0 / junction - 1.0 / kit))


class InputError(Exception):
    pass


# LEF
def lef_tokens(path):
    if not os.path.exists(path):
        raise InputError("missing LEF %s" % path)
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Lef:
    def __init__(self):
        self.layers = []  # routing and cut layers, bottom up
        self.layer_type = {}
        self.default_width = {}
        self.density = {}  # mA/um for metals; mA a cut for cuts, as the process specification gives them
        self.vias = {}
        self.rules = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        position = 0

        def statement():
            nonlocal position
            end = tokens.index(";", position)
            words = tokens[position:end]
            position = end + 1
            return words

        def skip_to_end(name):
            nonlocal position
            while position < len(tokens) - 1:
                if tokens[position].upper() == "END" and tokens[position + 1] == name:
                    position += 2
                    return
                position += 1
            raise InputError("%s: no END %s" % (path, name))

        while position < len(tokens):
            keyword = tokens[position].upper()
            if keyword == "END" and position + 1 < len(tokens) and tokens[position + 1].upper() == "LIBRARY":
                break
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                skip_to_end(tokens[position])
            elif keyword == "LAYER":
                position = self.read_layer(path, tokens, position + 1)
            elif keyword == "VIA":
                position = self.read_via(path, tokens, position + 1)
            elif keyword == "NONDEFAULTRULE":
                position = self.read_rule(path, tokens, position + 1)
            elif keyword == "MACRO":
                position = self.read_macro(path, tokens, position + 1)
            elif keyword in ("SITE", "VIARULE", "SPACING", "ARRAY"):
                name = tokens[position + 1] if keyword in ("SITE", "VIARULE", "ARRAY") else keyword
                position += 1
                skip_to_end(name)
            else:
                statement()

    def read_layer(self, path, tokens, position):
        name = tokens[position]
        position += 1
        words = []
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            if tokens[position] == ";":
                self.layer_statement(path, name, words)
                words = []
            else:
                words.append(tokens[position])
            position += 1
        return position + 2

    def layer_statement(self, path, name, words):
        if not words:
            return
        keyword = words[0].upper()
        if keyword == "TYPE":
            kind = words[1].upper()
            self.layer_type[name] = kind
            if kind in ("ROUTING", "CUT"):
                self.layers.append(name)
        elif keyword == "WIDTH" and len(words) == 2 and name not in self.default_width:
            self.default_width[name] = float(words[1])
        elif keyword == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1].upper() != "AVERAGE":
                raise InputError("%s: layer %s: DCCURRENTDENSITY %s is not a single average" % (path, name, " ".join(words[1:])))
            self.density[name] = float(words[2])

    def read_via(self, path, tokens, position):
        name = tokens[position]
        position += 1
        layer = None
        shapes = defaultdict(list)
        readable = True
        words = []
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            if tokens[position] == ";":
                if words and words[0].upper() == "LAYER":
                    layer = words[1]
                elif words and words[0].upper() == "RECT":
                    shapes[layer].append(tuple(float(word) for word in words[1:] if word.upper() != "MASK")[-4:])
                elif words and words[0].upper() in ("VIARULE", "POLYGON"):
                    readable = False
                words = []
            else:
                words.append(tokens[position])
            position += 1
        self.vias[name] = dict(shapes) if readable else None
        return position + 2

    def read_rule(self, path, tokens, position):
        name = tokens[position]
        position += 1
        widths = {}
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            if tokens[position].upper() == "LAYER" and tokens[position + 2] != ";":
                layer = tokens[position + 1]
                position += 2
                while not (tokens[position].upper() == "END" and tokens[position + 1] == layer):
                    if tokens[position].upper() == "WIDTH":
                        widths[layer] = float(tokens[position + 1])
                    position += 1
                position += 2
            else:
                position += 1
        self.rules[name] = widths
        return position + 2

    def read_macro(self, path, tokens, position):
        name = tokens[position]
        position += 1
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None}
        words = []
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            keyword = tokens[position].upper()
            if not words and keyword == "PIN":
                position = self.read_pin(path, tokens, position + 1, macro)
                continue
            if not words and keyword == "OBS":
                position += 1
                while tokens[position].upper() != "END":
                    position += 1
                position += 1
                continue
            if tokens[position] == ";":
                if words and words[0].upper() == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words and words[0].upper() == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words and words[0].upper() == "CLASS":
                    macro["class"] = words[1].upper()
                words = []
            else:
                words.append(tokens[position])
            position += 1
        if macro["size"] is None:
            raise InputError("%s: macro %s has no SIZE" % (path, name))
        self.macros[name] = macro
        return position + 2

    def read_pin(self, path, tokens, position, macro):
        name = tokens[position]
        position += 1
        pin = {"use": "SIGNAL", "shapes": [], "polygons": 0}
        words = []
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            if not words and tokens[position].upper() == "PORT":
                position += 1
                layer = None
                while tokens[position].upper() != "END":
                    if tokens[position] == ";":
                        if words[0].upper() == "LAYER":
                            layer = words[1]
                        elif words[0].upper() == "RECT":
                            values = [float(word) for word in words[1:] if word.upper() != "MASK"][-4:]
                            pin["shapes"].append((layer, values))
                        elif words[0].upper() == "POLYGON":
                            pin["polygons"] += 1
                        words = []
                    else:
                        words.append(tokens[position])
                    position += 1
                position += 1
                continue
            if tokens[position] == ";":
                if words and words[0].upper() == "USE":
                    pin["use"] = words[1].upper()
                words = []
            else:
                words.append(tokens[position])
            position += 1
        macro["pins"][name] = pin
        return position + 2

    def cut_between(self, lower, upper):
        index = self.layers.index(lower)
        if index + 2 >= len(self.layers) or self.layers[index + 2] != upper:
            return None
        cut = self.layers[index + 1]
        return cut if self.layer_type.get(cut) == "CUT" else None


# PLACEMENT
def transform(orientation, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FE": (-y, -x), "FS": (x, -y), "FW": (y, x),
    }[orientation]


def place_rect(rect, orientation, origin, size=None):
    """Rect in DEF units placed at origin; with a macro size the placed outline's lower left lies there."""
    xlo, ylo, xhi, yhi = rect
    corners = [transform(orientation, x, y) for x, y in ((xlo, ylo), (xhi, yhi))]
    shift_x, shift_y = origin
    if size is not None:
        outline = [transform(orientation, x, y) for x, y in ((0, 0), size)]
        shift_x -= min(x for x, _ in outline)
        shift_y -= min(y for _, y in outline)
    xs = [x + shift_x for x, _ in corners]
    ys = [y + shift_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF
def def_sections(path):
    if not os.path.exists(path):
        raise InputError("missing DEF %s" % path)
    text = open(path).read()
    sections = {}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    return int(units.group(1)), sections


def def_statements(section):
    return [statement.split() for statement in re.split(r";\s*\n", re.sub(r"([()])", r" \1 ", section)) if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


def via_from_rule(name, words):
    fields = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            fields[words[position + 1]] = position + 2
        position += 1

    def numbers(key, count):
        start = fields[key]
        return [int(word) for word in words[start:start + count]]

    if "PATTERN" in fields:
        raise InputError("via %s: + PATTERN is not read" % name)
    bottom, cut, top = words[fields["LAYERS"]:fields["LAYERS"] + 3]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in fields else (1, 1)
    origin_x, origin_y = numbers("ORIGIN", 2) if "ORIGIN" in fields else (0, 0)
    offsets = numbers("OFFSET", 4) if "OFFSET" in fields else (0, 0, 0, 0)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y

    def box(enclosure_x, enclosure_y, offset_x, offset_y):
        return (origin_x + offset_x - width / 2 - enclosure_x, origin_y + offset_y - height / 2 - enclosure_y,
                origin_x + offset_x + width / 2 + enclosure_x, origin_y + offset_y + height / 2 + enclosure_y)

    return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
            "rects": {bottom: [box(bottom_x, bottom_y, offsets[0], offsets[1])],
                      top: [box(top_x, top_y, offsets[2], offsets[3])],
                      cut: [box(0, 0, (offsets[0] + offsets[2]) / 2, (offsets[1] + offsets[3]) / 2)]}}


def via_from_shapes(name, shapes, lef):
    metals = [layer for layer in shapes if lef.layer_type.get(layer) == "ROUTING"]
    cuts = [layer for layer in shapes if lef.layer_type.get(layer) == "CUT"]
    if len(metals) != 2 or len(cuts) != 1:
        raise InputError("via %s: layers %s are not two metals and a cut" % (name, ", ".join(shapes)))
    metals.sort(key=lef.layers.index)
    return {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "cuts": len(shapes[cuts[0]]), "rects": shapes}


def read_vias(section, lef):
    vias = {}
    for words in def_statements(section):
        if words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            vias[name] = via_from_rule(name, words)
            continue
        shapes = defaultdict(list)
        position = 2
        while position < len(words):
            if words[position] == "+" and words[position + 1] == "RECT":
                layer = words[position + 2]
                values = [int(word) for word in words[position + 3:position + 11] if word not in "()"]
                shapes[layer].append(tuple(values[:4]))
                position += 3
            elif words[position] == "+" and words[position + 1] == "POLYGON":
                raise InputError("via %s: + POLYGON is not read" % name)
            else:
                position += 1
        vias[name] = via_from_shapes(name, shapes, lef)
    return vias


def lef_via(name, lef, units):
    shapes = lef.vias.get(name)
    if shapes is None:
        return None
    return via_from_shapes(name, {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                                  for layer, rects in shapes.items()}, lef)


# GEOMETRY INDEX
BUCKET = 20000


def buckets(xlo, ylo, xhi, yhi):
    for bucket_x in range(int(xlo // BUCKET), int(xhi // BUCKET) + 1):
        for bucket_y in range(int(ylo // BUCKET), int(yhi // BUCKET) + 1):
            yield bucket_x, bucket_y


class Index:
    def __init__(self):
        self.items = []
        self.grid = defaultdict(list)

    def add(self, key, box, item):
        number = len(self.items)
        self.items.append(item)
        for bucket in buckets(*box):
            self.grid[(key,) + bucket].append(number)
        return number

    def near(self, key, xlo, ylo, xhi, yhi):
        found = set()
        for bucket in buckets(xlo, ylo, xhi, yhi):
            found.update(self.grid.get((key,) + bucket, ()))
        return [self.items[number] for number in found]


TOLERANCE = 1.0
VIA_REACH = 10000  # DEF units around a via's nodes in which it is sought


def contains(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def touches(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def axis_width(rects, along_x, line, start, end):
    """Narrowest cross-section, in DEF units, of the union of rects along a line, or None if a gap is left."""
    pieces = []
    for rect in rects:
        low, high, cross_low, cross_high = (rect[0], rect[2], rect[1], rect[3]) if along_x else (rect[1], rect[3], rect[0], rect[2])
        if cross_low - TOLERANCE <= line <= cross_high + TOLERANCE and low - TOLERANCE <= end and high + TOLERANCE >= start:
            pieces.append((max(low, start), min(high, end), cross_high - cross_low, rect[4]))
    if not pieces:
        return None
    if end - start <= TOLERANCE:
        return max((piece[2], piece[3]) for piece in pieces)
    marks = sorted({start, end} | {value for piece in pieces for value in piece[:2] if start < value < end})
    narrowest = None
    for low, high in zip(marks, marks[1:]):
        if high - low <= TOLERANCE:
            continue
        widest = max(((piece[2], piece[3]) for piece in pieces
                      if piece[0] <= low + TOLERANCE and piece[1] >= high - TOLERANCE), default=None)
        if widest is None:
            return None
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def slant_width(rects, x0, y0, x1, y1):
    """Cross-section of a slanted segment: one rect holding both ends, else two touching rects."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)

    def across(rect):
        return rect[3] - rect[1] if along_x else rect[2] - rect[0]

    first = [rect for rect in rects if contains(rect, x0, y0)]
    second = [rect for rect in rects if contains(rect, x1, y1)]
    best = None
    for rect in first:
        if contains(rect, x1, y1) and (best is None or across(rect) > best[0]):
            best = (across(rect), rect[4])
    if best is not None:
        return best
    for one in first:
        for other in second:
            if touches(one, other):
                width = min(across(one), across(other))
                if best is None or width > best[0]:
                    best = (width, one[4] if across(one) <= across(other) else other[4])
    return best


# SUPPLY GEOMETRY
class SupplyNet:
    def __init__(self, name, use):
        self.name = name
        self.use = use
        self.all_pins = set()
        self.instance_pins = defaultdict(set)
        self.ports = []
        self.shapes = Index()
        self.vias = Index()
        self.via_list = []
        self.cells = Index()
        self.cell_rects = {}
        self.shape_count = defaultdict(int)


def read_supply(level, lef, vias, units):
    nets = {}
    for words in def_statements(level["SPECIALNETS"]):
        if words[0] != "-":
            continue
        net = SupplyNet(words[1], None)
        nets[net.name] = net
        position = 2
        while position < len(words) and words[position] == "(":
            first, second = words[position + 1], words[position + 2]
            if first == "*":
                net.all_pins.add(second)
            elif first != "PIN":
                net.instance_pins[unescape(first)].add(second)
            position += 4
        layer = width = None
        wire_kind = "strap"
        points = []
        while position < len(words):
            word = words[position]
            if word == "+":
                keyword = words[position + 1]
                if keyword == "USE":
                    net.use = words[position + 2]
                    position += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 2
                    if keyword == "SHIELD":
                        position += 1
                    layer, width = words[position], int(words[position + 1])
                    position += 2
                    points = []
                    wire_kind = "strap"
                elif keyword == "SHAPE":
                    wire_kind = "fill" if words[position + 2] == "DRCFILL" else words[position + 2].lower()
                    position += 3
                elif keyword in ("RECT", "POLYGON", "STYLE", "MASK", "VIA"):
                    raise InputError("special net %s: + %s is not read" % (net.name, keyword))
                else:
                    position += 2
            elif word == "NEW":
                layer, width = words[position + 1], int(words[position + 2])
                position += 3
                points = []
                wire_kind = "strap"
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                if points and width:
                    add_path(net, layer, width, points[-1], (x, y), wire_kind)
                points.append((x, y))
                position = end + 1
            else:
                via = vias.get(word) or lef_via(word, lef, units)
                if via is None or not points:
                    raise InputError("special net %s: %s is no via known to the DEF or LEF" % (net.name, word))
                position += 1
                repeat = (1, 1, 0, 0)
                if position < len(words) and words[position] == "DO":
                    repeat = (int(words[position + 1]), int(words[position + 3]), int(words[position + 5]), int(words[position + 6]))
                    position += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        add_via(net, via, word, points[-1][0] + column * repeat[2], points[-1][1] + row * repeat[3])
    return nets


def add_path(net, layer, width, start, end, kind):
    half = width / 2
    if start[1] == end[1]:
        rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    elif start[0] == end[0]:
        rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    else:
        raise InputError("special net %s: slanted wire %s to %s on %s" % (net.name, start, end, layer))
    net.shapes.add(layer, rect, rect + (kind,))
    net.shape_count[kind] += 1


def add_via(net, via, name, x, y):
    placed = {}
    for layer, rects in via["rects"].items():
        placed[layer] = [(rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y) for rect in rects]
    for layer in (via["bottom"], via["top"]):
        for rect in placed[layer]:
            net.shapes.add(layer, rect, rect + ("via",))
    box = bounding(placed[via["bottom"]] + placed[via["top"]])
    item = {"cut": via["cut"], "bottom": placed[via["bottom"]], "top": placed[via["top"]], "cuts": via["cuts"],
            "name": name, "x": x, "y": y, "current": 0.0, "connections": 0, "number": len(net.via_list)}
    net.via_list.append(item)
    net.vias.add(via["cut"], box, item)
    net.shape_count["via"] += 1


def bounding(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def read_ports(level, nets):
    for words in def_statements(level["PINS"]):
        if words[0] != "-" or "NET" not in words:
            continue
        net = nets.get(words[words.index("NET") + 1])
        if net is None:
            continue
        groups = []
        position = 2
        while position < len(words):
            if words[position] == "+" and words[position + 1] == "PORT":
                groups.append({"rects": [], "origin": None})
                position += 2
            elif words[position] == "+" and words[position + 1] == "LAYER":
                if not groups:
                    groups.append({"rects": [], "origin": None})
                start = position + 2
                if words[start + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    raise InputError("pin %s: + LAYER %s %s is not read" % (words[1], words[start], words[start + 1]))
                values = [int(word) for word in words[start + 1:start + 9] if word not in "()"]
                groups[-1]["rects"].append((words[start], tuple(values[:4])))
                position = start + 9
            elif words[position] == "+" and words[position + 1] in ("POLYGON", "VIA"):
                raise InputError("pin %s: + %s is not read" % (words[1], words[position + 1]))
            elif words[position] == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER"):
                if not groups:
                    groups.append({"rects": [], "origin": None})
                groups[-1]["origin"] = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
                position += 7
            else:
                position += 1
        for group in groups:
            if group["origin"] is None:
                raise InputError("pin %s of net %s is not placed" % (words[1], net.name))
            x, y, orientation = group["origin"]
            for layer, rect in group["rects"]:
                placed = place_rect(rect, orientation, (x, y))
                net.shapes.add(layer, placed, placed + ("port",))
                net.ports.append((layer, placed))
                net.shape_count["port"] += 1


def read_components(level, lef, units):
    components = []
    for words in def_statements(level["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master_name = unescape(words[1]), words[2]
        master = lef.macros.get(master_name)
        if master is None:
            raise InputError("component %s: master %s is in no LEF" % (name, master_name))
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        placement = None
        if status is not None:
            position = words.index(status)
            placement = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
            if placement[2] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise InputError("component %s: orientation %s" % (name, placement[2]))
        components.append((name, master_name, master, placement))
    return components


def add_components(components, nets, units):
    for name, master_name, master, placement in components:
        for net in nets.values():
            pins = [pin for pin in master["pins"] if pin in net.all_pins or pin in net.instance_pins.get(name, ())]
            if not pins:
                continue
            if placement is None:
                raise InputError("component %s on %s is not placed" % (name, net.name))
            for pin in pins:
                if master["pins"][pin]["polygons"]:
                    raise InputError("component %s: pin %s has polygons, which are not read" % (name, pin))
            x, y, orientation = placement
            size = (round(master["size"][0] * units), round(master["size"][1] * units))
            entry = (name, master_name, master, pins, (x, y), orientation, size)
            if master["class"] == "BLOCK":
                for rect, layer in pin_rects(entry, units):
                    net.shapes.add(layer, rect, rect + ("macro pin",))
                    net.shape_count["macro pin"] += 1
            else:
                outline = place_rect((0, 0) + size, orientation, (x, y), size)
                net.cells.add("cell", outline, entry)
                net.shape_count["cell"] += 1


def pin_rects(entry, units):
    name, master_name, master, pins, origin, orientation, size = entry
    shift_x, shift_y = master["origin"]
    rects = []
    for pin in pins:
        for layer, values in master["pins"][pin]["shapes"]:
            rect = (round((values[0] + shift_x) * units), round((values[1] + shift_y) * units),
                    round((values[2] + shift_x) * units), round((values[3] + shift_y) * units))
            rects.append((place_rect(rect, orientation, origin, size), layer))
    return rects


def cell_shapes(net, layer, box, units):
    found = []
    for entry in net.cells.near("cell", *box):
        key = entry[0]
        if key not in net.cell_rects:
            by_layer = defaultdict(list)
            for rect, shape_layer in pin_rects(entry, units):
                by_layer[shape_layer].append(rect + ("cell pin",))
            net.cell_rects[key] = by_layer
        found.extend(net.cell_rects[key].get(layer, ()))
    return found


# CURRENTS
def read_currents(path, lef):
    if not os.path.exists(path):
        raise InputError("missing current file %s" % path)
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    rows = []
    with open(path) as handle:
        first = handle.readline().strip()
        if first != header:
            raise InputError("%s: header %r, expected %r" % (path, first, header))
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.strip().split(",")
            try:
                if len(fields) != 7 or fields[0] not in lef.layer_type or fields[3] not in lef.layer_type:
                    raise ValueError
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values) or values[4] < 0:
                    raise ValueError
            except ValueError:
                raise InputError("%s line %d cannot be read: %s" % (path, number, line.strip()))
            rows.append((fields[0], values[0], values[1], fields[3], values[2], values[3], values[4], number))
    return rows


class Result:
    """Worst item of one net and layer."""

    def __init__(self):
        self.count = 0
        self.worst = None

    def add(self, ratio, record):
        self.count += 1
        if self.worst is None or ratio > self.worst[0]:
            self.worst = (ratio, record)


def check_supply(net, rows, lef, limits, scale, units):
    for layer in {row[0] for row in rows} | {row[3] for row in rows}:
        if layer not in limits:
            raise InputError("%s carries current on %s, for which the LEF gives no DCCURRENTDENSITY" % (net.name, layer))
    wires = defaultdict(Result)
    vias = defaultdict(Result)
    kinds = defaultdict(int)
    unmatched = []
    for layer0, x0, y0, layer1, x1, y1, current, number in rows:
        x0, y0, x1, y1 = x0 * units, y0 * units, x1 * units, y1 * units
        if layer0 == layer1:
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            rects = net.shapes.near(layer0, *box)
            found = segment_width(rects, x0, y0, x1, y1)
            if found is None:
                found = segment_width(rects + cell_shapes(net, layer0, box, units), x0, y0, x1, y1)
            if found is None or found[0] <= 0:
                unmatched.append((number, layer0, x0, y0, x1, y1))
                continue
            width, kind = found
            if kind == "cell pin":
                width, kind = across_rail(rects, x0, y0, x1, y1, width, kind)
            kinds[kind] += 1
            density = current * scale * 1e3 / (width / units)
            wires[layer0].add(density / limits[layer0],
                              (current * scale * 1e3, width / units, density, limits[layer0], layer0, x0, y0, x1, y1, kind))
            continue
        if lef.layers.index(layer0) > lef.layers.index(layer1):
            layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
        cut = lef.cut_between(layer0, layer1)
        if cut is None:
            unmatched.append((number, "%s-%s, which no cut joins," % (layer0, layer1), x0, y0, x1, y1))
            continue
        near = net.vias.near(cut, min(x0, x1) - VIA_REACH, min(y0, y1) - VIA_REACH, max(x0, x1) + VIA_REACH,
                             max(y0, y1) + VIA_REACH)
        candidates = [via for via in near if any(contains(rect, x0, y0) for rect in via["bottom"])
                      and any(contains(rect, x1, y1) for rect in via["top"])]
        kind = "via"
        if not candidates:
            # The solver also joins a via to a node off its enclosure, on a shape that touches it (a rail, a
            # cell's pin or a macro's pin).
            candidates = [via for via in near if attached(net, layer0, x0, y0, via["bottom"], units)
                          and attached(net, layer1, x1, y1, via["top"], units)]
            kind = "via to a node off it"
        if not candidates:
            unmatched.append((number, "%s-%s" % (layer0, layer1), x0, y0, x1, y1))
            continue
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        via = min(candidates, key=lambda item: (math.hypot(item["x"] - middle_x, item["y"] - middle_y), item["cuts"]))
        via["current"] += current
        via["connections"] += 1
        kinds[kind] += 1

    for via in net.via_list:
        if via["connections"]:
            per_cut = via["current"] * scale * 1e3 / via["cuts"]
            vias[via["cut"]].add(per_cut / limits[via["cut"]],
                                 (via["current"] * scale * 1e3, via["cuts"], per_cut, limits[via["cut"]], via["cut"],
                                  via["x"], via["y"], via["name"], via["connections"]))
    return wires, vias, kinds, unmatched


def attached(net, layer, x, y, rects, units):
    if any(contains(rect, x, y) for rect in rects):
        return True
    box = (x, y, x, y)
    shapes = [shape for shape in net.shapes.near(layer, *box) + cell_shapes(net, layer, box, units) if contains(shape, x, y)]
    return any(touches(shape, rect) for shape in shapes for rect in rects)


def across_rail(rects, x0, y0, x1, y1, width, kind):
    """The solver takes a rail's current through the nodes of the cells' pins that overlap it, on segments from
    the rail to a pin and from a pin across the rail to the pin of the cell on its other side. The metal there
    is the rail merged with the pins, and the current runs along it, so such a segment is judged on the rail's
    width. A segment inside a pin, off the rail, keeps the pin's width."""
    for rect in rects:
        if rect[4] != "followpin" or not rect[0] <= min(x0, x1) <= max(x0, x1) <= rect[2]:
            continue
        centre = (rect[1] + rect[3]) / 2
        on_rail = any(rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE for y in (y0, y1))
        if on_rail or (y0 - centre) * (y1 - centre) < 0:
            rail = rect[3] - rect[1]
            if rail > width:
                return rail, "cell pin on a rail"
    return width, kind


def segment_width(rects, x0, y0, x1, y1):
    if abs(y1 - y0) <= TOLERANCE / 2:
        return axis_width(rects, True, (y0 + y1) / 2, min(x0, x1), max(x0, x1))
    if abs(x1 - x0) <= TOLERANCE / 2:
        return axis_width(rects, False, (x0 + x1) / 2, min(y0, y1), max(y0, y1))
    return slant_width(rects, x0, y0, x1, y1)


def crossing_currents(rows, regions, units):
    """Current in A of the segments with one end in each region, and their count."""
    index = Index()
    for number, (layer, box) in enumerate(regions):
        index.add(layer, box, (number, box))
    results = [[0.0, 0] for _ in regions]
    for layer0, x0, y0, layer1, x1, y1, value, _ in rows:
        x0, y0, x1, y1 = x0 * units, y0 * units, x1 * units, y1 * units
        inside0 = {number for number, box in index.near(layer0, x0, y0, x0, y0) if contains(box, x0, y0)}
        inside1 = {number for number, box in index.near(layer1, x1, y1, x1, y1) if contains(box, x1, y1)}
        for number in inside0 ^ inside1:
            results[number][0] += value
            results[number][1] += 1
    return results


def feed_regions(net, points, units):
    """A square as wide as the wire under each feed point, as sign-off feeds the net there."""
    regions = []
    faults = []
    for layer, x, y in points:
        x, y = x * units, y * units
        under = [rect for rect in net.shapes.near(layer, x, y, x, y) if contains(rect, x, y)]
        if not under:
            faults.append("no %s shape of %s under the feed point (%.2f, %.2f)" % (layer, net.name, x / units, y / units))
            continue
        width = max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in under)
        regions.append((layer, (x - width / 2, y - width / 2, x + width / 2, y + width / 2), width, x, y))
    return regions, faults


def check_taps(rows, regions, limits, scale, units):
    """Whole current of each feed point over the width of the wire under it."""
    results = []
    crossings = crossing_currents(rows, [region[:2] for region in regions], units)
    for (layer, box, width, x, y), (current, segments) in zip(regions, crossings):
        if not segments:
            results.append((None, "no segment leaves the feed point (%.2f, %.2f)" % (x / units, y / units)))
            continue
        density = current * scale * 1e3 / (width / units)
        results.append((density / limits[layer], (current * scale * 1e3, width / units, density, limits[layer], layer,
                                                    x / units, y / units, segments)))
    return results


def run_power(report_path):
    if not os.path.exists(report_path):
        return None
    figure = json.load(open(report_path)).get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {})
    return figure.get("value")


# LIBERTY
def read_liberty(paths):
    pins = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError("missing Liberty %s" % path)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            raise InputError("%s: no capacitive_load_unit" % path)
        scale = float(unit.group(1)) * {"ff": 1e-3, "pf": 1.0}[unit.group(2).lower()]
        stack = []
        for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;', text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
            elif match.group(0) == "}":
                if not stack:
                    raise InputError("%s: unbalanced braces" % path)
                stack.pop()
            elif stack and stack[-1][0] == "pin" and match.group(3) in ("capacitance", "direction"):
                cell = next((name for group, name in reversed(stack) if group == "cell"), None)
                entry = pins.setdefault((cell, stack[-1][1]), {})
                entry[match.group(3)] = float(match.group(4)) * scale if match.group(3) == "capacitance" else match.group(4)
    return pins


# SPEF
def read_spef(path, names):
    if not os.path.exists(path):
        raise InputError("missing parasitics %s" % path)
    text = open(path).read()
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    if not unit:
        raise InputError("%s: no *C_UNIT" % path)
    scale = float(unit.group(1)) * {"FF": 1e-3, "PF": 1.0}[unit.group(2).upper()]
    mapped = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\s*\n", text, re.M | re.S)
    if section:
        for line in section.group(1).split("\n"):
            key, _, value = line.partition(" ")
            mapped[key] = unescape(value.strip())
    wanted = set(names)
    found = {}
    for key, total in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        name = mapped.get(key, unescape(key))
        if name in wanted:
            found[name] = float(total) * scale
    return found


# SIGNAL NETS
RESET_NET = re.compile(r"reset_tree\d+_(root|level\d+_\d+)_net\d*$")
LOSS_NET = re.compile(r"loss_set_line_\d+_net_\d*$")
LOSS_FIRST_BUFFER = re.compile(r"loss_set_line_1_\d*$")


def net_group(name, header, connections):
    if RESET_NET.match(name):
        return "reset"
    if LOSS_NET.match(name) or any(LOSS_FIRST_BUFFER.match(inst) and pin == "A" for inst, pin in connections):
        return "loss"
    if re.search(r"\+\s+USE\s+CLOCK\b", header):
        return "clock"
    return None


def read_signal_nets(level, lef, vias, rules, units):
    nets = {}
    for statement in re.split(r";\s*\n", level["NETS"]):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        header = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", statement, 1)[0]
        words = re.sub(r"([()])", r" \1 ", header).split()
        name = unescape(words[1])
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            connections.append((unescape(words[position + 1]), words[position + 2]))
            position += 4
        group = net_group(name, header, connections)
        if group is None:
            continue
        rule = None
        if "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            rule = rules.get(rule_name)
            if rule is None:
                raise InputError("net %s: nondefault rule %s is in neither the DEF nor the LEF" % (name, rule_name))
        net = {"group": group, "connections": connections, "widths": {}, "cuts": set(), "patches": 0, "wires": 0}
        read_routing(name, statement[len(header):], net, rule, rules, lef, vias, units)
        nets[name] = net
    return nets


def read_routing(name, text, net, rule, rules, lef, vias, units):
    words = re.sub(r"([()])", r" \1 ", text).split()
    position = 0

    def wire(layer, width):
        if width is None:
            raise InputError("net %s: no width for %s" % (name, layer))
        if layer not in net["widths"] or width < net["widths"][layer]:
            net["widths"][layer] = width
        net["wires"] += 1

    while position < len(words):
        word = words[position]
        if word == "+":
            keyword = words[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position += 2
            elif keyword in ("SHAPE", "SOURCE", "WEIGHT", "PROPERTY", "USE", "ORIGINAL", "PATTERN", "ESTCAP"):
                position += 3
                continue
            else:
                raise InputError("net %s: + %s is not read" % (name, keyword))
        elif word == "NEW":
            position += 1
        else:
            raise InputError("net %s: routing word %s is not read" % (name, word))
        layer = words[position]
        if layer not in lef.layer_type:
            raise InputError("net %s: layer %s is not in the LEF" % (name, layer))
        position += 1
        width = (rule or {}).get(layer) or lef.default_width.get(layer)
        if position < len(words) and words[position] == "TAPER":
            width = lef.default_width.get(layer)
            position += 1
        elif position < len(words) and words[position] == "TAPERRULE":
            taper = rules.get(words[position + 1])
            if taper is None or layer not in taper:
                raise InputError("net %s: taper rule %s" % (name, words[position + 1]))
            width = taper[layer]
            position += 2
        if position < len(words) and words[position] in ("STYLE", "MASK"):
            raise InputError("net %s: %s is not read" % (name, words[position]))
        points = []
        while position < len(words) and words[position] not in ("NEW", "+"):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                points.append(words[position + 1:end])
                if len(points) > 1:
                    wire(layer, width)
                position = end + 1
            elif word == "RECT":
                net["patches"] += 1
                position = words.index(")", position) + 1
            elif word == "VIRTUAL":
                position = words.index(")", position) + 1
                points = []
            elif word == "MASK":
                position += 2
            else:
                via = vias.get(word) or lef_via(word, lef, units)
                if via is None:
                    raise InputError("net %s: %s is no via known to the DEF or LEF" % (name, word))
                net["cuts"].add(via["cut"])
                position += 1


def read_rules(level, units):
    rules = {}
    for words in def_statements(level["NONDEFAULTRULES"]):
        if words[0] != "-":
            continue
        widths = {}
        for position, word in enumerate(words):
            if word == "LAYER" and words[position + 2] == "WIDTH":
                widths[words[position + 1]] = int(words[position + 3]) / units
        rules[words[1]] = widths
    return rules


def check_signals(nets, components, liberty, capacitance, limits, voltage, frequency):
    masters = {name: master_name for name, master_name, _, _ in components}
    results = []
    faults = []
    unloaded = []
    for name, net in sorted(nets.items()):
        if len(net["connections"]) <= 1 and not net["widths"] and not net["cuts"]:
            unloaded.append(name)
            continue
        if name not in capacitance:
            faults.append("net %s has no parasitics" % name)
            continue
        pin_capacitance = 0.0
        unknown = []
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            entry = liberty.get((masters.get(inst), pin))
            if entry is None or "direction" not in entry:
                unknown.append("%s/%s (%s)" % (inst, pin, masters.get(inst)))
                continue
            if entry["direction"] != "output":
                if "capacitance" not in entry:
                    unknown.append("%s/%s has no capacitance" % (inst, pin))
                    continue
                pin_capacitance += entry["capacitance"]
        if unknown:
            faults.append("net %s: pins not in the Liberty: %s" % (name, ", ".join(unknown[:3])))
            continue
        if not net["widths"] and not net["cuts"]:
            faults.append("net %s has no routed wire or via" % name)
            continue
        without = [layer for layer in list(net["widths"]) + list(net["cuts"]) if layer not in limits]
        if without:
            faults.append("net %s uses %s, for which the LEF gives no DCCURRENTDENSITY" % (name, ", ".join(without)))
            continue
        total = capacitance[name] + pin_capacitance
        current = total * 1e-12 * voltage * frequency * 1e3
        allowed = [(limits[layer] * width, "%s %.3f um" % (layer, width)) for layer, width in net["widths"].items()]
        allowed += [(limits[cut], "%s 1 cut" % cut) for cut in net["cuts"]]
        limit, element = min(allowed)
        results.append((current / limit, name, net["group"], capacitance[name], pin_capacitance, current, element, limit,
                        net["patches"]))
    return results, faults, unloaded


# LAYOUT OF THE RUN
def layout_of_run(report_path, def_path):
    if not os.path.exists(report_path):
        return "missing sign-off report %s" % report_path
    inputs = json.load(open(report_path)).get("inputs", {})
    full = os.path.abspath(def_path)
    recorded = [digest for path, digest in inputs.items() if full.endswith("/" + path.lstrip("./"))]
    if not recorded:
        return "%s names no input at %s" % (report_path, def_path)
    if sha256(def_path) not in recorded:
        return "%s was made from another %s than the present one" % (report_path, def_path)
    return None


# REPORT
class Report:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.verdicts = []

    def text(self, line=""):
        self.lines.append(line)

    def check(self, passed, subject, text):
        self.verdicts.append("%s %s %s: %s" % ("PASS" if passed else "FAIL", self.level, subject, text))
        return passed


def supply_tables(report, name, wires, vias, taps, order, units):
    for layer in sorted(wires, key=order.index):
        result = wires[layer]
        ratio, (current, width, density, limit, _, x0, y0, x1, y1, kind) = result.worst
        report.text("%-8s %-10s %7d  %9.4g mA  %8.3f um    %8.4f mA/um %7.3f  %6.3f  %s (%.3f, %.3f)-(%.3f, %.3f)"
                    % (name, layer, result.count, current, width, density, limit, ratio, kind,
                       x0 / units, y0 / units, x1 / units, y1 / units))
    for cut in sorted(vias, key=order.index):
        result = vias[cut]
        ratio, (current, cuts, per_cut, limit, _, x, y, via_name, connections) = result.worst
        report.text("%-8s %-10s %7d  %9.4g mA  %5d cuts     %8.4f mA/cut %6.3f  %6.3f  %s at (%.3f, %.3f)"
                    % (name, cut, result.count, current, cuts, per_cut, limit, ratio, via_name,
                       x / units, y / units))
    for ratio, record in taps:
        if ratio is None:
            continue
        current, width, density, limit, layer, x, y, segments = record
        report.text("%-8s %-10s %7s  %9.4g mA  %8.3f um    %8.4f mA/um %7.3f  %6.3f  feed point (%.2f, %.2f), %d segments"
                    % (name, "tap", "", current, width, density, limit, ratio, x, y, segments))


def main():
    parser = argparse.ArgumentParser(description="Holds the supply grids, clock nets and planned reset and loss-flag lines "
                                                 "of one level to the kit's DC current densities.")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--run", required=True, help="sign-off run whose ir/ and parasitics/ are read")
    parser.add_argument("--nets", nargs="+", required=True, help="supply nets of the level")
    parser.add_argument("--groups", nargs="+", required=True, choices=("clock", "reset", "loss"),
                        help="signal net groups that the level must have")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and abstract LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty for the pin capacitance of signal nets")
    parser.add_argument("--config", help="sign-off configuration whose power.sources are the taps")
    parser.add_argument("--scale", type=float, required=True, help="factor on the run's supply currents")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns for the charging current")
    parser.add_argument("--voltage", type=float, required=True, help="supply in V for the charging current")
    parser.add_argument("--corner", default="slow_1p08V_125C", help="parasitics corner of the run")
    parser.add_argument("--report", help="file to write the report to")
    arguments = parser.parse_args()

    started = time.time()
    report = Report(arguments.level)
    factor = derating()
    report.text("ELECTROMIGRATION %s" % arguments.level)
    report.text("layout %s, sign-off run %s" % (arguments.def_file, arguments.run))
    report.text("derating to %.0f C: Ea %.2f eV, n %.1f, %.0f years at %.0f C kept, exp(Ea / (n k) (1/Tj - 1/Tkit)) = %.4f"
                % (JUNCTION_C, ACTIVATION_EV, CURRENT_EXPONENT, KIT_LIFE_YEARS, KIT_TEMPERATURE_C, factor))
    report.text("supply currents x %.3g; charging current C x %.3g V / %.3g ns, C from %s parasitics and Liberty pins"
                % (arguments.scale, arguments.voltage, arguments.period, arguments.corner))
    try:
        run(arguments, report, factor)
    except InputError as error:
        report.check(False, "input", str(error))
    report.text()
    report.lines.extend(report.verdicts)
    failures = sum(1 for line in report.verdicts if line.startswith("FAIL"))
    report.lines.append("%s %s electromigration: %s of %d checks failed, %.1f s"
                        % ("FAIL" if failures or not report.verdicts else "PASS", arguments.level, failures, len(report.verdicts),
                           time.time() - started))
    output = "\n".join(report.lines) + "\n"
    sys.stdout.write(output)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(output)
    return 1 if failures or not report.verdicts else 0


def check_signal_groups(arguments, report, lef, level, vias, components, limits, units):
    rules = dict(lef.rules)
    rules.update(read_rules(level, units))
    signals = read_signal_nets(level, lef, vias, rules, units)
    for group in ("clock", "reset", "loss"):
        count = sum(1 for net in signals.values() if net["group"] == group)
        if group in arguments.groups:
            report.check(count > 0, "%s nets found" % group, "%d" % count if count else "none in %s" % arguments.def_file)
        elif count:
            report.check(False, "%s nets found" % group, "%d where none were expected" % count)
    capacitance = read_spef(os.path.join(arguments.run, "parasitics", "%s.spef" % arguments.corner), signals)
    liberty = read_liberty(arguments.liberty)
    results, faults, unloaded = check_signals(signals, components, liberty, capacitance, limits, arguments.voltage,
                                              1e9 / arguments.period)
    report.text()
    report.text("SIGNAL NETS, charging current on the narrowest wire and one cut")
    report.text("%-6s %6s %-52s %9s %9s %9s  %-22s %8s %6s" % ("group", "nets", "worst net", "wire pF", "pins pF",
                                                               "I mA", "narrowest", "limit mA", "ratio"))
    for group in arguments.groups:
        chosen = sorted((item for item in results if item[2] == group), reverse=True)
        if not chosen:
            continue
        for rank, item in enumerate(chosen[:5]):
            ratio, name, _, wire, pins, current, element, limit, patches = item
            report.text("%-6s %6s %-52s %9.4f %9.4f %9.4f  %-22s %8.4f %6.3f"
                        % (group if rank == 0 else "", len(chosen) if rank == 0 else "", name, wire, pins, current,
                           element, limit, ratio))
        patches = sum(item[8] for item in chosen)
        report.text("%-6s %d wire patches (RECT) are not taken as the narrowest wire" % ("", patches))
        worst = chosen[0]
        over = [item for item in chosen if item[0] > 1.0]
        for item in over:
            report.check(False, "%s net %s" % (group, item[1]),
                         "%.4f mA on %s against %.4f mA, ratio %.3f" % (item[5], item[6], item[7], item[0]))
        report.check(not over, "%s nets" % group, "%d nets, worst %s %.4f mA on %s against %.4f mA, ratio %.3f"
                     % (len(chosen), worst[1], worst[5], worst[6], worst[7], worst[0]))
    if unloaded:
        report.text("%d nets with one pin and no wire carry no charge: %s" % (len(unloaded), ", ".join(unloaded)))
    for fault in faults:
        report.check(False, "signal nets", fault)
    return len(results)


def run(arguments, report, factor):
    lef = Lef()
    lef.read(arguments.tech_lef)
    for path in arguments.lef:
        lef.read(path)
    limits = {layer: lef.density[layer] * factor for layer in lef.layers if layer in lef.density}
    report.text("limits at %.0f C: %s" % (JUNCTION_C, ", ".join(
        "%s %.3g %s" % (layer, limits[layer], "mA/um" if lef.layer_type[layer] == "ROUTING" else "mA/cut")
        for layer in lef.layers if layer in limits)))

    units, level = def_sections(arguments.def_file)
    vias = read_vias(level["VIAS"], lef)
    supply = read_supply(level, lef, vias, units)
    read_ports(level, supply)
    components = read_components(level, lef, units)
    add_components(components, supply, units)

    # SUPPLY NETS
    layout_nets = sorted(name for name, net in supply.items() if net.use in ("POWER", "GROUND"))
    report.check(layout_nets == sorted(arguments.nets), "supply nets",
                 "the layout has %s, the level %s" % (" ".join(layout_nets), " ".join(sorted(arguments.nets))))
    feeds = {}
    if arguments.config:
        if not os.path.exists(arguments.config):
            raise InputError("missing sign-off configuration %s" % arguments.config)
        sources = tomllib.load(open(arguments.config, "rb")).get("power", {}).get("sources", {})
        feeds = {name: [(layer, float(x), float(y)) for layer, x, y in points] for name, points in sources.items()}
        if not feeds:
            raise InputError("%s gives no power.sources" % arguments.config)
    report.text()
    report.text("SUPPLY NETS")
    report.text("%-8s %-10s %7s  %12s  %11s    %14s %7s  %6s  %s" % ("net", "layer", "items", "worst", "width/cuts",
                                                                   "density", "limit", "ratio", "where"))
    segment_count = 0
    fed = {}
    for name in arguments.nets:
        net = supply.get(name)
        if net is None:
            report.check(False, name, "no special net %s in %s" % (name, arguments.def_file))
            continue
        path = os.path.join(arguments.run, "ir", "%s.current.csv" % name)
        try:
            rows = read_currents(path, lef)
        except InputError as error:
            report.check(False, name, str(error))
            continue
        if not rows:
            report.check(False, name, "%s holds no segment" % path)
            continue
        wires, via_results, kinds, unmatched = check_supply(net, rows, lef, limits, arguments.scale, units)
        taps = []
        if name in feeds:
            regions, faults = feed_regions(net, feeds[name], units)
            for fault in faults:
                report.check(False, "%s tap" % name, fault)
            taps = check_taps(rows, regions, limits, arguments.scale, units)
            fed[name] = sum(record[0] for ratio, record in taps if ratio is not None) / arguments.scale / 1e3
            feed_text = "%d feed points of %s" % (len(regions), arguments.config)
        else:
            fed[name] = sum(current for current, _ in crossing_currents(rows, net.ports, units))
            feed_text = "its %d pin shapes" % len(net.ports)
        supply_tables(report, name, wires, via_results, taps, lef.layers, units)
        report.text("%-8s fed with %.4g mA at %s" % (name, fed[name] * arguments.scale * 1e3, feed_text))
        report.text("%-8s matched: %s; shapes: %s" % (
            name, ", ".join("%d on %s" % (count, kind) for kind, count in sorted(kinds.items())),
            ", ".join("%d %s" % (count, kind) for kind, count in sorted(net.shape_count.items()))))
        segment_count += len(rows)
        for layer, result in sorted(wires.items(), key=lambda item: lef.layers.index(item[0])):
            ratio, record = result.worst
            report.check(ratio <= 1.0, "%s %s wires" % (name, layer),
                         "worst %.4f mA/um against %.4f mA/um, ratio %.3f, %d segments"
                         % (record[2], record[3], ratio, result.count))
        for cut, result in sorted(via_results.items(), key=lambda item: lef.layers.index(item[0])):
            ratio, record = result.worst
            report.check(ratio <= 1.0, "%s %s vias" % (name, cut),
                         "worst %.4f mA a cut (%d cuts) against %.4f mA, ratio %.3f, %d vias"
                         % (record[2], record[1], record[3], ratio, result.count))
        for ratio, record in taps:
            if ratio is None:
                report.check(False, "%s tap" % name, record)
            else:
                report.check(ratio <= 1.0, "%s tap (%.2f, %.2f)" % (name, record[5], record[6]),
                             "%.4g mA over %.3f um, %.4f mA/um against %.4f mA/um, ratio %.3f"
                             % (record[0], record[1], record[2], record[3], ratio))
        if unmatched:
            number, layer, x0, y0, x1, y1 = unmatched[0]
            report.check(False, "%s geometry" % name,
                         "%d of %d segments lie on no shape or via of the layout, first line %d %s (%.4f, %.4f)-(%.4f, %.4f)"
                         % (len(unmatched), len(rows), number, layer, x0 / units, y0 / units, x1 / units, y1 / units))
        else:
            report.check(True, "%s geometry" % name, "each of %d segments lies on a shape or via of the layout" % len(rows))

    # CURRENT OF THE RUN'S POWER
    # Each rail's feeds together must carry the run's power at the supply, which shows that the currents are
    # read whole and scaled once.
    power = run_power(os.path.join(arguments.run, "report.json"))
    if power is None:
        report.check(False, "supply total", "no power_mw in %s" % os.path.join(arguments.run, "report.json"))
    else:
        expected = power * 1e-3 / arguments.voltage
        for use in ("POWER", "GROUND"):
            names = [name for name in arguments.nets if name in fed and supply[name].use == use]
            total = sum(fed[name] for name in names)
            report.check(abs(total - expected) <= 0.01 * expected, "supply total %s" % use.lower(),
                         "%s fed with %.4g mA before scaling, the run's %.4g mW at %.3g V is %.4g mA"
                         % (" and ".join(names) or "no net", total * 1e3, power, arguments.voltage, expected * 1e3))

    # SIGNAL NETS
    signal_count = 0
    try:
        signal_count = check_signal_groups(arguments, report, lef, level, vias, components, limits, units)
    except InputError as error:
        report.check(False, "signal nets", str(error))

    # LAYOUT OF THE RUN
    stale = layout_of_run(os.path.join(arguments.run, "report.json"), arguments.def_file)
    report.check(stale is None, "layout", stale or "%s is the layout that the run read" % arguments.def_file)
    report.text()
    report.text("%d supply segments and %d signal nets checked" % (segment_count, signal_count))


if __name__ == "__main__":
    sys.exit(main())
