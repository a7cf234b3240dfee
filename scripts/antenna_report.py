import argparse
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Summarizes a KLayout antenna report and fails on any marker.")
parser.add_argument("report")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print("FAIL %s: unreadable report (%s)" % (args.report, error))
    sys.exit(1)

# CATEGORIES
# The deck writes every rule as a category, markers or not. A report without
# the cumulative metal rules did not run to its end.
categories = list(dict.fromkeys(category.findtext("name") for category in root.iter("category")))
counts = {name: 0 for name in categories}
items = root.find("items")
if items is not None:
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
        values = [value.text for value in item.iter("value")]
        print("marker %s: %s" % (name, "; ".join(values)[:200]))

required = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2"]
missing = [name for name in required if name not in counts]
for name in categories:
    print("%-18s %d" % (name, counts[name]))
markers = sum(counts.values())
if missing or items is None:
    print("FAIL %s: rules missing from the report %s" % (args.report, missing))
    sys.exit(1)
print("%s %s: %d rules, %d markers" % ("PASS" if markers == 0 else "FAIL", args.report, len(categories), markers))
sys.exit(1 if markers else 0)
