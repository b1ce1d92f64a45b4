set -uo pipefail

mkdir -p build/ci
passed=0
failed=0

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name failed (exit $status), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# FUNCTION AND FLOW SIDE BY SIDE
# Six threads for the testbench and mutants, eight for the flow.
make function SIGNOFF_CORES=6 >build/ci/function.log 2>&1 &
function_job=$!
make flow-place >build/ci/flow.log 2>&1 &
flow_job=$!

wait $function_job
function_status=$?
grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|figures:' build/ci/function.log || true
record function $function_status

wait $flow_job
flow_status=$?
grep -E '^flow: |^(floorplan|place|scan|taps): ' build/ci/flow.log || true
record flow $flow_status

# CONSTRAINTS, TAPS AND FLOORPLAN ON THE PLACED DATABASE
if [ $flow_status -eq 0 ]; then
  make early SIGNOFF_CORES=8 >build/ci/early.log 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' build/ci/early.log || true
  record early $status

  make check-floorplan >build/ci/check_floorplan.log 2>&1
  status=$?
  grep -E '^(PASS|FAIL)' build/ci/check_floorplan.log || true
  record check_floorplan $status
else
  echo "ci: early and check_floorplan need the placed database"
  failed=$((failed + 2))
fi

make check-xprop >build/ci/check_xprop.log 2>&1
record check_xprop $?

make check-def-wire-ends >build/ci/check_def_wire_ends.log 2>&1
status=$?
grep -E '^DEF WIRE ENDS CHECK' build/ci/check_def_wire_ends.log || true
record check_def_wire_ends $status

make check-xprop-fault >build/ci/check_xprop_fault.log 2>&1
status=$?
grep -E '^XPROP FAULT CHECK' build/ci/check_xprop_fault.log || true
record check_xprop_fault $status

make check-last-slot >build/ci/check_last_slot.log 2>&1
status=$?
grep -E '^LAST SLOT' build/ci/check_last_slot.log || true
record check_last_slot $status

make check-last-slot-fault >build/ci/check_last_slot_fault.log 2>&1
status=$?
grep -E '^LAST SLOT FAULT CHECK' build/ci/check_last_slot_fault.log || true
record check_last_slot_fault $status

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
