#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd)
build=${XPROP_BUILD:-$root/build/xprop}
bench=$root/tests/cases/xprop/kielce_ic_xprop_tb.sv
no_reset_list=$root/tests/cases/xprop/registers_without_reset.txt
ring_list=$root/tests/cases/xprop/registers_in_ring_domain.txt
macros=$root/tb/macros
time_limit=${XPROP_TIME_LIMIT:-600}

fail() {
  echo "XPROP CHECK FAIL: $1"
  exit 1
}

# TOOLS AND FILES
command -v iverilog >/dev/null || fail "iverilog not found"
simulator=$(dirname "$(command -v iverilog)")/vvp
[ -x "$simulator" ] || fail "vvp not found beside $(command -v iverilog)"
command -v timeout >/dev/null || fail "timeout not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus 13 or later needed, found $(command -v iverilog): $(iverilog -V 2>&1 | head -n 1)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "ASAP7 sequential cell model missing: $cells"
[ -n "$rtl" ] && [ -f "$rtl/kielce_ic.sv" ] || fail "kielce_ic.sv not found in ${1:-$root/rtl}"
[ -f "$bench" ] || fail "bench missing: $bench"
[ -f "$no_reset_list" ] || fail "list of registers without reset missing: $no_reset_list"
[ -f "$ring_list" ] || fail "list of ring-domain registers missing: $ring_list"
for macro in fakeram_256x128 fakeram7_256x34 fakeregfile_64x64; do
  [ -f "$macros/$macro.sv" ] || fail "SRAM model missing: $macros/$macro.sv"
done
[[ $time_limit =~ ^[0-9]*\.?[0-9]+$ ]] && [[ ! $time_limit =~ ^[0.]+$ ]] || fail "XPROP_TIME_LIMIT must be a positive number of seconds"
mkdir -p "$build" || fail "cannot create $build"

# BUILD
# Icarus has no concurrent assertions, so -gsupported-assertions leaves them out.
# Two kinds of "sorry" note change no function and are counted, not printed:
# ifnone paths in the cell model's specify blocks, and always_comb processes
# made sensitive to a whole vector where they read one bit of it.
echo "RTL: $rtl"
image=$build/kielce_ic_xprop.vvp
rm -f "$image"
iverilog -g2012 -gsupported-assertions -o "$image" -s kielce_ic_xprop_tb \
  "$bench" "$rtl"/*.sv "$macros"/*.sv "$cells" > "$build/compile.log" 2>&1
status=$?
harmless="ifnone with an edge-sensitive path|constant selects in always_\* processes are not fully supported"
echo "Icarus notes left out: $(grep -cE "$harmless" "$build/compile.log")"
grep -vE "$harmless" "$build/compile.log"
[ $status -eq 0 ] && [ -f "$image" ] || fail "compile error (log in $build/compile.log)"

# RUN
dump=$build/kielce_ic_xprop.vcd
rm -f "$dump"
timeout "$time_limit" "$simulator" -n "$image" +dump="$dump" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q "^XPROP FAIL" "$build/run.log" && bench_failed=1 || bench_failed=0
[ $bench_failed -eq 1 ] || grep -q "^XPROP PASS" "$build/run.log" || fail "no verdict from the bench"

# REGISTERS
# A register is the target of a nonblocking assignment in an always_ff block of the RTL. The dump
# gives every register at the core release and again after the core reset of one cycle. A
# register that is not listed must be known at the release, and a core register that is not
# listed must hold its release value after the short reset, because that reset lasts one edge.
[ -s "$dump" ] || fail "no dump of the design: $dump"
awk '
  /always_ff/ { depth = match($0, /[^ ]/); inside = 1; next }
  inside && $0 ~ /^ *end *$/ && match($0, /[^ ]/) == depth { inside = 0; next }
  inside && match($0, /^ *([A-Za-z_]+: *)?[A-Za-z_][A-Za-z0-9_]*(\[[^]]*\])? *<=/) {
    line = substr($0, RSTART, RLENGTH)
    sub(/^ *([A-Za-z_]+: *)?/, "", line)
    sub(/[ \[<].*/, "", line)
    print line
  }
' "$rtl"/*.sv | sort -u > "$build/register_names.txt"
[ -s "$build/register_names.txt" ] || fail "no always_ff register found in $rtl"

awk '
  function normal(value) {
    sub(/^0+/, "", value)
    return value == "" ? "0" : value
  }
  $1 == "$scope" { depth++; scope[depth] = $3; next }
  $1 == "$upscope" { depth--; next }
  $1 == "$var" && $2 == "reg" && scope[1] == "kielce_ic_xprop_tb" && scope[2] == "u_dut" {
    path = ""
    for (level = 3; level <= depth; level++) path = path scope[level] "."
    name[$4] = name[$4] " " path $5
    next
  }
  # Icarus writes its parameters in a $dumpall block ahead of $dumpvars.
  $1 == "$dumpvars" { block = 1; next }
  $1 == "$dumpall" && block == 0 && ready { block = 2; next }
  block && $1 == "$end" {
    if (block == 2) exit
    block = 0
    ready = 1
    next
  }
  block {
    if ($0 ~ /^[bB]/) { value = normal(substr($1, 2)); id = $2 } else { value = substr($0, 1, 1); id = substr($0, 2) }
    count = split(name[id], paths, " ")
    for (i = 1; i <= count; i++) {
      if (block == 1) release[paths[i]] = value
      else { short[paths[i]] = value; after_short++ }
    }
  }
  END {
    if (after_short == 0) exit 1
    for (path in release) print path, release[path], (path in short) ? short[path] : "?"
  }
' "$dump" > "$build/register_values.txt" || fail "dump $dump lacks the values at the core release or after the short reset"

awk -v names="$build/register_names.txt" -v without_reset="$no_reset_list" -v ring="$ring_list" '
  function read_list(file, patterns,    line, pattern) {
    while ((getline line < file) > 0) {
      sub(/#.*/, "", line)
      gsub(/ /, "", line)
      if (line == "") continue
      pattern = line
      gsub(/\./, "\\.", pattern)
      gsub(/\[/, "\\[", pattern)
      gsub(/\]/, "\\]", pattern)
      gsub(/\*/, "[^.]*", pattern)
      patterns[line] = "^" pattern "$"
    }
  }
  function listed(path, patterns, used,    entry, found) {
    found = 0
    for (entry in patterns) if (path ~ patterns[entry]) { found = 1; used[entry] = 1 }
    return found
  }
  function report(text) {
    failures++
    if (failures <= 40) print text
  }
  BEGIN {
    while ((getline line < names) > 0) register[line] = 1
    read_list(without_reset, data)
    read_list(ring, kept)
  }
  {
    leaf = $1
    sub(/.*\./, "", leaf)
    if (!(leaf in register)) next
    seen[leaf] = 1
    checked++
    if (listed($1, data, data_used)) { on_list++; next }
    if ($2 ~ /[xXzZ]/) {
      unknown++
      report("REGISTER " $1 " = " $2 " at the core release")
      next
    }
    if (listed($1, kept, kept_used)) next
    compared++
    if ($3 != $2) {
      changed++
      report("REGISTER " $1 " = " $3 " after the core reset of one cycle, " $2 " at the core release")
    }
  }
  END {
    for (leaf in register) if (!(leaf in seen)) report("REGISTER " leaf " of the RTL is not in the dump")
    for (entry in data) if (!(entry in data_used)) report("REGISTER " entry " is listed without reset but matches no register")
    for (entry in kept) if (!(entry in kept_used)) report("REGISTER " entry " is listed in the ring domain but matches no register")
    printf "registers: %d checked, %d listed without reset, %d unknown at the core release, %d of %d core registers changed by the short reset\n", \
      checked, on_list, unknown, changed, compared
    exit failures > 0
  }
' "$build/register_values.txt" > "$build/registers.log"
registers_failed=$?
cat "$build/registers.log"
grep -q "^registers: " "$build/registers.log" || fail "register check gave no count"

# VERDICT
if [ $bench_failed -eq 1 ] && [ $registers_failed -ne 0 ]; then
  fail "unknown values or traffic errors, and registers without their reset, see above"
fi
[ $bench_failed -eq 0 ] || fail "unknown values or traffic errors, see above"
[ $registers_failed -eq 0 ] || fail "registers without their reset, see above"
echo "XPROP CHECK PASS"
