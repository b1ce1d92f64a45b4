#!/usr/bin/env bash
# Prints the SHA-256 of every stage's database and of each text output of a build folder, one file a
# line, in the order the stages run: A0's flow, A0's views, B0's stage and B0's views. Two builds are
# compared with diff on these lists. A file that is missing is printed as such and makes the exit
# status 1, so that a partial build is never taken for a whole one. A SPEF holds the date of its
# writing and a GDS the date of each of its records, so each of those gets a second hash too: of the
# SPEF without its *DATE line, and of the GDS with the dates of its BGNLIB and BGNSTR records set to
# zero. A database gets a second hash too, of a copy written without its pin access points
# (scripts/odb_without_access_points.tcl): the router orders the points' pin lists as its threads
# finish, and the copy shows whether two builds differ in anything else. Each line is: file, hash,
# size in bytes, and for those the hash without dates or without access points.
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
# GDS records: a 2-byte length, a 1-byte type and a 1-byte data type. BGNLIB (1) and BGNSTR (5) carry
# twelve 2-byte date fields, which are set to zero before the hash.
gds_undated='
import hashlib, sys
data = bytearray(open(sys.argv[1], "rb").read())
at = 0
while at + 4 <= len(data):
    length = int.from_bytes(data[at:at + 2], "big")
    if length < 4:
        sys.exit("stage_hashes: bad GDS record at byte %d of %s" % (at, sys.argv[1]))
    if data[at + 2] in (1, 5):
        data[at + 4:at + length] = bytes(length - 4)
    at += length
print(hashlib.sha256(data).hexdigest()[:16])
'
status=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
here=$(cd "$(dirname "$0")" && pwd)
for file in $files; do
  if [ -f "$build/$file" ]; then
    undated=
    case $file in
      *.spef) undated=" undated $(grep -v '^\*DATE ' "$build/$file" | sha256sum | cut -c1-16)" ;;
      *.gds) undated=" undated $(python3 -c "$gds_undated" "$build/$file")" || status=1 ;;
      *.odb)
        if ODB_IN="$build/$file" ODB_OUT="$scratch/copy.odb" openroad -no_init -no_splash -exit -threads 1 \
            "$here/odb_without_access_points.tcl" >"$scratch/copy.log" 2>&1 && [ -s "$scratch/copy.odb" ]; then
          undated=" no_access_points $(sha256sum <"$scratch/copy.odb" | cut -c1-16)"
        else
          undated=" no_access_points failed"
          status=1
        fi
        rm -f "$scratch/copy.odb" ;;
    esac
    printf '%s %s %s%s\n' "$file" "$(sha256sum <"$build/$file" | cut -c1-16)" "$(stat -c %s "$build/$file")" "$undated"
  else
    printf '%s missing\n' "$file"
    status=1
  fi
done
exit $status
