#!/bin/bash
set -eu

source_rtl=$1
target_rtl=$2

rm -rf "$target_rtl"
mkdir -p "$target_rtl"
cp "$source_rtl"/*.sv "$target_rtl"/

# The reset branch of the A output register is deleted, and the register loads its next state at
# every edge. During a long reset that next state is already 0, so only a reset of one edge in
# mid-traffic shows the register.
file=$target_rtl/ic_miss_unit.sv
awk '
  {
    line[NR] = $0
  }
  END {
    for (i = 1; i <= NR; i++) {
      if (line[i] ~ /^ *if \(!rst_n\) begin$/ && line[i + 1] ~ /^ *l2_a_valid <= 1.b0;$/ \
          && line[i + 2] ~ /^ *end else begin$/ && line[i + 3] ~ /^ *l2_a_valid <= candidate_valid;$/ \
          && line[i + 4] ~ /^ *end$/) {
        indent = line[i]
        sub(/if.*/, "", indent)
        print indent "l2_a_valid <= candidate_valid;"
        removed++
        i += 4
        continue
      }
      print line[i]
    }
    exit removed != 1
  }
' "$file" > "$file.new" || { echo "reset branch of l2_a_valid not found once in $file"; exit 1; }
mv "$file.new" "$file"
! grep -q "l2_a_valid <= 1'b0;" "$file"
echo "reset branch of l2_a_valid removed in $file"
