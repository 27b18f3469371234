#!/usr/bin/env bash
# The random start bench must fail on a register that its reset leaves alone.
#
# A copy of the RTL in the build folder loses the reset of the particle
# ingest's delayed framing error flag. Seed 4 draws a start state in which
# that flag is 1 and the compute reset synchronizer's output is already low,
# so the flag holds through the reset and the engine counts a framing error
# that never came once the reset ends: STATUS and FRAME_ERRORS read 1 and the
# results stop. Seed 3 draws the flag at 1 too, but its synchronizer starts
# high, so the flag is overwritten with 0 before the reset acts, and both of
# its runs pass.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit_random_start_selftest}
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"

# Take the reset line out, and fail unless exactly that one line changed
file=$work/rtl/iso_part_ingest.sv
sed -i 's/^\( *\)frame_error_held <= 1'"'"'b0;$/\1;/' "$file"
changed=$(diff "$root/rtl/iso_part_ingest.sv" "$file" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "random start self-test: FAIL (the fault changed $changed lines of iso_part_ingest.sv, not 1)"
  exit 1
fi

status=0
RTL_DIR=$work/rtl BUILD_DIR=$work/runs SEEDS="3 4" bash "$root/tests/unit/run_random_start.sh" > "$work/run.log" 2>&1 || status=$?
grep '^run_random_start: \(FAIL\|[0-9]\)' "$work/run.log"
if [ $status -eq 0 ]; then
  echo "random start self-test: FAIL (the bench passed the faulty RTL)"
  exit 1
fi
for expected in "FAIL workload seed 4" "FAIL registers seed 4" "2 runs passed, 2 failed"; do
  grep -q "^run_random_start: $expected" "$work/run.log" || {
    echo "random start self-test: FAIL (no '$expected' in $work/run.log)"
    exit 1
  }
done
echo "random start self-test: PASS (the bench failed the faulty RTL)"
