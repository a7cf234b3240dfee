import argparse
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Writes the hand-off folder's manifest and checks that its views stand alone.")
parser.add_argument("folder")
parser.add_argument("--run", required=True, help="the run whose layouts and sign-off the views come from")
parser.add_argument("--grade", required=True, action="append",
                    help="a speed grade and its clock period in ns, as MHZ=NS; once a grade")
arguments = parser.parse_args()

# KINDS
# Each file's level, kind and corner or mode follow from its name.
KINDS = [
    (r"^l2t_top\.gds$", "l2t_top", "GDS, full stream with the banks, SRAMs and cells merged", "-"),
    (r"^l2t_top\.lef$", "l2t_top", "abstract, supply pins at the TopMetal2 taps", "-"),
    (r"^l2t_top_(slow|typ|fast)\.lib$", "l2t_top", "Liberty timing model, functional mode", None),
    (r"^l2t_top\.v$", "l2t_top", "netlist", "-"),
    (r"^l2t_top_(\w+)\.spef$", "l2t_top", "SPEF of the top's wires", None),
    (r"^l2t_top_(\d+\.\w+)\.sdc$", "l2t_top", "SDC written on the final layout at the grade's period", None),
    (r"^l2t_bank\.lef$", "l2t_bank", "partition abstract", "-"),
    (r"^l2t_bank_(slow|typ|fast)\.lib$", "l2t_bank", "Liberty timing model, functional mode", None),
    (r"^l2t_bank\.v$", "l2t_bank", "netlist", "-"),
    (r"^l2t_bank_(slow|typ|fast)\.spef$", "l2t_bank", "SPEF of the bank's wires", None),
    (r"^l2t\.upf$", "l2t_top", "power intent", "-"),
]
MACHINE_PATHS = re.compile(r"(/opt/|/var/|/work/|/tmp/|/home/|/root/|^\s*source\s)", re.M)

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()
grades = {}
for grade in arguments.grade:
    if not re.match(r"^\d+=\d+(\.\d+)?$", grade):
        sys.exit("--grade %r is not MHZ=NS" % grade)
    mhz, period = grade.split("=")
    grades[mhz] = float(period)
lines = ["# l2t_top hand-off views, one macro for %s" % " and ".join("%s MHz" % mhz for mhz in grades),
         "# clk period %s" % ", ".join("%g ns at %s MHz (SDC l2t_top_%s.*.sdc)" % (grades[mhz], mhz, mhz) for mhz in grades),
         "# commit %s%s, run %s" % (commit, " with local changes" if changed else "", arguments.run),
         "# SRAM timing comes from the kit's Liberty at all three corners; no view rests on a typical-only model.",
         "# file | level | kind | corner, or grade and mode | sha256"]
faults = []
for name in sorted(os.listdir(arguments.folder)):
    if name == "MANIFEST.txt":
        continue
    path = os.path.join(arguments.folder, name)
    for pattern, level, kind, variant in KINDS:
        match = re.match(pattern, name)
        if match:
            break
    else:
        faults.append("%s: a file of no known kind" % name)
        continue
    if name.endswith((".sdc", ".upf", ".lef", ".lib")):
        text = open(path, errors="replace").read()
        found = MACHINE_PATHS.search(text)
        if found:
            faults.append("%s: refers to %r, so it does not stand alone" % (name, found.group(0).strip()))
    # The shift mode times scan_clk alone; every other mode times clk at the grade's period.
    if kind.startswith("SDC"):
        mhz, mode = match.group(1).split(".")
        periods = [float(period) for period in re.findall(r"create_clock -name clk -period (\S+)", open(path).read())]
        wanted = 0 if mode == "scan_shift" else 1
        if mhz not in grades:
            faults.append("%s: no grade of %s MHz was named" % (name, mhz))
        elif len(periods) != wanted or any(abs(period - grades[mhz]) > 5e-4 for period in periods):
            faults.append("%s: clk period %s, where %s" % (name, periods or "none",
                          "none is timed" if not wanted else "the grade's is %g ns" % grades[mhz]))
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    lines.append("%s | %s | %s | %s | %s" % (name, level, kind, variant or match.group(1), digest))
for wanted in ["l2t_top.gds", "l2t_top.lef", "l2t_top_slow.lib", "l2t_top_typ.lib", "l2t_top_fast.lib",
               "l2t_top.v", "l2t_bank.lef", "l2t.upf"] + ["l2t_top_%s.func.sdc" % mhz for mhz in grades]:
    if not os.path.exists(os.path.join(arguments.folder, wanted)):
        faults.append("%s: missing" % wanted)
open(os.path.join(arguments.folder, "MANIFEST.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
for fault in faults:
    print("FAIL %s" % fault)
print("%s hand-off: %d files%s" % ("FAIL" if faults else "PASS", len(lines) - 5, "" if not faults else ", %d faults" % len(faults)))
sys.exit(1 if faults else 0)
