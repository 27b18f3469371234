#!/bin/bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

level=$1
netlist=$2
work=$(realpath -m "$3")
shift 3
mkdir -p "$work/in"
echo "equivalence: $level, netlist $netlist"

# Write the reference without the scan outputs, which the RTL ties low
library_options=$(printf -- "--lib %s " $LIBERTY_SLOW)
gatesyn ref --top "$level" $library_options --remove-port scan_out \
  -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Take the scan outputs off a copy of the netlist too
python3 - "$netlist" "$work/in/netlist.v" "$level" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top} (")
header_end = text.index(");", start)
header = re.sub(r"\s*\\?scan_out\s*,", "", text[start:header_end])
header = re.sub(r",\s*\\?scan_out\s*$", "", header)
text = text[:start] + header + text[header_end:]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
PYTHON

# Prove the netlist in the function mode, with the scan enable held low
libraries=$(printf "'%s', " $LIBERTY_SLOW)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: ${EQUIVALENCE_WALL:-1200}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'equivalence.log'
YAML
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  tail -3 run.log
  echo "equivalence: PASS ($level)"
else
  status=$?
  tail -20 run.log
  echo "equivalence: FAIL ($level, exit $status)"
  exit 1
fi
