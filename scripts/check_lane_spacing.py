import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import read_def, read_lef

parser = argparse.ArgumentParser(description="Holds the three lane copies of every bank register apart.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--min-spacing", type=float, required=True, help="um between the cell outlines of two copies")
parser.add_argument("--lanes", type=int, default=3)
parser.add_argument("--registers", default=r"sg13g2_s?df", help="pattern of the register masters")
arguments = parser.parse_args()

_, _, cells = read_lef(arguments.lef)
design = read_def(arguments.def_file)

# COPIES
# A register of lane L is named g_lane[L].u_lane.NAME, and its copies share NAME.
copies = defaultdict(dict)
for name, component in design["components"].items():
    if not re.match(arguments.registers, component["master"]):
        continue
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.+)$", name)
    if not match:
        continue
    if component["x"] is None:
        print("FAIL %s: register %s is not placed" % (arguments.def_file, name))
        sys.exit(1)
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    copies[match.group(2)][int(match.group(1))] = (component["x"], component["y"], component["x"] + width,
                                                   component["y"] + height)


def spacing(first, second):
    across = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    up = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(across, up)


# SPACING
incomplete = sorted(name for name, lanes in copies.items() if len(lanes) != arguments.lanes)
closest = []
for name, lanes in copies.items():
    if len(lanes) != arguments.lanes:
        continue
    pairs = [(spacing(lanes[a], lanes[b]), a, b) for a in lanes for b in lanes if a < b]
    gap, a, b = min(pairs)
    closest.append((gap, name, a, b))
closest.sort()
close = [entry for entry in closest if entry[0] < arguments.min_spacing]
for gap, name, a, b in closest[:5]:
    print("closest: %s, lanes %d and %d, %.2f um apart" % (name, a, b, gap))
for limit in (2, 5, 10, 20):
    print("registers with two copies under %d um: %d" % (limit, sum(1 for entry in closest if entry[0] < limit)))
if not closest:
    print("FAIL %s: no lane registers found" % arguments.def_file)
    sys.exit(1)
passed = not close and not incomplete
print("%s %s: %d registers in %d lanes, the closest copies %.2f um apart (at least %.1f), %d under, %d incomplete %s"
      % ("PASS" if passed else "FAIL", arguments.def_file, len(closest), arguments.lanes, closest[0][0],
         arguments.min_spacing, len(close), len(incomplete), incomplete[:3]))
sys.exit(0 if passed else 1)
