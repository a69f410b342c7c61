#!/usr/bin/env bash
# Spare group nearest the die's lower-left corner removed from a DEF
#
# Usage: tests/cases/spare_cells_group_removed.sh IN_DEF OUT_DEF
set -euo pipefail

in=$1
out=$2

# Find the group whose cells lie nearest the corner, on average
group=$(awk '
  $1 == "DIEAREA" { x0 = $3; y0 = $4 }
  $1 == "-" && $2 ~ /^spare_g[0-9]+_/ {
    for (i = 3; i < NF; i++) if (($i == "PLACED" || $i == "FIXED") && $(i + 1) == "(") {
      match($2, /^spare_g[0-9]+/); name = substr($2, 1, RLENGTH)
      sum[name] += $(i + 2) - x0 + $(i + 3) - y0; count[name]++
    }
  }
  $1 == "END" && $2 == "COMPONENTS" { exit }
  END {
    for (name in sum) if (best == "" || sum[name] / count[name] < low) { best = name; low = sum[name] / count[name] }
    print best
  }' "$in")
if [ -z "$group" ]; then
  echo "spare_cells_group_removed: no placed spare group in $in" >&2
  exit 1
fi

# Drop its components, correct their count, and cut its pins from the nets
removed=$(awk -v prefix="${group}_" '$1 == "-" && index($2, prefix) == 1 && $3 !~ /^\(/ { n++ } $1 == "NETS" { exit } END { print n + 0 }' "$in")
awk -v prefix="${group}_" -v removed="$removed" '
  $1 == "COMPONENTS" && NF == 3 { print "COMPONENTS " $2 - removed " ;"; components = 1; next }
  $1 == "END" && $2 == "COMPONENTS" { components = 0 }
  components && $1 == "-" && index($2, prefix) == 1 { next }
  $1 == "NETS" && NF == 3 { nets = 1 }
  nets { gsub("\\( " prefix "[^ ]* [^ ]* \\)", "") }
  { print }' "$in" >"$out"
echo "spare_cells_group_removed: removed $removed cells of $group from $in"
