#!/usr/bin/env bash
# Unknown values at the top's outputs after reset, in four states
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/checks/xcheck}
design=${XCHECK_DESIGN:-design.json}
bench=${XCHECK_BENCH:-tests/xcheck/iso_top_xcheck_tb.sv}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
cd "$root"

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# Take the RTL in the design file's order, the memory model and the bench
[ -f "$design" ] || fail "missing design file $design"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#sources[@]} -gt 0 ] || fail "$design lists no sources"
mapfile -t memory < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" \
  | grep -E '(^|/)(iso_memory_trace_pkg|fakeram7_64x256)\.sv$')
[ ${#memory[@]} -eq 2 ] || fail "$design names ${#memory[@]} of the two memory model files"

# Take a source of the same name from XCHECK_SOURCES_FROM, such as a faulty copy
if [ -n "${XCHECK_SOURCES_FROM:-}" ]; then
  for i in "${!sources[@]}"; do
    copy="$XCHECK_SOURCES_FROM/$(basename "${sources[$i]}")"
    if [ -f "$copy" ]; then
      echo "xcheck: ${sources[$i]} replaced by $copy"
      sources[$i]=$copy
    fi
  done
fi
for file in "${sources[@]}" "${memory[@]}" "$bench" "$cells"; do
  [ -f "$file" ] || fail "missing $file"
done

# Run from X, the simulator's default start
echo "xcheck: simulating $bench on the RTL of $design, log in $work/xcheck.log"
start=$(date +%s)
timeout 600 "$root/tools/sim_unit.sh" iso_top_xcheck_tb --seed 1 --timescale 1ns/1ps \
  "${sources[@]}" "${memory[@]}" "$bench" -v "$cells" \
  > "$work/xcheck.log" 2>&1
status=$?
echo "xcheck: simulator exit $status after $(( $(date +%s) - start )) s"
grep -E "^(ERROR|register|region|resets|checks|compute|both|[0-9]+ (clk|errors))" "$work/xcheck.log" | head -40 | sed 's/^/  /'

[ $status -eq 0 ] || fail "simulator exit $status"
verdict=$(grep -E "^XCHECK (PASS|FAIL)$" "$work/xcheck.log")
[ "$verdict" = "XCHECK PASS" ] || fail "bench verdict '${verdict:-missing}'"
grep -q "^0 errors$" "$work/xcheck.log" || fail "no error count from the bench"
echo "XCHECK PASS"
