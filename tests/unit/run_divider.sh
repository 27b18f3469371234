#!/bin/bash
# Ratio divider unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_divider
rtl=("$root/rtl/iso_pkg.sv" "$root/rtl/iso_divider.sv")
bench=$root/tests/unit/iso_divider_tb.sv
mkdir -p "$build"

# Check a run log for the bench verdict
verdict() {
  local verdict_line
  verdict_line=$(grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -n 1 || true)
  if [ "$verdict_line" != "BENCH PASS" ]; then
    echo "$2: failed, see $1"
    exit 1
  fi
  echo "$2: passed"
}

# Lint the unit
echo "lint: iso_divider"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module iso_divider "${rtl[@]}"

# Build and run in Verilator
# The package and the unit carry no time unit, so both tools get the bench's one.
echo "verilator: build"
if ! verilator --binary --timing --assert --timescale 1ps/1ps -j 4 \
    --Mdir "$build/verilator" --top-module iso_divider_tb \
    "${rtl[@]}" "$bench" > "$build/verilator_build.log" 2>&1; then
  tail -n 20 "$build/verilator_build.log"
  echo "verilator: build failed"
  exit 1
fi
echo "verilator: run"
"$build/verilator/Viso_divider_tb" +verilator+quiet 2>&1 | tee "$build/verilator_run.log" || true
verdict "$build/verilator_run.log" verilator

# Run in the simulator
echo "simulator: run"
(cd "$build" && "$root/tools/sim_unit.sh" iso_divider_tb --timescale 1ps/1ps "${rtl[@]}" "$bench") 2>&1 | tee "$build/simulator_run.log" || true
verdict "$build/simulator_run.log" simulator

echo "divider unit tests passed"
