#!/usr/bin/env bash
# Engine bench runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$root"

runs=(
  "+test=workload"
  "+test=gaps +seed=1"
  "+test=gaps +seed=2"
  "+test=registers"
  "+test=compute_reset"
  "+test=register_reset"
  "+test=framing"
  "+test=extremes"
  "+test=ahead"
  "+test=idle"
  "+test=cases"
  "+test=least_pt"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Take the RTL in design.json order, then the bench
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')

# Build once in Verilator, or let the four-state simulator build each run (FOUR_STATE=1)
if [ -n "${FOUR_STATE:-}" ]; then
  build="$build/four_state"
  mkdir -p "$build"
elif [ -z "${SKIP_BUILD:-}" ]; then
  echo "run_bench: building in $build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module iso_top_tb --Mdir "$build/obj_dir" "${sources[@]}" -v "$cells" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "run_bench: build failed"
    exit 1
  }
fi

# Run each plusargs entry as signoff does, with the clock period last
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  if [ -n "${FOUR_STATE:-}" ]; then
    # shellcheck disable=SC2086
    timeout 120 "$root/tools/sim_unit.sh" iso_top_tb --timescale 1ns/1ps "${sources[@]}" -v "$cells" \
      $run +period_ns=0.891 > "$build/$name.log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 60 "$build/obj_dir/Viso_top_tb" $run +period_ns=0.891 > "$build/$name.log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Skip the simulator's closing report
  verdict=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
  printf 'run_bench: %-28s %-10s %5.1f s\n' "$name" "$verdict" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
