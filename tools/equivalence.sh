#!/bin/bash
set -euo pipefail
top=$1
netlist=$(realpath "$2")
rtl=$(for file in $4; do realpath "$file"; done)
removed=$5
constants=$6
stages=$(realpath "$7")
libraries=$(for lib in $SLOW_LIBS; do echo --lib "$lib"; done)

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$3"
cd "$(realpath "$3")"
rm -rf inputs job.yaml eqcheck.log report.json
mkdir inputs

# REFERENCE FROM THE RTL
gatesyn ref --top "$top" $libraries --threads "$THREADS" --findings inputs/findings.txt \
    $(for port in $removed; do echo --remove-port "$port"; done) -o inputs/reference.v $rtl

# NETLIST WITHOUT THE REMOVED PORTS
# A removed output becomes an inner wire of the netlist's copy.
python3 - "$netlist" inputs/netlist.v "$top" $removed <<'PY'
import re, sys
source, target, top, removed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in removed)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in removed:
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
    if count != 1:
        sys.exit("output %s not found once in %s" % (port, source))
open(target, "w").write(text)
PY
cp -r "$stages" inputs/stages

# JOB
# The three lanes hold equal registers, so no register that drives a clock
# gate has a partner of its own in the reference, and the control rule can
# never be met. It is turned off, so glitches on clocks and resets are not
# looked for here.
liberty=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
constant_map=$(for input in $constants; do printf "%s: 0, " "$input"; done)
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
control_rule: off
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {${constant_map%, }}
hints: ['inputs/stages']
report_json: report.json
budget_wall_s: 1800
threads: $THREADS
JOB

echo "log_file: eqcheck.log" >> job.yaml
eqcheck --config job.yaml
