#!/usr/bin/env bash
# Runs the project's own scripts and the sign-off command on the finished design. Every step runs,
# whatever the others gave. An own script that fails is open when signoff/pending has a row under
# its key, and failed otherwise.
set -uo pipefail

cores=${SIGNOFF_CORES:-8}
config=${SIGNOFF_CONFIG:-signoff/kielce_ic.toml}
flags=${SIGNOFF_FLAGS:-}
out=${SIGNOFF_OWN_DIR:-build/signoff/own}
mkdir -p $out
: >$out/summary.txt

# OWN SCRIPTS
# Key in signoff/pending, make target and its settings, one check a line.
own_checks=${SIGNOFF_OWN_CHECKS:-"floorplan check-floorplan
xprop check-xprop
scan_shift check-scan-shift
targets check-targets"}
own_failed=0
while read -r key target settings; do
  make --no-print-directory $target $settings </dev/null >$out/$key.log 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    verdict=PASS
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    verdict=OPEN
  else
    verdict=FAIL
    own_failed=$((own_failed + 1))
  fi
  echo "$verdict $key (make $target${settings:+ $settings}, exit $status, $out/$key.log)" | tee -a $out/summary.txt
done <<<"$own_checks"

# SIGN-OFF COMMAND
signoff run $config -j $cores $flags 2>&1 | tee $out/signoff_run.log
signoff_status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF ' $out/signoff_run.log | tail -n 1)
echo "${verdict:-SIGNOFF no verdict} (exit $signoff_status)" | tee -a $out/summary.txt

echo
cat $out/summary.txt
if [ $own_failed -gt 0 ] || [ $signoff_status -ne 0 ]; then
  exit 1
fi
