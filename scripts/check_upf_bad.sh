#!/usr/bin/env bash
# UPF check on its bad inputs
#
# Usage: scripts/check_upf_bad.sh ENGINE_LEF TOP_NETLIST TOP_DEF [ENGINE_DEF]
# Each bad input in tests/cases must fail with a fault that the good inputs
# do not show, of the kind named for it. OUT moves the outputs from
# build/checks/upf_bad.
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${1:?engine abstract}
top=${2:?top netlist}
layout=${3:?top DEF}
engine_layout=${4:-}
upf=flow/gorai_fftc.upf
out=${OUT:-build/checks/upf_bad}
missed=0
mkdir -p "$out"
engine_option=()
if [ -n "$engine_layout" ]; then
  engine_option=(--engine-def "$engine_layout")
fi

# Run the good inputs for the faults they already show
echo "check_upf_bad: good inputs $upf, $top"
python3 scripts/check_upf.py --lef "$lef" "${engine_option[@]}" --out "$out/good" "$upf" "$top" "$layout" \
  >"$out/good.log" 2>&1
tail -1 "$out/good.log"
if [ ! -f "$out/good/faults.txt" ]; then
  echo "check_upf_bad: FAIL (no fault list from the good inputs)"
  exit 1
fi

# Apply each bad case and expect new faults
run_case() {
  local name=$1 case_upf=$2 case_top=$3 case_layout=$4 kind=$5
  echo "check_upf_bad: $name"
  python3 scripts/check_upf.py --lef "$lef" "${engine_option[@]}" --out "$out/$name" "$case_upf" "$case_top" \
    "$case_layout" >"$out/$name.log" 2>&1
  local status=$?
  local new
  new=$(comm -13 <(sort "$out/good/faults.txt") <(sort "$out/$name/faults.txt" 2>/dev/null))
  if [ "$status" -eq 0 ] || ! grep -q "^$kind: " <<<"$new"; then
    echo "check_upf_bad: $name was not caught by a new $kind fault (exit $status)"
    missed=$((missed + 1))
  else
    echo "$new" | head -5 | sed "s/^/check_upf_bad: $name: /"
  fi
}

sed -f tests/cases/check_upf_unclamped_output.sed "$top" >"$out/unclamped_output.v"
run_case check_upf_unclamped_output "$upf" "$out/unclamped_output.v" "$layout" unclamped
sed -f tests/cases/check_upf_misspelled_element.sed "$upf" >"$out/misspelled_element.upf"
run_case check_upf_misspelled_element "$out/misspelled_element.upf" "$top" "$layout" upf
sed -f tests/cases/check_upf_scan_clamp_open.sed "$top" >"$out/scan_clamp_open.v"
run_case check_upf_scan_clamp_open "$upf" "$out/scan_clamp_open.v" "$layout" enable
sed -f tests/cases/check_upf_spare_switched.sed "$layout" >"$out/spare_switched.def"
run_case check_upf_spare_switched "$upf" "$top" "$out/spare_switched.def" spare

if [ "$missed" -ne 0 ]; then
  echo "check_upf_bad: FAIL ($missed of 4 bad inputs passed)"
  exit 1
fi
echo "check_upf_bad: PASS (all 4 bad inputs failed)"
