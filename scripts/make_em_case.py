#!/usr/bin/env python3
import argparse
import math
import re
import sys

from check_em import Lef, def_sections, derating, read_vias

parser = argparse.ArgumentParser(description="Writes a bad input for the self-test of check_em.py from a real one.")
cases = parser.add_subparsers(dest="case", required=True)

narrow = cases.add_parser("narrow", help="the strap under the strongest current of a layer, narrowed past its limit")
narrow.add_argument("--def", dest="def_file", required=True)
narrow.add_argument("--currents", required=True, help="the net's current file from sign-off")
narrow.add_argument("--net", required=True)
narrow.add_argument("--layer", required=True)

raised = cases.add_parser("raise", help="the strongest current through a cut layer, raised past its limit")
raised.add_argument("--def", dest="def_file", required=True, help="layout whose largest via sets the current")
raised.add_argument("--currents", required=True)
raised.add_argument("--layers", nargs=2, required=True, help="the metals below and above the cut")

moved = cases.add_parser("move", help="one segment of a layer moved to where the net has no shape")
moved.add_argument("--currents", required=True)
moved.add_argument("--layer", required=True)
moved.add_argument("--to", nargs=4, required=True, help="x0 y0 x1 y1 in um")

charged = cases.add_parser("charge", help="one net's capacitance in the parasitics raised")
charged.add_argument("--spef", required=True)
charged.add_argument("--net", required=True)
charged.add_argument("--capacitance", type=float, required=True, help="pF")

for case in (narrow, raised):
    case.add_argument("--tech-lef", required=True)
    case.add_argument("--scale", type=float, required=True, help="factor of the check on the currents")
    case.add_argument("--ratio", type=float, default=2.0, help="current density over the limit after the change")
for case in (narrow, raised, moved, charged):
    case.add_argument("--output", required=True)
arguments = parser.parse_args()


def read_rows(path):
    lines = open(path).read().split("\n")
    rows = []
    for number, line in enumerate(lines[1:], 1):
        fields = line.split(",")
        if len(fields) == 7:
            rows.append((number, fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                         float(fields[5]), float(fields[6])))
    return lines, rows


def limit_of(layer):
    lef = Lef()
    lef.read(arguments.tech_lef)
    return lef.density[layer] * derating()


def write(lines):
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


# NARROWED STRAP
if arguments.case == "narrow":
    units, _ = def_sections(arguments.def_file)
    text = open(arguments.def_file).read().split("\n")
    special = next(index for index, line in enumerate(text) if line.startswith("SPECIALNETS"))
    start = next(index for index in range(special, len(text)) if text[index].startswith("    - %s " % arguments.net))
    straps = []
    for index in range(start, len(text)):
        match = re.match(r"\s*(?:\+ ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*;?$"
                         % arguments.layer, text[index])
        if match:
            width, x0, y0 = int(match.group(1)), int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            straps.append((index, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if text[index].rstrip().endswith(";"):
            break
    _, rows = read_rows(arguments.currents)

    # A segment longer than any via enclosure, so that some of it lies on the strap alone
    segments = sorted((row for row in rows if row[1] == row[4] == arguments.layer
                       and (row[3] == row[6] or row[2] == row[5]) and math.hypot(row[5] - row[2], row[6] - row[3]) > 5),
                      key=lambda row: -row[7])
    for number, _, x0, y0, _, x1, y1, current in segments:
        x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
        chosen = next((strap for strap in straps if strap[2] <= min(x0, x1) and max(x0, x1) <= strap[4]
                       and strap[3] <= min(y0, y1) and max(y0, y1) <= strap[5]
                       and (strap[3] == strap[5] == y0 == y1 or strap[2] == strap[4] == x0 == x1)), None)
        if chosen:
            break
    else:
        sys.exit("no %s strap of %s carries a segment of %s" % (arguments.layer, arguments.net, arguments.currents))
    index, width = chosen[0], chosen[1]
    narrowed = max(2, 2 * int(current * arguments.scale * 1e3 / (arguments.ratio * limit_of(arguments.layer)) * units / 2))
    text[index] = re.sub(r"(%s) %d " % (arguments.layer, width), r"\g<1> %d " % narrowed, text[index], count=1)
    write(text)
    print("narrowed the %s strap of %s at DEF line %d from %d to %d, under current file line %d (%.4g mA)"
          % (arguments.layer, arguments.net, index + 1, width, narrowed, number, current * 1e3))

# RAISED CURRENT
elif arguments.case == "raise":
    units, sections = def_sections(arguments.def_file)
    lef = Lef()
    lef.read(arguments.tech_lef)
    most_cuts = max(via["cuts"] for via in read_vias(sections["VIAS"], lef).values())
    lines, rows = read_rows(arguments.currents)
    below, above = arguments.layers
    number, *_, current = max((row for row in rows if {row[1], row[4]} == {below, above}), key=lambda row: row[7])
    value = arguments.ratio * limit_of(lef.cut_between(below, above)) * most_cuts / arguments.scale / 1e3
    fields = lines[number].split(",")
    fields[6] = "%.3e" % value
    lines[number] = ",".join(fields)
    write(lines)
    print("raised current file line %d from %.4g mA to %.4g mA" % (number + 1, current * 1e3, value * 1e3))

# MOVED SEGMENT
elif arguments.case == "move":
    lines, rows = read_rows(arguments.currents)
    number = next(row[0] for row in rows if row[1] == row[4] == arguments.layer)
    fields = lines[number].split(",")
    fields[1], fields[2], fields[4], fields[5] = arguments.to
    lines[number] = ",".join(fields)
    write(lines)
    print("moved current file line %d to %s" % (number + 1, " ".join(arguments.to)))

# RAISED CAPACITANCE
else:
    text = open(arguments.spef).read()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF", text, re.M)
    key = re.search(r"^(\*\d+) %s$" % re.escape(arguments.net), text, re.M)
    if not unit or not key:
        sys.exit("%s: no *C_UNIT in PF or no net %s" % (arguments.spef, arguments.net))
    pattern = re.compile(r"^(\*D_NET %s) \S+$" % re.escape(key.group(1)), re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit("%s: net %s has no single *D_NET" % (arguments.spef, arguments.net))
    text = pattern.sub(r"\g<1> %.6g" % (arguments.capacitance / float(unit.group(1))), text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("set the capacitance of %s to %.4g pF" % (arguments.net, arguments.capacitance))
