#!/usr/bin/env bash
# Prints the SHA-256 of every stage's database and of each text output of a build folder, one file a
# line, in the order the stages run: A0's flow, A0's views, B0's stage and B0's views. Two builds are
# compared with diff on these lists. A file that is missing is printed as such and makes the exit
# status 1, so that a partial build is never taken for a whole one.
#   bash scripts/stage_hashes.sh BUILD_FOLDER
set -uo pipefail
build=${1:?usage: stage_hashes.sh BUILD_FOLDER}
[ -d "$build" ] || { echo "stage_hashes: $build is not a folder"; exit 1; }
files="flow/synth/kielce_ic.v flow/synth.odb flow/floorplan.odb flow/pdn.odb flow/taps.odb
flow/global_place.odb flow/scan.odb flow/place.odb flow/cts_tree.odb flow/cts.odb flow/groute.odb
flow/route.odb flow/route.spef flow/eco.odb flow/eco.spef flow/final.odb flow/final.def flow/final.v
flow/final.gds
views/kielce_ic.lef views/kielce_ic.v views/kielce_ic.lvs.v views/kielce_ic.spef views/kielce_ic.pins.csv
views/kielce_ic.sram_power.csv views/kielce_ic.func.sdc views/kielce_ic.shift.sdc views/kielce_ic_SS.lib
views/kielce_ic_TT.lib views/kielce_ic_FF.lib views/kielce_ic.gds
b0/final.odb b0/final.def b0/final.v b0/final.spef b0/final.gds
b0/views/kielce_ic.lef b0/views/kielce_ic.v b0/views/kielce_ic.lvs.v b0/views/kielce_ic.spef
b0/views/kielce_ic.pins.csv b0/views/kielce_ic.sram_power.csv b0/views/kielce_ic.func.sdc
b0/views/kielce_ic.shift.sdc b0/views/kielce_ic_SS.lib b0/views/kielce_ic_TT.lib b0/views/kielce_ic_FF.lib
b0/views/kielce_ic.gds"
status=0
for file in $files; do
  if [ -f "$build/$file" ]; then
    printf '%s %s %s\n' "$file" "$(sha256sum <"$build/$file" | cut -c1-16)" "$(stat -c %s "$build/$file")"
  else
    printf '%s missing\n' "$file"
    status=1
  fi
done
exit $status
