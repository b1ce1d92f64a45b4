#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scratch=${1:-${FORMAL_MUTANTS_DIR:-$root/build/formal/mutants}}
seconds=${FORMAL_SECONDS:-2700}
ulimit -v 4000000
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)

# CHECKS
# Each row is a name, the model (a miter, or the refill joined to the miss
# unit), the mutant, the switches of the miter, the sby tasks to try in turn
# and the verdict that the check must reach. A proof passes only on PASS of
# pdr or kind. A bounded run that finds no difference is printed but never
# counts as a proof.
checks=(
  "refill_promise  environment  none                -                           pdr           PASS"
  "bad_refill      environment  bad_refill_abort    -                           bmc,pdr       FAIL"
  "m93_env         miter        m93                 ENVIRONMENT=1,INVARIANTS=1  kind,pdr,bmc  PASS"
  "m101_env        miter        m101                ENVIRONMENT=1,INVARIANTS=1  kind,pdr,bmc  PASS"
  "m93_free        miter        m93                 NARROW=1                    bmc           FAIL"
  "bad_slot0       miter        bad_slot0           ENVIRONMENT=0               bmc           FAIL"
  "bad_prefetch    miter        bad_prefetch_first  ENVIRONMENT=0               bmc           FAIL"
)

# MODEL
build_model() {
  local folder=$1 model=$2 mutant=$3 switches=$4
  rm -rf "$folder"
  mkdir -p "$folder"
  ln -s "$root/rtl" "$folder/rtl"
  ln -s "$here/$model.sv" "$folder/$model.sv"
  sed "s/^timeout .*/timeout $seconds/" "$here/$model.sby" > "$folder/$model.sby"
  python3 "$here/mutate.py" "$folder/rtl" "$folder/mutant" "$mutant"
  if [[ $model == miter ]]; then
    echo "-G ${switches//,/ -G }" > "$folder/miter.f"
    (cd "$folder" && yosys -q -l prepare.log -s "$here/prepare.ys")
    python3 "$here/prepare.py" "$folder/flat.il" "$folder/model.il"
  else
    (cd "$folder" && yosys -q -l prepare.log -s "$here/environment.ys")
    python3 "$here/prepare.py" --single "$folder/flat.il" "$folder/model.il"
  fi
}

# RUNS
# FORMAL_CHECKS may name a subset of the rows, and FORMAL_TASKS may replace
# their tasks, both separated by commas. sby runs one process at a time, so
# the base case and the induction step of kind take turns.
failed=0
for row in "${checks[@]}"; do
  read -r name model mutant switches tasks expected <<< "$row"
  if [[ -n ${FORMAL_CHECKS:-} && ,$FORMAL_CHECKS, != *,$name,* ]]; then
    continue
  fi
  tasks=${FORMAL_TASKS:-$tasks}
  folder=$scratch/$name
  build_model "$folder" "$model" "$mutant" "$switches"

  verdict=UNDECIDED
  for task in ${tasks//,/ }; do
    start=$(date +%s)
    status=0
    # sby stops its own engines at the time limit; the outer limit is a last resort.
    (cd "$folder" && timeout $((seconds + 120)) sby -j 1 -f "$model.sby" "$task" > "sby_$task.log" 2>&1) || status=$?
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/sby_$task.log" | tail -n 1)
    echo "$name: $task ${result:-NONE} (exit $status) in $(( $(date +%s) - start )) s"
    if [[ $task == bmc && $result != FAIL ]]; then
      frames=$(grep -h -o '^[0-9]* + :' "$folder/${model}_bmc/engine_0/logfile.txt" 2>/dev/null | tail -n 1 | cut -d' ' -f1)
      echo "$name: bounded only, no difference in steps 0 to ${frames:-none}"
      continue
    fi
    if [[ $result == PASS || $result == FAIL ]]; then
      verdict=$result
      break
    fi
  done

  if [[ $verdict == "$expected" ]]; then
    echo "$name: $verdict as expected"
  else
    echo "$name: $verdict, expected $expected"
    failed=1
  fi
done

if [[ $failed != 0 ]]; then
  echo "MUTANT CHECKS FAIL"
  exit 1
fi
echo "MUTANT CHECKS PASS"
