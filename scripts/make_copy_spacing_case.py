#!/usr/bin/env python3
import argparse
import math
import sys

from check_floorplan import read_def

parser = argparse.ArgumentParser(
    description="Writes a copy list in which copy 2 of one voted register is the cell placed nearest to its copy 1.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--copies", required=True, help="lines of bank, register, copy and cell")
parser.add_argument("--output", required=True)
parser.add_argument("--bank", default="0")
parser.add_argument("--register", default="iso_q")
arguments = parser.parse_args()

# COPY LIST
entries = [line.split() for line in open(arguments.copies) if line.strip()]
for fields in entries:
    if len(fields) != 4:
        sys.exit("%s: unread line: %s" % (arguments.copies, " ".join(fields)))
own = {fields[2]: fields[3] for fields in entries if fields[0] == arguments.bank and fields[1] == arguments.register}
if sorted(own) != ["0", "1", "2"]:
    sys.exit("bank %s %s: copies %s listed, not 0, 1 and 2" % (arguments.bank, arguments.register, sorted(own)))

# NEIGHBOUR
# The replacement is a cell of copy 1's own type, so that a spare cluster's
# second flop is taken where the ECO placed its copies in spare clusters.
components = read_def(arguments.def_file)["components"]
anchor = components.get(own["1"])
if anchor is None or anchor["x"] is None:
    sys.exit("%s is not a placed cell of %s" % (own["1"], arguments.def_file))
candidates = [
    (math.hypot(component["x"] - anchor["x"], component["y"] - anchor["y"]), name)
    for name, component in components.items()
    if component["master"] == anchor["master"] and component["x"] is not None and name not in own.values()
]
if not candidates:
    sys.exit("no other placed %s in %s" % (anchor["master"], arguments.def_file))
distance, neighbour = min(candidates)

# BAD LIST
with open(arguments.output, "w") as output:
    for fields in entries:
        if fields[0] == arguments.bank and fields[1] == arguments.register and fields[2] == "2":
            fields = fields[:3] + [neighbour]
        output.write(" ".join(fields) + "\n")
print("bank %s %s copy 2: %s in place of %s, %.2f um from copy 1 (%s)"
      % (arguments.bank, arguments.register, neighbour, own["2"], distance, own["1"]))
