import argparse
import statistics
import sys

parser = argparse.ArgumentParser(description="Compares port slacks of a timing view with those of its layout.")
parser.add_argument("view")
parser.add_argument("layout")
parser.add_argument("--label", required=True)
parser.add_argument("--limit", type=float, help="largest difference allowed at any port, in ns")
arguments = parser.parse_args()

CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")

# The views' derate convention: check arcs at the inputs hold the 5% derates,
# delay arcs to the outputs and the clock tree arcs hold none.
CONVENTION = {"input": "derated", "output": "not derated", "clock": "not derated"}


# Each line holds a port, its direction, and its setup and hold slacks with
# the 5% derates and then without them. The line of the clock, of direction
# "clock", holds the latest and earliest insertion in their place.
def read(path):
    ports = {}
    for line in open(path):
        name, direction, *values = line.split()
        if len(values) != 4:
            raise SystemExit("%s: expected four slacks on the line of %s" % (path, name))
        ports[name] = (direction, [None if value == "unconstrained" else float(value) for value in values])
    return ports


view = read(arguments.view)
layout = read(arguments.layout)
clocks = [name for name in layout if layout[name][0] == "clock"]
if clocks != ["clk"] or view.get("clk", ("",))[0] != "clock":
    print("FAIL %s: expected the insertion of clk in both reports, found %s" % (arguments.label, clocks))
    sys.exit(1)
view_clock, layout_clock = view.pop("clk")[1], layout.pop("clk")[1]
missing = sorted(set(layout) ^ set(view))
one_sided = sorted(name for name in set(layout) & set(view)
                   if [value is None for value in layout[name][1]] != [value is None for value in view[name][1]])
if missing or one_sided or not layout:
    print("FAIL %s: ports in one report only %s, constrained in one only %s" % (arguments.label, missing[:5], one_sided[:5]))
    sys.exit(1)
unconstrained = sorted(name for name in layout if None in layout[name][1])
print("%s: %d ports unconstrained in both, such as %s" % (arguments.label, len(unconstrained), unconstrained[:2]))
for name in unconstrained:
    del layout[name], view[name]

# ERRORS AS TIMED FROM ABOVE
# The view with the level above's derates against the layout as signed off
beyond = []
for direction in DIRECTIONS:
    names = [name for name in layout if layout[name][0] == direction]
    if not names:
        continue
    for index, check in enumerate(CHECKS):
        errors = sorted((view[name][1][index] - layout[name][1][index], name) for name in names)
        worst = max(abs(error) for error, _ in errors)
        print("%s %ss %s: %d ports, view minus layout from %+.3f (%s) to %+.3f (%s) ns, worst %.3f, %d within 10 ps"
              % (arguments.label, direction, check, len(errors), errors[0][0], errors[0][1], errors[-1][0], errors[-1][1],
                 worst, sum(1 for error, _ in errors if abs(error) <= 0.010)))
        if arguments.limit is not None:
            beyond += [(abs(error), name, check) for error, name in errors if abs(error) > arguments.limit]

for index, check in enumerate(CHECKS):
    print("%s %s: worst port slack, layout %+.3f, view %+.3f"
          % (arguments.label, check, min(layout[name][1][index] for name in layout),
             min(view[name][1][index] for name in view)))

# DERATES HELD IN THE VIEW
# The view alone, without derates, lies closer to the layout with derates
# where its arcs already hold them, and closer to the layout without them
# where they do not.
broken = []
for direction in DIRECTIONS:
    names = [name for name in layout if layout[name][0] == direction]
    if not names:
        continue
    for index, check in enumerate(CHECKS):
        with_derates = statistics.median(abs(view[name][1][index + 2] - layout[name][1][index]) for name in names)
        without = statistics.median(abs(view[name][1][index + 2] - layout[name][1][index + 2]) for name in names)
        held = "derated" if with_derates < without else "not derated"
        print("%s %s %s arcs: view alone against the layout with derates %.3f, without %.3f ns (median), %s"
              % (arguments.label, direction, check, with_derates, without, held))
        if held != CONVENTION[direction]:
            broken.append("%s %s arcs %s" % (direction, check, held))

# The level above adds the view's clock tree arcs to the insertion at its
# clock pin as they stand, without its own derates.
with_derates = abs(view_clock[2] - layout_clock[0]) + abs(view_clock[3] - layout_clock[1])
without = abs(view_clock[2] - layout_clock[2]) + abs(view_clock[3] - layout_clock[3])
held = "derated" if with_derates < without else "not derated"
print("%s clock tree arcs: view %.3f to %.3f, layout with derates %.3f to %.3f, without %.3f to %.3f ns, %s"
      % (arguments.label, view_clock[3], view_clock[2], layout_clock[1], layout_clock[0],
         layout_clock[3], layout_clock[2], held))
if held != CONVENTION["clock"]:
    broken.append("clock tree arcs %s" % held)

if broken:
    print("FAIL %s: against the convention, %s" % (arguments.label, ", ".join(broken)))
if beyond:
    beyond.sort(reverse=True)
    print("FAIL %s: %d port checks differ by more than %.3f ns, the worst %s %s by %.3f ns"
          % (arguments.label, len(beyond), arguments.limit, beyond[0][1], beyond[0][2], beyond[0][0]))
if broken or beyond:
    sys.exit(1)
