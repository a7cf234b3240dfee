import argparse
import math
import sys
from collections import defaultdict

from check_floorplan import read_def, read_lef

parser = argparse.ArgumentParser(description="Holds the three copies of each voted register of the ECO apart.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--copies", required=True, help="lines of bank, register, copy and cell, as the ECO writes them")
parser.add_argument("--min-spacing", type=float, required=True, help="um between the cell outlines of two copies")
arguments = parser.parse_args()

_, _, cells = read_lef(arguments.lef)
design = read_def(arguments.def_file)


def outline(name):
    component = design["components"].get(name)
    if component is None or component["x"] is None:
        return None
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def spacing(first, second):
    across = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    up = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(across, up)


# COPIES
registers = defaultdict(dict)
failures = []
for line in open(arguments.copies):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 4 or not fields[2].isdigit():
        failures.append("unread line: %s" % line.strip())
        continue
    bank, register, copy, name = fields
    box = outline(name)
    if box is None:
        failures.append("%s is not a placed cell of the DEF" % name)
        continue
    registers[(bank, register)][int(copy)] = (name, box)

# SPACING
for (bank, register), copies in sorted(registers.items()):
    if sorted(copies) != [0, 1, 2]:
        failures.append("bank %s %s has copies %s, not 0, 1 and 2" % (bank, register, sorted(copies)))
        continue
    names = [copies[index][0] for index in range(3)]
    if len(set(names)) != 3:
        failures.append("bank %s %s uses one cell twice" % (bank, register))
        continue
    gaps = [(spacing(copies[a][1], copies[b][1]), a, b) for a, b in ((0, 1), (0, 2), (1, 2))]
    gap, a, b = min(gaps)
    print("bank %s %s: copies %d and %d closest, %.2f um apart" % (bank, register, a, b, gap))
    if gap < arguments.min_spacing:
        failures.append("bank %s %s: copies %s and %s %.2f um apart" % (bank, register, names[a], names[b], gap))

if not registers:
    failures.append("no voted register in %s" % arguments.copies)
for failure in failures:
    print("under or unread: %s" % failure)
verdict = "PASS" if not failures else "FAIL"
print("%s %s: %d voted registers, copies at least %.1f um apart, %d failures"
      % (verdict, arguments.def_file, len(registers), arguments.min_spacing, len(failures)))
sys.exit(0 if verdict == "PASS" else 1)
