import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef

parser = argparse.ArgumentParser(description="Holds the three lane copies of every sequential cell of the bank apart.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, which tells the sequential ones")
parser.add_argument("--min-spacing", type=float, required=True, help="um between the cell outlines of two copies")
parser.add_argument("--lanes", type=int, default=3)
arguments = parser.parse_args()


# SEQUENTIAL MASTERS
# A cell is sequential when its Liberty holds a flip-flop, a latch or an
# integrated clock gate, whose latch holds the enable.
def read_sequential(paths):
    kinds = {}
    for path in paths:
        text = open(path).read()
        for body in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', body).group(1)
            if "clock_gating_integrated_cell" in body:
                kinds[name] = "clock gates"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                kinds[name] = "register flip-flops"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kinds[name] = "latches"
    return kinds


kinds = read_sequential(arguments.liberty)
_, _, cells = read_lef(arguments.lef)
design = read_def(arguments.def_file)

# COPIES
# A sequential cell of lane L is named g_lane[L].u_lane.NAME, and its copies
# share NAME. Those of the lanes' reset synchronizers are counted apart.
copies = defaultdict(dict)
covered = Counter()
outside = 0
for name, component in design["components"].items():
    kind = kinds.get(component["master"])
    if kind is None:
        continue
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.+)$", name)
    if not match:
        outside += 1
        continue
    if component["x"] is None:
        print("FAIL %s: %s is not placed" % (arguments.def_file, name))
        sys.exit(1)
    if kind == "register flip-flops" and ".u_reset_sync." in name:
        kind = "reset synchronizer flip-flops"
    covered[kind] += 1
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    copies[match.group(2)][int(match.group(1))] = (component["x"], component["y"], component["x"] + width,
                                                   component["y"] + height)
print("covered in %d lanes: %s; %d sequential cells outside the lanes"
      % (arguments.lanes, ", ".join("%d %s" % (count, kind) for kind, count in sorted(covered.items())), outside))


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
    print("cells with two copies under %d um: %d" % (limit, sum(1 for entry in closest if entry[0] < limit)))
if not closest:
    print("FAIL %s: no sequential cells found in the lanes" % arguments.def_file)
    sys.exit(1)
passed = not close and not incomplete
print("%s %s: %d sequential cells in %d lanes, the closest copies %.2f um apart (at least %.1f), %d under, %d incomplete %s"
      % ("PASS" if passed else "FAIL", arguments.def_file, len(closest), arguments.lanes, closest[0][0],
         arguments.min_spacing, len(close), len(incomplete), incomplete[:3]))
sys.exit(0 if passed else 1)
