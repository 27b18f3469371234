#!/usr/bin/env bash
# Register port unit run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build in BUILD_DIR and read the design from RTL_DIR if given
build=${BUILD_DIR:-$root/build/unit_regport}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
mkdir -p "$build"

# List the engine in design order, then the memory model and the bench
# The bench runs the engine beside its own bridge to compare the register reset nets.
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${design[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
sources+=(
  "$root/tb/iso_memory_trace_pkg.sv"
  "$root/tb/fakeram7_64x256.sv"
  "$root/tests/unit/iso_regport_tb.sv"
)

# Build the bench
# The bench drives the request with nonblocking assignments and times resets from variables.
echo "run_regport: building in $build"
echo "run_regport: design from $rtl"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-INITIALDLY -Wno-ZERODLY \
  -Wno-SPECIFYIGN --top-module iso_regport_tb -Mdir "$build/obj" -o iso_regport_tb \
  "${sources[@]}" -v "$cells" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_regport: build failed"
  exit 1
}

# Run it under a time limit
echo "run_regport: running"
status=0
timeout 20 "$build/obj/iso_regport_tb" | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$build/run.log"; then
  echo "run_regport: failed"
  exit 1
fi

# Run it again in the four-state simulator
echo "run_regport: running in the simulator"
status=0
(cd "$build" && timeout 60 "$root/tools/sim_unit.sh" iso_regport_tb --timescale 1ps/1ps "${sources[@]}" -v "$cells") \
  > "$build/simulator.log" 2>&1 || status=$?
tail -n 2 "$build/simulator.log"
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$build/simulator.log"; then
  echo "run_regport: failed in the simulator"
  exit 1
fi
echo "run_regport: passed"
