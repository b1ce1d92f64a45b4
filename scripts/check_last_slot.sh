#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
build=${LAST_SLOT_BUILD:-$root/build/checks/last_slot}
bench=$root/tests/cases/last_slot/ic_last_slot_tb.sv
time_limit=${LAST_SLOT_TIME_LIMIT:-60}

fail() {
  echo "LAST SLOT CHECK FAIL: $1"
  exit 1
}

# TOOLS AND FILES
command -v iverilog >/dev/null || fail "iverilog not found"
simulator=$(dirname "$(command -v iverilog)")/vvp
[ -x "$simulator" ] || fail "vvp not found beside $(command -v iverilog)"
command -v timeout >/dev/null || fail "timeout not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "ASAP7 sequential cell model missing: $cells"
[ -f "$bench" ] || fail "bench missing: $bench"
for unit in ic_clock_gate ic_order_queue ic_miss_unit; do
  [ -f "$rtl/$unit.sv" ] || fail "RTL missing: $rtl/$unit.sv"
done
mkdir -p "$build" || fail "cannot create $build"

# BUILD
# Icarus has no concurrent assertions, and the cell model's ifnone paths change no function.
image=$build/ic_last_slot_tb.vvp
rm -f "$image"
iverilog -g2012 -gsupported-assertions -o "$image" -s ic_last_slot_tb \
  "$rtl/ic_clock_gate.sv" "$rtl/ic_order_queue.sv" "$rtl/ic_miss_unit.sv" "$cells" "$bench" \
  > "$build/compile.log" 2>&1
status=$?
grep -vE "ifnone with an edge-sensitive path|constant selects in always_\* processes are not fully supported" "$build/compile.log"
[ $status -eq 0 ] && [ -f "$image" ] || fail "compile error (log in $build/compile.log)"

# RUN
# Arguments go to the bench as plusargs.
timeout "$time_limit" "$simulator" -n "$image" "$@" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit status $status"
verdicts=$(grep -c "^LAST SLOT \(PASS\|FAIL\)" "$build/run.log")
[ "$verdicts" -eq 1 ] || fail "expected one verdict from the bench, found $verdicts"
grep -q "^LAST SLOT PASS" "$build/run.log" || exit 1
