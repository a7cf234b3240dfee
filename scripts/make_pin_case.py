#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copies a DEF with one pin moved, for the pin check's self-test.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--shift-x", type=float, default=0.0, help="um")
parser.add_argument("--shift-y", type=float, default=0.0, help="um")
arguments = parser.parse_args()

text = open(arguments.source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
original = text.split("\n")
lines = list(original)
start = next(index for index, line in enumerate(lines) if re.fullmatch(r"PINS \d+ ;", line))

# PIN STATEMENT
# The pin's placement is the first location after its name, within its statement.
moved = None
for index in range(start + 1, len(lines)):
    if lines[index] == "END PINS":
        break
    words = lines[index].split()
    if words[:2] == ["-", arguments.pin]:
        for line in range(index, len(lines)):
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[line])
            if place:
                x = int(place.group(2)) + round(arguments.shift_x * units)
                y = int(place.group(3)) + round(arguments.shift_y * units)
                lines[line] = lines[line][:place.start()] + "+ %s ( %d %d )" % (place.group(1), x, y) + lines[line][place.end():]
                moved = line
                break
            if lines[line].rstrip().endswith(";"):
                break
        break
if moved is None:
    raise SystemExit("no placed pin %s in %s" % (arguments.pin, arguments.source))

changed = [index for index, (old, new) in enumerate(zip(original, lines)) if old != new]
if changed != [moved]:
    raise SystemExit("the case changes lines %s, not one" % changed[:5])
open(arguments.target, "w").write("\n".join(lines))
print("moved %s by (%.3f, %.3f) um on line %d of %s" % (arguments.pin, arguments.shift_x, arguments.shift_y, moved + 1, arguments.target))
