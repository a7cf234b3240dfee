#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict

DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
VDD_ON_TOP = {"N": True, "FN": True, "S": False, "FS": False}


class LayoutError(Exception):
    pass


# LEF

def read_lef(paths):
    """Return the macros of LEF files: class, size and pins with direction and use."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise LayoutError("%s: %s" % (path, error.strerror))
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    if not macros:
        raise LayoutError("no MACRO in %s" % " ".join(paths))
    return macros


def read_tech_lef(path):
    """Return the sheet resistance of each routing layer, in ohm per square."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("%s: %s" % (path, error.strerror))
    sheets = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
            value = re.search(r"^\s*RESISTANCE RPERSQ ([\d.eE+-]+)", body, re.M)
            if value:
                sheets[match.group(1)] = float(value.group(1))
    if not sheets:
        raise LayoutError("%s: no routing layer with RESISTANCE RPERSQ" % path)
    return sheets


# DEF

def section(text, name, path):
    """Return the body of one DEF section and the count in its header."""
    match = re.search(r"^\s*%s (\d+) ;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise LayoutError("%s: no complete %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def unescape(name):
    return name.replace("\\", "")


def points(segment, last):
    """Expand the ( x y ) points of a wire, where * repeats the previous value."""
    result = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        result.append(last)
    return result


def read_def(path, with_nets=False):
    """Return the parts of a DEF that the decoupling and droop reports use.

    Coordinates are kept in database units. Every section's count must match
    what was read, so that a cut or damaged file fails.
    """
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("%s: %s" % (path, error.strerror))
    if not re.search(r"^END DESIGN", text, re.M):
        raise LayoutError("%s: no END DESIGN, the file is cut" % path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise LayoutError("%s: no UNITS or DIEAREA" % path)
    design = {"path": path, "units": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), orient, int(across), int(up), int(step_x)))
    if not design["rows"]:
        raise LayoutError("%s: no ROW" % path)

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise LayoutError("%s: component %s is not placed" % (path, match.group(1)))
        components[unescape(match.group(1))] = (match.group(2), int(place.group(2)), int(place.group(3)),
                                                place.group(4))
    if len(components) != count:
        raise LayoutError("%s: COMPONENTS says %d, %d read" % (path, count, len(components)))
    design["components"] = components

    count, body = section(text, "PINS", path)
    pins = {}
    for statement in body.split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if match:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            pins[unescape(match.group(1))] = (unescape(match.group(2)),
                                              (int(place.group(1)), int(place.group(2))) if place else None)
    if len(pins) != count:
        raise LayoutError("%s: PINS says %d, %d read" % (path, count, len(pins)))
    design["pins"] = pins

    count, body = section(text, "SPECIALNETS", path)
    special = {}
    for statement in body.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        head, _, rest = statement.partition(" + ")
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\sNEW ", rest)
        connections = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        wires = []
        for segment in parts[1:]:
            words = segment.split()
            if len(words) < 2 or not words[1].isdigit():
                raise LayoutError("%s: special net %s has a wire that was not understood: %s"
                                  % (path, match.group(1), segment.strip()[:80]))
            width = int(words[1])
            shape = re.search(r"\+ SHAPE (\S+)", segment)
            corners = points(segment, (0, 0))
            if width > 0 and len(corners) == 2:
                wires.append((words[0], width, shape.group(1) if shape else "", corners[0], corners[1]))
        special[unescape(match.group(1))] = {"connections": connections, "wires": wires}
    if len(special) != count:
        raise LayoutError("%s: SPECIALNETS says %d, %d read" % (path, count, len(special)))
    design["special"] = special

    if with_nets:
        count, body = section(text, "NETS", path)
        nets = {}
        for statement in body.split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if not match:
                continue
            head = statement.split("+", 1)[0]
            nets[unescape(match.group(1))] = [(unescape(owner), unescape(pin))
                                              for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if len(nets) != count:
            raise LayoutError("%s: NETS says %d, %d read" % (path, count, len(nets)))
        design["nets"] = nets
    return design


def box(design, macros, name):
    """Return the placed outline of a component in database units."""
    master, x, y, orient = design["components"][name]
    if master not in macros or macros[master]["size"] is None:
        raise LayoutError("%s: cell %s of %s is in no LEF read" % (design["path"], master, name))
    width, height = (round(value * design["units"]) for value in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# SUPPLY OF EACH CELL

def supply_finder(design, macros):
    """Return a function giving the special net of a cell's power pin, by
    the special nets' connections and by the Metal1 rail under the pin."""
    explicit = {}
    wildcard = defaultdict(set)
    for net, content in design["special"].items():
        for owner, pin in content["connections"]:
            if owner == "*":
                wildcard[pin].add(net)
            elif owner != "PIN":
                explicit[(owner, pin)] = net
    rails = defaultdict(list)
    for net, content in design["special"].items():
        for layer, width, shape, start, end in content["wires"]:
            if layer == "Metal1" and shape == "FOLLOWPIN" and start[1] == end[1]:
                rails[start[1]].append((min(start[0], end[0]), max(start[0], end[0]), net))

    def find(name):
        master, x, y, orient = design["components"][name]
        power = [pin for pin, data in macros[master]["pins"].items() if data["use"] == "POWER"]
        if len(power) != 1:
            return None, None, "%d power pins" % len(power)
        pin = power[0]
        by_connection = explicit.get((name, pin))
        if by_connection is None:
            nets = wildcard.get(pin, set())
            by_connection = next(iter(nets)) if len(nets) == 1 else None
        left, bottom, right, top = box(design, macros, name)
        if orient not in VDD_ON_TOP:
            return by_connection, None, "orientation %s" % orient
        edge = top if VDD_ON_TOP[orient] else bottom
        middle = (left + right) // 2
        under = {net for start, end, net in rails.get(edge, []) if start <= middle <= end}
        by_rail = next(iter(under)) if len(under) == 1 else None
        return by_connection, by_rail, ""

    return find


# REGIONS

def sram_distance_default(design, net, layer):
    """Return the pitch of the supply's vertical straps on one layer, in um."""
    centres = sorted({start[0] for wire_layer, width, shape, start, end in design["special"][net]["wires"]
                      if wire_layer == layer and shape == "STRIPE" and start[0] == end[0]})
    gaps = sorted(second - first for first, second in zip(centres, centres[1:]))
    if not gaps:
        raise LayoutError("%s: no vertical %s strap of %s" % (design["path"], layer, net))
    return gaps[len(gaps) // 2] / design["units"]


def bank_regions(design, macros, distance):
    """Return the SRAMs' outlines and a function naming a cell's region in the bank."""
    srams = sorted((name for name, (master, x, y, orient) in design["components"].items()
                    if macros.get(master, {}).get("class") == "BLOCK"),
                   key=lambda name: (design["components"][name][2], design["components"][name][1]))
    if not srams:
        raise LayoutError("%s: no SRAM (LEF CLASS BLOCK) placed" % design["path"])
    outlines = [(name, box(design, macros, name)) for name in srams]
    reach = distance * design["units"]

    def region(cell):
        left, bottom, right, top = cell
        nearest = None
        for index, (name, (sram_left, sram_bottom, sram_right, sram_top)) in enumerate(outlines):
            dx = max(0, sram_left - right, left - sram_right)
            dy = max(0, sram_bottom - top, bottom - sram_top)
            gap = math.hypot(dx, dy)
            if gap <= reach and (nearest is None or gap < nearest[0]):
                nearest = (gap, index)
        return "lanes" if nearest is None else "around %s" % outlines[nearest[1]][0]

    names = ["around %s" % name for name, outline in outlines] + ["lanes"]
    return outlines, region, names


def top_regions(design, macros):
    """Return the top's regions as rectangles and a function naming a cell's region.

    The strips start at the channel west of bank 0, and the rows of that
    channel between the strips belong to the west end.
    """
    banks = sorted((x, y, name) for name, (master, x, y, orient) in design["components"].items()
                   if macros.get(master, {}).get("class") == "BLOCK")
    if len(banks) < 2:
        raise LayoutError("%s: fewer than two banks placed, or the bank LEF was not read" % design["path"])
    first = box(design, macros, banks[0][2])
    second = box(design, macros, banks[1][2])
    channel = second[0] - first[2]
    row_left = first[0] - channel
    bank_bottom = min(box(design, macros, name)[1] for x, y, name in banks)
    bank_top = max(box(design, macros, name)[3] for x, y, name in banks)
    die_left, die_bottom, die_right, die_top = design["die"]
    rectangles = {
        "north strip": (row_left, bank_top, die_right, die_top),
        "south strip": (row_left, die_bottom, die_right, bank_bottom),
        "west end": (die_left, die_bottom, first[0], die_top),
    }

    def region(cell):
        x = (cell[0] + cell[2]) / 2
        y = (cell[1] + cell[3]) / 2
        if x < row_left or bank_bottom <= y < bank_top:
            return "west end" if x < first[0] else "outside"
        return "north strip" if y >= bank_top else "south strip"

    return rectangles, region, ["north strip", "south strip", "west end"]


# DECAP CAPACITANCE

def read_capacitance(path):
    try:
        cells = json.load(open(path))["cells"]
    except OSError as error:
        raise LayoutError("%s: %s" % (path, error.strerror))
    except (ValueError, KeyError, TypeError) as error:
        raise LayoutError("%s: not a decap capacitance file (%s)" % (path, error))
    for name, cell in cells.items():
        if not isinstance(cell.get("cap_fF"), dict) or not cell["cap_fF"]:
            raise LayoutError("%s: %s has no cap_fF" % (path, name))
        for corner, value in cell["cap_fF"].items():
            if not isinstance(value, (int, float)) or value <= 0:
                raise LayoutError("%s: %s cap_fF %s is %r" % (path, name, corner, value))
    return cells


def check_capacitance(cells, masters, macros, path):
    corners = None
    for master in sorted(masters):
        if master not in cells:
            raise LayoutError("%s gives no capacitance of %s, which the layout holds" % (path, master))
        width, height = macros[master]["size"]
        if abs(cells[master].get("width_um", width) - width) > 0.005 \
                or abs(cells[master].get("height_um", height) - height) > 0.005:
            raise LayoutError("%s: %s is %s x %s um there and %s x %s um in the LEF"
                              % (path, master, cells[master].get("width_um"), cells[master].get("height_um"),
                                 width, height))
        keys = list(cells[master]["cap_fF"])
        corners = keys if corners is None else [corner for corner in corners if corner in keys]
    return corners or []


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Decoupling and plain fill of a final layout, by rail and region.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cap", help="measured capacitance of the decap cells (JSON)")
    parser.add_argument("--supply", default="VDD", help="supply net of the level's cells in the DEF")
    parser.add_argument("--rail", help="name of that supply at the chip's pins")
    parser.add_argument("--sram-distance", type=float,
                        help="um from an SRAM's outline counted as around it (default: the strap pitch)")
    parser.add_argument("--strap-layer", default="TopMetal1")
    parser.add_argument("--expect-none", action="store_true", help="the layout is from before decoupling")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    return write_report(report, arguments)


def write_report(report, arguments):
    """Prints the report's lines, or its failure, to the output and to --out, and returns the exit status."""
    lines = []
    try:
        lines = report(arguments)
        status = 0
    except LayoutError as error:
        lines.append("FAIL %s" % error)
        status = 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return status


def report(arguments):
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    rail = arguments.rail or arguments.supply
    if arguments.supply not in design["special"]:
        raise LayoutError("%s: no special net %s" % (arguments.def_file, arguments.supply))
    lines = ["Decoupling of %s (%s level, rail %s)" % (arguments.def_file, arguments.level, rail)]

    if arguments.level == "bank":
        distance = arguments.sram_distance
        if distance is None:
            distance = sram_distance_default(design, arguments.supply, arguments.strap_layer)
            lines.append("A cell within %.1f um of an SRAM's outline, one pitch of the %s straps of %s, "
                         "counts as around it: its charge reaches the straps over the SRAM's supply pins through "
                         "at most one pitch of Metal1 rail." % (distance, arguments.strap_layer, arguments.supply))
        else:
            lines.append("A cell within %.1f um of an SRAM's outline counts as around it." % distance)
        outlines, region_of, region_names = bank_regions(design, macros, distance)
    else:
        rectangles, region_of, region_names = top_regions(design, macros)

    decaps = []
    fills = []
    for name, (master, x, y, orient) in design["components"].items():
        if DECAP.match(master):
            decaps.append(name)
        elif FILL.match(master):
            fills.append(name)
    masters = sorted({design["components"][name][0] for name in decaps})
    lines.append("%d decap cells, %d plain fill cells." % (len(decaps), len(fills)))

    if arguments.expect_none and decaps:
        raise LayoutError("%s holds %d decap cells, where none were expected" % (arguments.def_file, len(decaps)))
    if not arguments.expect_none and not decaps:
        raise LayoutError("%s holds no decap cell" % arguments.def_file)

    corners = []
    cells = {}
    if decaps:
        if not arguments.cap:
            raise LayoutError("the layout holds decap cells and no --cap file was given")
        cells = read_capacitance(arguments.cap)
        corners = check_capacitance(cells, masters, macros, arguments.cap)
        if not corners:
            raise LayoutError("%s: the decap cells share no corner of cap_fF" % arguments.cap)

    # Supply of every decap
    find = supply_finder(design, macros)
    by_net = defaultdict(int)
    wrong = []
    for name in decaps:
        by_connection, by_rail, problem = find(name)
        if problem or by_connection != arguments.supply or by_rail != arguments.supply:
            wrong.append("%s (%s): connection %s, rail %s %s" % (name, design["components"][name][0],
                                                                 by_connection, by_rail, problem))
        by_net[(by_connection, by_rail)] += 1
    if decaps:
        lines.append("")
        lines.append("SUPPLY OF THE DECAP CELLS")
        lines.append("%-24s %-24s %10s" % ("net by connection", "net by Metal1 rail", "cells"))
        for (connection, rail_net), number in sorted(by_net.items(), key=lambda item: str(item[0])):
            lines.append("%-24s %-24s %10d" % (connection, rail_net, number))
        if wrong:
            lines.extend("  " + entry for entry in wrong[:10])
            raise LayoutError("%s: %d decap cells are not on %s" % (arguments.def_file, len(wrong), arguments.supply))
        lines.append("Every decap cell is on %s (%s at the chip's pins) by both." % (arguments.supply, rail))

    # Decap and fill by region
    decap_count = defaultdict(lambda: defaultdict(int))
    decap_area = defaultdict(float)
    decap_cap = defaultdict(lambda: defaultdict(float))
    for name in decaps:
        master = design["components"][name][0]
        region = region_of(box(design, macros, name))
        width, height = macros[master]["size"]
        decap_count[region][master] += 1
        decap_area[region] += width * height
        for corner in corners:
            decap_cap[region][corner] += cells[master]["cap_fF"][corner] / 1000.0

    smallest_decap = min((macros[name]["size"][0] for name in macros if DECAP.match(name)), default=None)
    if smallest_decap is None:
        raise LayoutError("no sg13g2_decap_ cell in the LEF read")
    rows = defaultdict(list)
    for name in fills:
        left, bottom, right, top = box(design, macros, name)
        rows[bottom].append((left, right, name))
    fill_room = defaultdict(lambda: [0, 0.0])
    fill_narrow = defaultdict(lambda: [0, 0.0])
    for bottom, pieces in rows.items():
        pieces.sort()
        run = []
        for piece in pieces + [None]:
            if run and (piece is None or piece[0] != run[-1][1]):
                target = fill_narrow if (run[-1][1] - run[0][0]) / units < smallest_decap - 1e-6 else fill_room
                for left, right, name in run:
                    cell = box(design, macros, name)
                    target[region_of(cell)][0] += 1
                    target[region_of(cell)][1] += (right - left) * (cell[3] - cell[1]) / units ** 2
                run = []
            if piece is not None:
                run.append(piece)

    stray = [region for region in set(decap_area) | set(fill_room) | set(fill_narrow) if region not in region_names]
    if stray:
        raise LayoutError("cells outside every region: %s" % ", ".join(sorted(stray)))

    decap_names = sorted(name for name in macros if DECAP.match(name))
    lines.append("")
    lines.append("DECAP CELLS BY REGION")
    header = "%-40s" % "region" + "".join("%16s" % name.replace("sg13g2_", "") for name in decap_names) \
        + "%14s" % "area um2" + "".join("%16s" % ("%s pF" % corner) for corner in corners)
    lines.append(header)
    totals = defaultdict(float)
    for region in region_names + ["total"]:
        if region == "total":
            counts = {name: sum(decap_count[r][name] for r in region_names) for name in decap_names}
            area = sum(decap_area[r] for r in region_names)
            caps = {corner: sum(decap_cap[r][corner] for r in region_names) for corner in corners}
        else:
            counts = decap_count[region]
            area = decap_area[region]
            caps = decap_cap[region]
        lines.append("%-40s" % region + "".join("%16d" % counts.get(name, 0) for name in decap_names)
                     + "%14.0f" % area + "".join("%16.1f" % caps.get(corner, 0.0) for corner in corners))
        totals[region] = area
    if corners:
        lines.append("The capacitance is the cell count times the measured capacitance of each cell (%s)."
                     % arguments.cap)

    lines.append("")
    lines.append("PLAIN FILL BY REGION")
    lines.append("Room is a run of fill at least %.2f um wide, which a decap cell would fit; a narrow gap is less."
                 % smallest_decap)
    lines.append("%-40s %10s %12s %10s %12s" % ("region", "room cells", "room um2", "gap cells", "gap um2"))
    for region in region_names + ["total"]:
        chosen = region_names if region == "total" else [region]
        room = [sum(fill_room[r][0] for r in chosen), sum(fill_room[r][1] for r in chosen)]
        narrow = [sum(fill_narrow[r][0] for r in chosen), sum(fill_narrow[r][1] for r in chosen)]
        lines.append("%-40s %10d %12.0f %10d %12.0f" % (region, room[0], room[1], narrow[0], narrow[1]))

    lines.append("")
    lines.append("FREE AREA")
    lines.append("%-40s %12s %12s %12s %8s" % ("region", "decap um2", "fill um2", "free um2", "decap"))
    for region in region_names + ["total"]:
        chosen = region_names if region == "total" else [region]
        decap = sum(decap_area[r] for r in chosen)
        fill = sum(fill_room[r][1] + fill_narrow[r][1] for r in chosen)
        free = decap + fill
        share = "%7.1f%%" % (100.0 * decap / free) if free else "       -"
        lines.append("%-40s %12.0f %12.0f %12.0f %s" % (region, decap, fill, free, share))
    if decaps:
        lines.append("PASS %s: %d decap cells on %s" % (arguments.def_file, len(decaps), rail))
    else:
        lines.append("PASS %s: no decap cell, as expected" % arguments.def_file)
    return lines


if __name__ == "__main__":
    sys.exit(main())
