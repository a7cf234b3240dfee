import argparse
import re
import sys

from check_floorplan import read_def, read_lef

parser = argparse.ArgumentParser(description="Counts the spare cells of a layout apart from the function's cells.")
parser.add_argument("--def", dest="def_files", nargs="+", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

# Standard cells only: SRAMs are left out, and so are fill, decap and antenna
# cells, which have no function.
CELLS = re.compile(r"^sg13g2_")
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna)")

_, _, cells = read_lef(arguments.lef)
for path in arguments.def_files:
    design = read_def(path)
    counts = {"spare": [0, 0.0, 0], "function": [0, 0.0, 0]}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells or not CELLS.match(master) or SKIPPED.match(master):
            continue
        width, height = cells[master]["size"]
        kind = "spare" if name.startswith("spare_") else "function"
        counts[kind][0] += 1
        counts[kind][1] += width * height
        if master.startswith("sg13g2_sdf"):
            counts[kind][2] += 1
    if counts["spare"][0] == 0 or counts["function"][0] == 0:
        print("FAIL %s: %d spare and %d function cells" % (path, counts["spare"][0], counts["function"][0]))
        sys.exit(1)
    total = counts["spare"][1] + counts["function"][1]
    for kind in ("spare", "function"):
        number, area, flops = counts[kind]
        print("%s: %s cells %d (%d scan flops), %.1f um2, %.2f%% of the cell area"
              % (path, kind, number, flops, area, 100.0 * area / total))
