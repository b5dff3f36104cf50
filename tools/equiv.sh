#!/bin/bash
# Equivalence check of a netlist against the RTL

set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level down
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in"

# Write the reference from the RTL without the scan outputs, which the RTL
# ties low until the chains are stitched
echo "equivalence: writing the reference of $top"
libs=()
for lib in $LIBERTY; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with scan_out made an inner net
echo "equivalence: copying $netlist"
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(target, "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

# Write the job, with both test pins held at their functional value, since
# the layout joins the inferred clock gates to the test enable. The reference
# has x where the RTL reads past the end of an array (the findings list
# them), and any netlist value may stand there.
quoted=$(for lib in $LIBERTY; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET:-900}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove
echo "equivalence: proving $netlist against the RTL of $top"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|error" eqcheck.out | tail -5
echo "equivalence: exit $status (only 0 passes), log in $work/eqcheck.out"
exit $status
