#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Judges one report of scripts/flat_timing.tcl.")
parser.add_argument("report")
arguments = parser.parse_args()

DECIMAL = re.compile(r"^-?[0-9]+\.[0-9]+$")
NAMED_LINE = re.compile(r"^NAMED [a-z_]+ bank [0-9]+ (setup|hold) (slack [-+][0-9]+\.[0-9]+|untimed|FAIL) ")
SECTIONS = {"SETUP PATHS": "setup", "HOLD PATHS": "hold", "NAMED PATHS": "named"}


def same_count(field, count):
    try:
        return float(field) == count
    except ValueError:
        return False


# REPORT
section = None
paths = {"setup": 0, "hold": 0}
violated = 0
annotated = False
figures = 0
untimed = 0
failed = 0
named = False
setup = None
hold = None

try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    print("FAIL %s: unreadable (%s)" % (arguments.report, error.strerror))
    sys.exit(1)

for line in lines:
    fields = line.split()
    if line in SECTIONS:
        section = SECTIONS[line]
    if "slack (" in line and section in paths:
        paths[section] += 1
    if "slack (VIOLATED)" in line:
        violated += 1
    if line == "ANNOTATION loaded unannotated drivers 0":
        annotated = True

    # Each named path has a figure, is untimed in its mode, or fails.
    match = NAMED_LINE.match(line)
    if match:
        outcome = match.group(2)
        if outcome == "untimed":
            untimed += 1
        elif outcome == "FAIL":
            failed += 1
        else:
            figures += 1

    # The session's own count of the named paths must agree with the lines.
    if line.startswith("NAMED TOTAL ") and len(fields) == 9:
        named = (same_count(fields[2], figures + untimed + failed) and same_count(fields[4], figures)
                 and same_count(fields[6], untimed) and same_count(fields[8], failed))

    if line.startswith("SUMMARY ") and len(fields) == 13 and DECIMAL.match(fields[5]) and DECIMAL.match(fields[10]):
        setup = fields[5]
        hold = fields[10]

# VERDICT
# A worst slack of 1000 ns or more is the timer's figure for no path at all.
summary = setup is not None
passed = (annotated and paths["setup"] > 0 and paths["hold"] > 0 and not violated and summary
          and 0 <= float(setup) < 1000 and 0 <= float(hold) < 1000 and named and figures > 0 and not failed)
notes = ""
if not annotated:
    notes += ", unannotated or unchecked drivers"
if not summary:
    notes += ", no summary line"
if not named:
    notes += ", named paths incomplete"
print("%s %s: setup WNS %s, hold WNS %s, %d setup and %d hold paths, %d violated, %d named figures, %d untimed, %d named paths failed%s"
      % ("PASS" if passed else "FAIL", arguments.report, setup if summary else "unread", hold if summary else "unread",
         paths["setup"], paths["hold"], violated, figures, untimed, failed, notes))
sys.exit(0 if passed else 1)
