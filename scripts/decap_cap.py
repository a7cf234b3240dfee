import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Measures the supply capacitance of decoupling cells with the kit's device models.")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--netlist", required=True, help="the kit's SPICE netlist of the standard cells")
parser.add_argument("--models", required=True, help="the kit's libs.tech/ngspice folder")
parser.add_argument("--slow-liberty", required=True)
parser.add_argument("--typ-liberty", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--ngspice", default="ngspice")
arguments = parser.parse_args()


def fail(message):
    print("FAIL decap capacitance: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_file(path, what):
    if not os.path.isfile(path):
        fail("missing %s %s" % (what, path))
    with open(path) as handle:
        return handle.read()


# CONDITIONS
# name: MOS corner section of cornerMOSlv.lib, temperature in C, supply in V
CONDITIONS = {
    "slow_1p2": ("mos_ss", 125, 1.2),
    "typ_1p2": ("mos_tt", 25, 1.2),
    "slow_1p08": ("mos_ss", 125, 1.08),
}
LIBERTY_CONDITION = {"slow": "slow_1p08", "typ": "typ_1p2"}

# The supply is held at its DC bias and a 1 V small signal is applied on it
# in an AC analysis, so C = -Im(I) / (2 pi f) is the incremental capacitance
# at that bias, with the gates inverted as in operation. The PSP models are
# quasi-static, so the figure must not depend on frequency: the three points
# must agree within FREQUENCY_SPREAD, and their mean is reported.
FREQUENCIES = (1e6, 1e7, 1e8)
FREQUENCY_SPREAD = 0.03

# Thin-oxide gate capacitance lies near 12 fF/um2 in this kit. A figure far
# outside this range means a wrong model, corner or netlist.
MIN_CAP_FF = 1.0
GATE_DENSITY_RANGE = (6.0, 20.0)

# The Liberty leakage is the gate tunnelling that the models give at the
# library's own corner, so the DC supply current of the matching condition
# must agree with it.
LEAKAGE_TOLERANCE = 0.1

# KIT FILES
models = os.path.abspath(arguments.models)
corner_library = os.path.join(models, "models", "cornerMOSlv.lib")
spice_init = os.path.join(models, ".spiceinit")
for path in [corner_library, spice_init] + [os.path.join(models, "osdi", name) for name in ("psp103.osdi", "psp103_nqs.osdi")]:
    if not os.path.isfile(path):
        fail("missing model file %s" % path)
if shutil.which(arguments.ngspice) is None:
    fail("ngspice not found as %s" % arguments.ngspice)

# The kit's .spiceinit loads the compiled models from $PDK_ROOT/$PDK.
kit = os.path.dirname(os.path.dirname(models))
environment = dict(os.environ, PDK_ROOT=os.path.dirname(kit), PDK=os.path.basename(kit), OMP_NUM_THREADS="1")

SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def spice_number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?[0-9]+)?)(meg|[tgkmunpf])?", text.lower())
    if match is None:
        fail("cannot read the number %s in the netlist" % text)
    return float(match.group(1)) * SCALE[match.group(2) or ""]


# TRANSISTOR NETLISTS
netlist_text = read_file(arguments.netlist, "netlist")
subcircuits = {}
gate_areas = {}
transistor_counts = {}
for cell in arguments.cells:
    match = re.search(r"^\.subckt\s+%s\s+(.*?)^\.ends\b[^\n]*\n" % re.escape(cell), netlist_text,
                      re.IGNORECASE | re.MULTILINE | re.DOTALL)
    if match is None:
        fail("cell %s not found in %s" % (cell, arguments.netlist))
    block = match.group(0)
    ports = match.group(1).splitlines()[0].split()
    if [port.upper() for port in ports] != ["VDD", "VSS"]:
        fail("cell %s has ports %s, not VDD VSS" % (cell, " ".join(ports)))
    subcircuits[cell] = block
    gate_areas[cell] = 0.0
    transistor_counts[cell] = 0
    for line in block.replace("\n+", " ").splitlines():
        if not re.match(r"^[xm]\S*\s+\S+\s+\S+\s+\S+\s+\S+\s+sg13_lv_[np]mos\b", line, re.IGNORECASE):
            continue
        values = dict((key.lower(), spice_number(value)) for key, value in re.findall(r"\b(w|l|m)=(\S+)", line, re.IGNORECASE))
        if "w" not in values or "l" not in values:
            fail("cannot read w and l of %s in %s" % (line.split()[0], cell))
        gate_areas[cell] += values["w"] * values["l"] * values.get("m", 1.0) * 1e12
        transistor_counts[cell] += 1

# CELL SIZES
lef_text = read_file(arguments.lef, "LEF")
sizes = {}
for cell in arguments.cells:
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(cell), re.escape(cell)), lef_text, re.MULTILINE | re.DOTALL)
    size = match and re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), re.MULTILINE)
    if not size:
        fail("no SIZE of %s in %s" % (cell, arguments.lef))
    sizes[cell] = (float(size.group(1)), float(size.group(2)))

# LEAKAGE
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
leakages = {cell: {} for cell in arguments.cells}
for grade, path in (("slow", arguments.slow_liberty), ("typ", arguments.typ_liberty)):
    liberty_text = read_file(path, "Liberty")
    unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?([0-9.]+)\s*(W|mW|uW|nW|pW|fW)\"?\s*;", liberty_text, re.MULTILINE)
    if unit is None:
        fail("no leakage_power_unit in %s" % path)
    scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
    for cell in arguments.cells:
        start = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), liberty_text, re.MULTILINE)
        if start is None:
            fail("cell %s not found in %s" % (cell, path))
        depth = 0
        for index in range(start.end() - 1, len(liberty_text)):
            depth += {"{": 1, "}": -1}.get(liberty_text[index], 0)
            if depth == 0:
                break
        body = liberty_text[start.end():index]
        body_top = body
        while re.search(r"\{[^{}]*\}", body_top):
            body_top = re.sub(r"\{[^{}]*\}", "", body_top)
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", body_top, re.MULTILINE)
        area = re.search(r"^\s*area\s*:\s*([-+0-9.eE]+)\s*;", body_top, re.MULTILINE)
        if leakage is None or area is None:
            fail("no cell_leakage_power or area of %s in %s" % (cell, path))
        width, height = sizes[cell]
        if abs(float(area.group(1)) - width * height) > 0.01:
            fail("%s: area %s in %s against %.4f um2 in the LEF" % (cell, area.group(1), path, width * height))
        leakages[cell][grade] = float(leakage.group(1)) * scale

# DECKS
spice_dir = os.path.join(arguments.output, "spice")
os.makedirs(spice_dir, exist_ok=True)
for name in ("decap_cap.json", "decap_cap.txt"):
    if os.path.exists(os.path.join(arguments.output, name)):
        os.remove(os.path.join(arguments.output, name))
shutil.copy(spice_init, os.path.join(spice_dir, ".spiceinit"))
with open(os.path.join(spice_dir, "cells.spice"), "w") as handle:
    handle.write("".join(subcircuits[cell] for cell in arguments.cells))


def read_table(path, columns):
    if not os.path.isfile(path):
        fail("ngspice wrote no %s" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = lines[0].split()
    rows = []
    for line in lines[1:]:
        if not line.strip():
            continue
        try:
            rows.append([float(value) for value in line.split()])
        except ValueError:
            fail("cannot read the line '%s' of %s" % (line.strip(), path))
    if header[1:] != columns or any(len(row) != len(header) for row in rows):
        fail("unexpected columns in %s: %s" % (path, " ".join(header)))
    return rows


capacitances = {cell: {} for cell in arguments.cells}
spreads = {cell: {} for cell in arguments.cells}
model_leakages = {cell: {} for cell in arguments.cells}
for condition, (section, temperature, supply) in CONDITIONS.items():
    deck = os.path.join(spice_dir, "%s.sp" % condition)
    sources = ["v%d" % index for index in range(len(arguments.cells))]
    for name in ("op", "ac", "log"):
        path = os.path.join(spice_dir, "%s.%s" % (condition, name))
        if os.path.exists(path):
            os.remove(path)
    with open(deck, "w") as handle:
        handle.write("* Decap cell supply capacitance, %s, %s %d C %.2f V\n" % (condition, section, temperature, supply))
        handle.write(".lib %s %s\n" % (corner_library, section))
        handle.write(".include cells.spice\n")
        handle.write(".temp %d\n" % temperature)
        for index, cell in enumerate(arguments.cells):
            handle.write("v%d supply%d 0 dc %g ac 1\n" % (index, index, supply))
            handle.write("x%d supply%d 0 %s\n" % (index, index, cell))
        currents = " ".join("i(%s)" % source for source in sources)
        handle.write(".control\nset wr_singlescale\nset wr_vecnames\n")
        handle.write("op\nwrdata %s.op %s\n" % (condition, currents))
        handle.write("ac dec 1 %g %g\nwrdata %s.ac %s\n" % (FREQUENCIES[0], FREQUENCIES[-1], condition, currents))
        handle.write(".endc\n.end\n")

    try:
        run = subprocess.run([arguments.ngspice, "-b", os.path.basename(deck)], cwd=spice_dir, env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, timeout=120)
    except subprocess.TimeoutExpired:
        fail("ngspice timed out on %s" % deck)
    log = os.path.join(spice_dir, "%s.log" % condition)
    with open(log, "w") as handle:
        handle.write(run.stdout)
    problems = [line.strip() for line in run.stdout.splitlines()
                if re.search(r"error|warning|unknown|ignored|singular|too small|abort", line, re.IGNORECASE)]
    if run.returncode != 0 or problems:
        fail("ngspice on %s ended with status %d: %s (see %s)" % (deck, run.returncode, "; ".join(problems[:3]), log))
    if "Doing analysis at TEMP = %f" % temperature not in run.stdout:
        fail("ngspice did not report the analysis at %d C in %s" % (temperature, log))

    # Supply current at the bias point
    rows = read_table(os.path.join(spice_dir, "%s.op" % condition), ["i(%s)" % source for source in sources])
    if len(rows) != 1:
        fail("expected one bias point in %s.op" % condition)
    for index, cell in enumerate(arguments.cells):
        model_leakages[cell][condition] = -rows[0][1 + index] * supply

    # Capacitance at each frequency
    rows = read_table(os.path.join(spice_dir, "%s.ac" % condition), [name for source in sources for name in ["i(%s)" % source] * 2])
    frequencies = [row[0] for row in rows]
    if len(rows) != len(FREQUENCIES) or any(abs(found / wanted - 1) > 1e-6 for found, wanted in zip(frequencies, FREQUENCIES)):
        fail("expected frequencies %s in %s.ac, found %s" % (FREQUENCIES, condition, frequencies))
    for index, cell in enumerate(arguments.cells):
        values = [-row[2 + 2 * index] / (2 * math.pi * row[0]) * 1e15 for row in rows]
        for frequency, value in zip(FREQUENCIES, values):
            if not value > MIN_CAP_FF:
                fail("%s at %s: capacitance %.4g fF at %g MHz is not above %g fF"
                     % (cell, condition, value + 0.0, frequency / 1e6, MIN_CAP_FF))
        mean = sum(values) / len(values)
        spread = (max(values) - min(values)) / mean
        if spread > FREQUENCY_SPREAD:
            fail("%s at %s: capacitance varies by %.1f%% over %s Hz" % (cell, condition, 100 * spread, FREQUENCIES))
        density = mean / gate_areas[cell] if gate_areas[cell] > 0 else 0.0
        if not GATE_DENSITY_RANGE[0] <= density <= GATE_DENSITY_RANGE[1]:
            fail("%s at %s: %.2f fF on %.3f um2 of gate is %.2f fF/um2, outside %s"
                 % (cell, condition, mean, gate_areas[cell], density, GATE_DENSITY_RANGE))
        capacitances[cell][condition] = mean
        spreads[cell][condition] = spread

# Liberty against the models
for cell in arguments.cells:
    for grade, condition in LIBERTY_CONDITION.items():
        library, model = leakages[cell][grade], model_leakages[cell][condition]
        if not library > 0 or abs(model / library - 1) > LEAKAGE_TOLERANCE:
            fail("%s: %s leakage %.4g W in the Liberty against %.4g W from the models at %s"
                 % (cell, grade, library, model, condition))

# RESULTS
method = ("AC analysis of each cell's transistor netlist from the kit's SPICE netlist with the kit's PSP models, "
          "1 V small signal on the DC supply bias, C = -Im(I) / (2 pi f) averaged over %s MHz, which agree within %g%%. "
          "slow: mos_ss at 125 C, typ: mos_tt at 25 C. Leakage is the cell_leakage_power of the kit's Liberty "
          "(slow 1.08 V 125 C, typ 1.2 V 25 C), checked within %g%% against the models' DC supply current."
          % (", ".join("%g" % (frequency / 1e6) for frequency in FREQUENCIES), 100 * FREQUENCY_SPREAD, 100 * LEAKAGE_TOLERANCE))
result = {"cells": {}, "method": method}
for cell in arguments.cells:
    width, height = sizes[cell]
    result["cells"][cell] = {
        "width_um": width,
        "height_um": height,
        "cap_fF": {condition: round(capacitances[cell][condition], 3) for condition in CONDITIONS},
        "leakage_W": {grade: leakages[cell][grade] for grade in ("slow", "typ")},
    }
with open(os.path.join(arguments.output, "decap_cap.json"), "w") as handle:
    json.dump(result, handle, indent=2)
    handle.write("\n")

lines = ["%-16s %-10s %8s %14s %14s %10s %14s"
         % ("cell", "condition", "C fF", "fF/um2 cell", "fF/um2 gate", "spread", "model leak W")]
for cell in arguments.cells:
    width, height = sizes[cell]
    for condition in CONDITIONS:
        value = capacitances[cell][condition]
        lines.append("%-16s %-10s %8.2f %14.3f %14.2f %9.2f%% %14.3e"
                     % (cell, condition, value, value / (width * height), value / gate_areas[cell],
                        100 * spreads[cell][condition], model_leakages[cell][condition]))
lines.append("")
lines.append("%-16s %6s %6s %8s %8s %12s %12s" % ("cell", "W um", "H um", "area um2", "gate um2", "leakage slow", "leakage typ"))
for cell in arguments.cells:
    width, height = sizes[cell]
    lines.append("%-16s %6.2f %6.2f %8.3f %8.3f %10.3e W %10.3e W"
                 % (cell, width, height, width * height, gate_areas[cell], leakages[cell]["slow"], leakages[cell]["typ"]))
lines.append("")
lines.append(method)
with open(os.path.join(arguments.output, "decap_cap.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
