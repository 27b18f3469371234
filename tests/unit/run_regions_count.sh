#!/usr/bin/env bash
# REGIONS count unit run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Build in BUILD_DIR if given
build=${BUILD_DIR:-$root/build/unit_regions_count}
mkdir -p "$build"

# Take another release's RTL from RTL_DIR
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# List the engine in design order, then the memory model and the bench
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${design[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
sources+=(
  "$root/tb/iso_memory_trace_pkg.sv"
  "$root/tb/fakeram7_64x256.sv"
  "$root/tests/unit/iso_regions_count_tb.sv"
)

# Build the bench
# The clock gates are the library cell, so the sequential cells are read too.
echo "run_regions_count: building in $build"
echo "run_regions_count: RTL from $rtl"
verilator --binary --timing --assert -j 4 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module iso_regions_count_tb -Mdir "$build/obj" -o iso_regions_count_tb \
  "${sources[@]}" -v "$cells" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_regions_count: build failed"
  exit 1
}

# Run it under a time limit
echo "run_regions_count: running"
status=0
timeout 60 "$build/obj/iso_regions_count_tb" | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$build/run.log"; then
  echo "run_regions_count: failed"
  exit 1
fi

# Run it again in the four-state simulator
echo "run_regions_count: running in the simulator"
status=0
(cd "$build" && timeout 180 "$root/tools/sim_unit.sh" iso_regions_count_tb --timescale 1ps/1ps "${sources[@]}" -v "$cells") \
  > "$build/simulator.log" 2>&1 || status=$?
tail -n 2 "$build/simulator.log"
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$build/simulator.log"; then
  echo "run_regions_count: failed in the simulator"
  exit 1
fi
echo "run_regions_count: passed"
