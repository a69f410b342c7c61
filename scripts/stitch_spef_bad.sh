#!/usr/bin/env bash
# Stitcher and annotation check on their bad inputs
#
# Usage: scripts/stitch_spef_bad.sh
# The good inputs of tests/cases must pass scripts/stitch_spef_test.sh, and
# each bad input, made from them with a .sed file of tests/cases, must fail
# with its own message. OUT moves the outputs from build/checks/stitch_bad.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/stitch_bad}
top=tests/cases/stitch_top.spef
engine=tests/cases/stitch_engine.spef
missed=0
rm -rf "$out"
mkdir -p "$out"

# Run the good inputs first
echo "stitch_spef_bad: good inputs"
OUT=$out/good scripts/stitch_spef_test.sh >"$out/good.log" 2>&1
status=$?
tail -1 "$out/good.log"
if [ "$status" -ne 0 ] || [ ! -s "$out/good/flat.spef" ]; then
  echo "stitch_spef_bad: FAIL (the good inputs do not pass, see $out/good.log)"
  exit 1
fi

# Run one case and expect it to fail with its message
run_case() {
  local name=$1 message=$2
  shift 2
  echo "stitch_spef_bad: $name"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] || ! grep -qF -- "$message" "$out/$name.log"; then
    echo "stitch_spef_bad: $name was not caught (exit $status), see $out/$name.log"
    missed=$((missed + 1))
  else
    grep -m 1 -F -- "$message" "$out/$name.log" | sed "s/^/stitch_spef_bad: $name: /"
  fi
}

# Stitch a bad top or engine
stitch_case() {
  local name=$1 message=$2 side=$3
  local sed_file=tests/cases/stitch_$name.sed case_top=$top case_engine=$engine
  if [ "$side" = top ]; then
    case_top=$out/${name}_top.spef
    sed -f "$sed_file" "$top" >"$case_top"
  else
    case_engine=$out/${name}_engine.spef
    sed -f "$sed_file" "$engine" >"$case_engine"
  fi
  run_case "${name}_$side" "$message" python3 scripts/stitch_spef.py --expect 2 "$case_top" "$case_engine" "$out/$name.spef"
}

stitch_case cut_inside_net "file ends inside D_NET" top
stitch_case cut_inside_net "file ends inside D_NET" engine
stitch_case cut_at_net "the file may be cut short" top
stitch_case missing_end "has no *END" top
stitch_case unknown_pin "which is no port of gorai_engine" top
stitch_case capacitance_unit "*C_UNIT differs" engine

# Read a stitched SPEF without one merged net
sed -f tests/cases/stitch_drop_link.sed "$out/good/flat.spef" >"$out/drop_link.spef"
run_case drop_link "a driver that reaches a load has no wires" \
  env OUT=$out/drop_link scripts/stitch_spef_test.sh "$out/drop_link.spef"

if [ "$missed" -ne 0 ]; then
  echo "stitch_spef_bad: FAIL ($missed of 7 bad inputs passed)"
  exit 1
fi
echo "stitch_spef_bad: PASS (all 7 bad inputs failed)"
