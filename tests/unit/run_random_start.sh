#!/usr/bin/env bash
# The engine bench from random start states of the engine, in the simulator.
#
# Each run starts every register and memory word inside iso_top at a value
# drawn from its seed, as at power-up or after a scan test, then runs a test
# of the engine bench unchanged. The bench asserts both resets before the
# first clk edge and holds them for 6 cycles, so every register must take its
# reset value, and the test then checks the registers' reset values
# (registers) or every result against the reference model (workload). A
# register that its reset leaves alone shows up when a seed draws a value
# that the reset would have cleared.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build in BUILD_DIR and read the design from RTL_DIR if given
build=${BUILD_DIR:-$root/build/unit_random_start}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || { echo "run_random_start: no design folder"; exit 1; }
mkdir -p "$build"

# Tests of the engine bench, seeds of the start state, runs side by side
tests=(workload registers)
read -r -a seeds <<< "${SEEDS:-$(seq -s ' ' 1 32)}"
jobs=${JOBS:-3}

# List the engine in design order, then the memory model and the engine bench
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
[ ${#design[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || { echo "run_random_start: design.json lists no sources"; exit 1; }
sources=()
for file in "${design[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
for file in "${bench[@]}"; do
  sources+=("$root/$file")
done
for file in "${sources[@]}" "$cells"; do
  [ -f "$file" ] || { echo "run_random_start: missing $file"; exit 1; }
done

echo "run_random_start: design from $rtl"
echo "run_random_start: ${#tests[@]} tests x ${#seeds[@]} seeds, $jobs runs side by side, logs in $build"

# One run: its own folder, a time limit, and a pass only with exit 0 and the
# bench's pass line as its last verdict
run_one() {
  local test=$1 seed=$2 folder="$build/$1_$2" status=0
  rm -rf "$folder"
  mkdir -p "$folder"
  (cd "$folder" && timeout 300 "$root/tools/sim_netlist_random.sh" "$seed" iso_top --top iso_top_tb \
    --timescale 1ns/1ps "${sources[@]}" -v "$cells" +test="$test" +seed="$seed" +period_ns=0.891) \
    > "$folder/run.log" 2>&1 || status=$?
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$folder/run.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "pass $test seed $seed" > "$folder/verdict"
  else
    {
      echo "FAIL $test seed $seed (exit $status, verdict '${verdict:-missing}')"
      grep -m 3 '^ERROR' "$folder/run.log" | sed 's/^/       /'
    } > "$folder/verdict"
  fi
}

running=0
for test in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    run_one "$test" "$seed" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Count: every run must have left a verdict
passed=0
failed=0
for test in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    verdict_file="$build/${test}_${seed}/verdict"
    if [ -f "$verdict_file" ] && grep -q '^pass ' "$verdict_file"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      if [ -f "$verdict_file" ]; then sed 's/^/run_random_start: /' "$verdict_file"
      else echo "run_random_start: FAIL $test seed $seed (no verdict)"; fi
    fi
  done
done
echo "run_random_start: $passed runs passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $(( ${#tests[@]} * ${#seeds[@]} )) ] || { echo "run_random_start: failed"; exit 1; }
echo "run_random_start: passed"
