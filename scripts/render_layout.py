import argparse
import re
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from figures import read_lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["top", "bank"])
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bank-def", help="the bank's final DEF, for its SRAMs inside the top's banks")
parser.add_argument("--fences", help="a DEF whose REGIONS are drawn as fences")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--png", required=True)
args = parser.parse_args()

# UNITS
# A cell belongs to the first unit whose pattern matches its name. Cells that
# synthesis and repair named after no unit take the unit of their neighbours.
TOP_UNITS = [
    ("spare cells", r"^spare_", "#00b8d9"),
    ("core ports", r"g_core\[\d+\]\.u_core_port\.", "#4e79a7"),
    ("arbiters", r"g_crossbar\[\d+\]\.u_arbiter\.", "#f28e2b"),
    ("result FIFOs", r"g_crossbar\[\d+\]\.u_result_fifo\.", "#e15759"),
    ("snoop unit", r"u_snoop_unit\.", "#59a14f"),
    ("walker", r"u_walker\.", "#b07aa1"),
    ("configuration", r"u_config\.", "#edc948"),
    ("power sequencer, reset", r"u_(power_seq|reset_sync)\.", "#9c755f"),
    ("data-array ports", r"g_south\[\d+\]\.u_dcmd_port\.", "#76b7b2"),
    ("bank guards", r"g_south\[\d+\]\.u_guard\.", "#000000"),
    ("isolation clamps", r"g_scan_out\[\d+\]\.", "#ff5fb0"),
    ("clock tree", r"clkbuf_|g_domain_clock\[|u_clock_mux\.|bank\d+_clock_buffer", "#606060"),
]
BANK_UNITS = [
    ("spare cells", r"^spare_", "#00b8d9"),
    ("lane 0", r"g_lane\[0\]\.", "#4e79a7"),
    ("lane 1", r"g_lane\[1\]\.", "#59a14f"),
    ("lane 2", r"g_lane\[2\]\.", "#f28e2b"),
    ("output voter", r"_\d+_$|remap\d+$", "#d62728"),
    ("clock tree", r"clkbuf_", "#606060"),
]
OTHER = ("other", None, "#b8b8b8")
FIXED_UNITS = ("isolation clamps", "clock tree", "spare cells")
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
SPACER_COLOURS = {"decap": "#f2d98c", "fill": "#e4e4e4"}
SUPPLY_COLOURS = {
    "VDD": {"TopMetal2": "#f4b8b8", "TopMetal1": "#f6cccc"},
    "VDD_TAG": {"TopMetal2": "#b8d0f4", "TopMetal1": "#ccdcf6"},
    "VSS": {"TopMetal2": "#c8c8c8", "TopMetal1": "#d6d6d6"},
}


# DEF
def statements(path, wanted):
    section = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    yield words[0], line
                elif words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(text)
                text = []


def plain(name):
    return name.replace("\\", "")


def read_def(path, sections):
    design = {"cells": {}, "regions": {}, "nets": [], "supplies": {}, "outputs": set()}
    for section, text in statements(path, sections):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "DESIGN":
            design["name"] = words[1]
        elif section == "UNITS":
            design["dbu"] = int(words[3])
        elif section == "DIEAREA":
            design["die"] = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif section == "COMPONENTS":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                design["cells"][plain(words[1])] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "REGIONS":
            numbers = [int(word) for word in words[2:words.index("+")] if word not in "()"]
            design["regions"][words[1]] = db.Box(*numbers[:4])
        elif section == "PINS":
            if "OUTPUT" in words:
                design["outputs"].add(plain(words[1]))
        elif section == "NETS":
            end = words.index("+") if "+" in words else len(words)
            pins = [(plain(words[index + 1]), words[index + 2]) for index in range(2, end, 4) if words[index] == "("]
            design["nets"].append(pins)
        elif section == "SPECIALNETS":
            design["supplies"][words[1]] = read_wires(words)
    return design


def read_wires(words):
    wires = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer, width = words[index + 1], words[index + 2]
            index += 3
            while index < len(words) and words[index] not in ("(", "NEW", ";"):
                index += 1
            points = []
            while index + 3 < len(words) and words[index] == "(":
                points.append(words[index + 1:index + 3])
                index += 4
            if width.isdigit() and int(width) > 0 and len(points) == 2 and layer.startswith("TopMetal"):
                x0, y0 = int(points[0][0]), int(points[0][1])
                x1 = x0 if points[1][0] == "*" else int(points[1][0])
                y1 = y0 if points[1][1] == "*" else int(points[1][1])
                half = int(width) // 2
                wires.append((layer, db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
        else:
            index += 1
    return wires


ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 6, "FE": 7, "FS": 4, "FW": 5}


def placement(cell, sizes):
    master, x, y, orientation = cell
    width, height = sizes[master]
    rotation = db.Trans(ORIENTATIONS[orientation], False, 0, 0)
    turned = rotation * db.Box(0, 0, width, height)
    return db.Trans(db.Vector(x - turned.left, y - turned.bottom)) * rotation


# UNIT OF EVERY CELL
def is_block(master, bank):
    return master.startswith("RM_IHPSG13") or (bank is not None and master == bank["name"])


def assign_units(design, units, sizes, bank):
    patterns = [(name, re.compile(pattern)) for name, pattern, colour in units if pattern]
    unit_of = {}
    for name, cell in design["cells"].items():
        if SKIPPED_MASTERS.match(cell[0]) or cell[0] not in sizes or is_block(cell[0], bank):
            continue
        unit_of[name] = None
        for unit, pattern in patterns:
            if pattern.match(name):
                unit_of[name] = unit
                break

    # The loads of a bank's outputs are its clamps.
    banks = {name for name, cell in design["cells"].items() if bank and cell[0] == bank["name"]}
    for pins in design["nets"]:
        if any(cell in banks and pin in bank["outputs"] for cell, pin in pins):
            for cell, pin in pins:
                if unit_of.get(cell, "") is None:
                    unit_of[cell] = "isolation clamps"

    # Each pass gives an unnamed cell the unit that most of its named
    # neighbours on short nets belong to. Clock and clamp cells pass on nothing.
    neighbours = {name: [] for name in unit_of}
    for pins in design["nets"]:
        cells = [cell for cell, pin in pins if cell in neighbours]
        if 2 <= len(cells) <= 16:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)
    changed = True
    while changed:
        changed = False
        found = {}
        for name, unit in unit_of.items():
            if unit is not None:
                continue
            votes = Counter(unit_of[other] for other in neighbours[name])
            votes = [(count, unit) for unit, count in votes.items() if unit is not None and unit not in FIXED_UNITS]
            if votes:
                found[name] = max(votes)[1]
        for name, unit in found.items():
            unit_of[name] = unit
            changed = True
    return {name: unit or OTHER[0] for name, unit in unit_of.items()}


# INPUTS
design = read_def(args.def_file, {"COMPONENTS", "NETS", "SPECIALNETS"})
bank = read_def(args.bank_def, {"COMPONENTS", "PINS"}) if args.bank_def else None
dbu = design["dbu"]
sizes = {macro: (round(width * dbu), round(height * dbu)) for macro, (width, height) in read_lef_sizes(args.lef).items()}
if bank:
    sizes[bank["name"]] = (bank["die"].width(), bank["die"].height())
units = (TOP_UNITS if args.level == "top" else BANK_UNITS) + [OTHER]
missing = {cell[0] for cell in design["cells"].values() if cell[0] not in sizes and not SKIPPED_MASTERS.match(cell[0])}
if missing:
    raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")
unit_of = assign_units(design, units, sizes, bank)

# SHAPES
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
styles = []


def layer(fill, pattern=0, frame=None, line=1, style=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, pattern, frame or fill, line, style))
    return top.shapes(index)


# Rails go over the blocks and under the cells, and outlines over both.
die = design["die"]
layer("#ffffff", frame="#000000", line=2).insert(die)
block_fill = layer("#eeeeee", frame="#eeeeee")
sram_fill = layer("#cccccc", frame="#cccccc")
spacer_shapes = {kind: layer(colour) for kind, colour in SPACER_COLOURS.items()}
rail_shapes = {(net, level): layer(colour[level]) for net, colour in SUPPLY_COLOURS.items() for level in colour}
unit_shapes = {unit: layer(colour) for unit, pattern, colour in units}
fence_lines = layer("#000000", pattern=1, frame="#404040", style=2)
block_lines = layer("#000000", pattern=1, line=2)
sram_lines = layer("#000000", pattern=1)
labels = layer("#ffffff", pattern=1, frame="#ffffff")

counts = Counter()
blocks = []
srams = []
for name, cell in design["cells"].items():
    if cell[0] not in sizes:
        continue
    into = placement(cell, sizes)
    box = into * db.Box(0, 0, *sizes[cell[0]])
    if bank and cell[0] == bank["name"]:
        blocks.append((name, box, into))
    elif cell[0].startswith("RM_IHPSG13"):
        srams.append((name, box))
    elif name in unit_of:
        unit_shapes[unit_of[name]].insert(box)
        counts[unit_of[name]] += 1
    else:
        spacer = re.match(r"sg13g2_(decap|fill)_", cell[0])
        if spacer:
            spacer_shapes[spacer.group(1)].insert(box)
            counts[spacer.group(1)] += 1

for name, box, into in blocks:
    block_fill.insert(box)
    block_lines.insert(box)
    for sram, cell in bank["cells"].items():
        if cell[0].startswith("RM_IHPSG13"):
            srams.append((name + "." + sram, into * placement(cell, sizes) * db.Box(0, 0, *sizes[cell[0]])))
for name, box in srams:
    sram_fill.insert(box)
    sram_lines.insert(box)
if args.fences:
    regions = read_def(args.fences, {"REGIONS"})["regions"]
    if not regions:
        raise SystemExit(f"{args.fences} holds no regions")
    for name, box in regions.items():
        fence_lines.insert(box)
for net, wires in design["supplies"].items():
    for level, box in wires:
        if (net, level) in rail_shapes:
            rail_shapes[(net, level)].insert(box)
empty = [unit for unit, pattern, colour in units if pattern and not counts[unit]]
if empty:
    raise SystemExit(f"no cell of {', '.join(empty)}")

# LABELS
# The view's bitmap font is drawn at a fixed size in pixels, so the legend is
# laid out in pixels too.
FONT_SIZE = 2
CHARACTER_WIDTH = 11
pixel = die.width() / args.width


def pixels(count):
    return round(count * pixel)


def label(text, x, y, centre=True):
    shape = db.Text(text, x, y)
    shape.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    labels.insert(shape)


for name, box, into in blocks:
    label(f"bank {re.sub(r'[^0-9]', '', name)}", box.center().x, box.center().y)
for name, box in srams:
    lane = re.search(r"lane\[(\d+)\]", name)
    if not blocks and lane:
        label(f"SRAM, lane {lane.group(1)}", box.center().x, box.center().y)

# LEGEND
# The units in one or more rows, then the outlines and the supplies. Each
# supply's TopMetal1 straps are a paler shade of its TopMetal2 rails.
entries = [(unit, [unit_shapes[unit]]) for unit, pattern, colour in units if counts[unit]]
entries += [(kind, [spacer_shapes[kind]]) for kind in SPACER_COLOURS if counts[kind]]
if blocks:
    entries.append(("bank", [block_fill, block_lines]))
if srams:
    entries.append(("SRAM", [sram_fill, sram_lines]))
if args.fences:
    entries.append(("fence", [fence_lines]))
supplies = [net for net in SUPPLY_COLOURS if any(not rail_shapes[(net, level)].is_empty() for level in SUPPLY_COLOURS[net])]
if supplies:
    entries.append(("supplies:", None))
for net in supplies:
    level = "TopMetal2" if not rail_shapes[(net, "TopMetal2")].is_empty() else "TopMetal1"
    entries.append((net, [rail_shapes[(net, level)]]))

swatch = pixels(12)
row_height = pixels(20)
x = die.left
y = die.bottom - pixels(8) - row_height
widths = [(swatch + pixels(6) if shapes else 0) + pixels(CHARACTER_WIDTH * len(text) + 20) for text, shapes in entries]
for number, (text, shapes) in enumerate(entries):
    indent = swatch + pixels(6) if shapes else 0
    width = widths[number] - pixels(20)
    if shapes is None:
        width = sum(widths[number:]) - pixels(20)
    if x + width > die.right:
        x = die.left
        y -= row_height
    for layer_shapes in shapes or []:
        layer_shapes.insert(db.Box(x, y, x + swatch, y + swatch))
    label(text, x + indent, y + swatch // 2, centre=False)
    x += widths[number]
# The size goes at the right end of the last row, or on a row of its own
# where the legend reaches too close to it.
scale = f"{die.width() / dbu:.0f} x {die.height() / dbu:.0f} um"
scale_width = pixels(CHARACTER_WIDTH * len(scale))
if x + scale_width > die.right - pixels(20):
    y -= row_height
label(scale, die.right - scale_width, y + swatch // 2, centre=False)
picture = db.Box(die.left, y - pixels(6), die.right, die.top)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", str(FONT_SIZE))
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for index, fill, pattern, frame, line, style in styles:
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)
margin = pixels(4)
view.zoom_box(picture.enlarged(margin, margin).to_dtype(layout.dbu))
height = round(args.width * (picture.height() + 2 * margin) / (picture.width() + 2 * margin))
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, db.DBox(), False)
for unit in [unit for unit, pattern, colour in units] + list(SPACER_COLOURS):
    print(f"{unit}: {counts[unit]} cells")
print(f"{args.png}: {args.width} x {height} px")
