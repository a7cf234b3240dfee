import argparse
import sys

parser = argparse.ArgumentParser(description="Compares port slacks of a timing view with those of its layout.")
parser.add_argument("view")
parser.add_argument("layout")
parser.add_argument("--label", required=True)
arguments = parser.parse_args()


def read(path):
    slacks = {}
    for line in open(path):
        name, setup, hold = line.split()
        slacks[name] = tuple(None if value == "unconstrained" else float(value) for value in (setup, hold))
    return slacks


view = read(arguments.view)
layout = read(arguments.layout)
missing = sorted(set(layout) ^ set(view))
one_sided = sorted(name for name in set(layout) & set(view)
                   if [value is None for value in layout[name]] != [value is None for value in view[name]])
if missing or one_sided or not layout:
    print("FAIL %s: ports in one report only %s, constrained in one only %s" % (arguments.label, missing[:5], one_sided[:5]))
    sys.exit(1)
unconstrained = sorted(name for name in layout if None in layout[name])
print("%s: %d ports unconstrained in both, such as %s" % (arguments.label, len(unconstrained), unconstrained[:2]))
for name in unconstrained:
    del layout[name], view[name]
for index, check in enumerate(("setup", "hold")):
    errors = sorted((view[name][index] - layout[name][index], name) for name in layout)
    print("%s %s: %d ports, view minus layout from %+.3f (%s) to %+.3f (%s) ns, %d within 10 ps"
          % (arguments.label, check, len(errors), errors[0][0], errors[0][1], errors[-1][0], errors[-1][1],
             sum(1 for error, _ in errors if abs(error) <= 0.010)))
    worst = min(layout[name][index] for name in layout)
    print("%s %s: worst port slack, layout %+.3f, view %+.3f" % (arguments.label, check, worst,
                                                                 min(view[name][index] for name in view)))
