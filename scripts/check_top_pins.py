#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import Report

EDGES = ("north", "south", "west", "east")
# Orientations that keep a pin's shape unrotated, as sign of x and of y
ORIENTATIONS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def to_units(text, units):
    """Return a length in um as a whole number of DEF units, or None."""
    try:
        value = float(text) * units
    except ValueError:
        return None
    return round(value) if abs(value - round(value)) < 1e-6 else None


def expand(entry):
    """Return the bits of a plan entry: a port, or a bus as name[first:last]."""
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry] if re.fullmatch(r"[^\[\]:\s]+(\[\d+\])?", entry) else None
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


def read_plan(path, units, report):
    groups = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        fault = None
        if len(words) < 6:
            fault = "too few fields"
        elif words[1] not in EDGES:
            fault = "edge %s" % words[1]
        elif to_units(words[3], units) is None or to_units(words[4], units) is None:
            fault = "first pin %s or pitch %s is no whole number of DEF units" % (words[3], words[4])
        else:
            bits = [expand(entry) for entry in words[5:]]
            if None in bits:
                fault = "port %s" % words[5 + bits.index(None)]
            elif to_units(words[4], units) == 0 and sum(len(entry) for entry in bits) > 1:
                fault = "pitch 0 for more than one pin"
        if fault:
            report.check("plan line %d" % number, False, "cannot read it (%s)" % fault)
            continue
        groups.append({
            "name": words[0],
            "edge": words[1],
            "layer": words[2],
            "first": to_units(words[3], units),
            "pitch": to_units(words[4], units),
            "bits": [bit for entry in words[5:] for bit in expand(entry)],
            "text": "%s edge, %s, from %s um at %s um" % (words[1], words[2], words[3], words[4]),
        })
    return groups


def read_def(path, report):
    """Return the units, die, tracks and pins of a DEF."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        report.check("DEF", False, "%s has no units, rectangular die area or PINS section" % path)
        return None
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)\s*;", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    pins = {}
    unread = []
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            unread.append(statement[:40])
            continue
        name = words[1].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            pins[name] = None
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(shapes) != 1 or len(places) != 1 or places[0][3] not in ORIENTATIONS or name in pins:
            unread.append(name)
            continue
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = (int(value) for value in corners)
        x, y = int(places[0][1]), int(places[0][2])
        sign_x, sign_y = ORIENTATIONS[places[0][3]]
        xs = sorted((x + sign_x * x1, x + sign_x * x2))
        ys = sorted((y + sign_y * y1, y + sign_y * y2))
        pins[name] = {"layer": layer, "box": (xs[0], ys[0], xs[1], ys[1])}
    report.check("DEF", not unread and len(statements) == int(section.group(1)),
                 "%d pin statements for PINS %s, %d unread %s"
                 % (len(statements), section.group(1), len(unread), unread[:3]))
    return {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
            "tracks": tracks, "pins": pins}


def pin_faults(bit, pins, group, index, axis, track, die, units):
    """Return what keeps one pin from its spot in the plan."""
    if bit not in pins:
        return ["%s is missing or unread" % bit]
    if pins[bit] is None:
        return ["%s is a supply pin" % bit]
    left, bottom, right, top = die
    x1, y1, x2, y2 = pins[bit]["box"]
    edge = group["edge"]
    faults = []
    if pins[bit]["layer"] != group["layer"]:
        faults.append("%s on %s" % (bit, pins[bit]["layer"]))
    touches = {"north": y2 == top, "south": y1 == bottom, "west": x1 == left, "east": x2 == right}[edge]
    if not touches or not (left <= x1 and x2 <= right and bottom <= y1 and y2 <= top):
        faults.append("%s off the %s edge at (%.3f, %.3f)" % (bit, edge, x1 / units, y1 / units))

    # Shape centre along the edge, doubled to stay in whole units
    along = (x1 + x2) if axis == "X" else (y1 + y2)
    expected = group["first"] + index * group["pitch"]
    if along != 2 * expected:
        faults.append("%s at %s %.3f um, expected %.3f um" % (bit, axis.lower(), along / 2 / units, expected / units))
    elif track is None:
        faults.append("%s has no %s tracks along %s" % (bit, group["layer"], axis))
    else:
        start, count, step = track
        if (expected - start) % step or not 0 <= (expected - start) // step < count:
            faults.append("%s at %.3f um is off the %s tracks" % (bit, expected / units, group["layer"]))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Holds the top's placed pins to the pin plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    report = Report()
    design = read_def(arguments.def_file, report)
    if design is None:
        return finish(report)
    units = design["units"]
    left, bottom, right, top = design["die"]
    groups = read_plan(arguments.plan, units, report)

    # PLAN AGAINST PORTS
    signal_pins = {name for name, pin in design["pins"].items() if pin is not None}
    planned = {}
    for group in groups:
        for bit in group["bits"]:
            planned.setdefault(bit, []).append(group["name"])
    twice = ["%s in %s" % (bit, " and ".join(names)) for bit, names in planned.items() if len(names) > 1]
    unplanned = sorted(signal_pins - set(planned))
    report.check("ports", groups and not twice and not unplanned,
                 "%d signal pins in the DEF, %d in %d groups, %d in no group %s, %d in two %s"
                 % (len(signal_pins), len(planned), len(groups), len(unplanned), unplanned[:5], len(twice), twice[:3]))

    # GROUPS
    for group in groups:
        edge = group["edge"]
        axis = "Y" if edge in ("west", "east") else "X"
        track = design["tracks"].get((group["layer"], axis))
        faults = []
        faulty = 0
        for index, bit in enumerate(group["bits"]):
            found = pin_faults(bit, design["pins"], group, index, axis, track, design["die"], units)
            faults += found
            faulty += bool(found)
        report.check(group["name"], not faults, "%d of %d pins off the plan (%s) %s"
                     % (faulty, len(group["bits"]), group["text"], ", ".join(faults[:3]))
                     if faults else "%d pins on the %s" % (len(group["bits"]), group["text"]))
    return finish(report)


def finish(report):
    print("check_top_pins: %s" % ("FAIL, %d checks" % report.failures if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
