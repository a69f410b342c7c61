#!/usr/bin/env bash
# Floorplan check and stage on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

engine=${ENGINE:-build/gorai_engine}
out=${OUT:-build/checks/floorplan_bad}
layout=${LAYOUT:?layout command}
missed=0
rm -rf "$out"
mkdir -p "$out/stage"

# Check the placed engine with one settings file
check() {
  env LEVEL=gorai_engine BUILD_DIR="$engine" SETTINGS="$1" LIMITS=signoff/gorai_engine.limits.toml \
    openroad -exit -no_init scripts/check_floorplan.tcl
}

# Floorplan the engine's netlist with one settings file; a stage that stops
# must not leave its database behind
floorplan() {
  env LEVEL=gorai_engine BUILD_DIR="$out/stage" SDC=flow/gorai_engine.sdc SETTINGS="$1" $layout flow/floorplan.tcl
  local status=$?
  if [ -e "$out/stage/1_floorplan.odb" ]; then
    echo "Stage wrote $out/stage/1_floorplan.odb"
    return 0
  fi
  return $status
}

# Run one case, which must exit non-zero with each of its faults in the log
expect_failure() {
  local name=$1 faults=$2
  shift 2
  echo "check_floorplan_bad: $name"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local fault caught=1
  while IFS= read -r fault; do
    if ! grep -qF -- "$fault" "$out/$name.log"; then
      echo "check_floorplan_bad: $name: no '$fault' in $out/$name.log"
      caught=0
    fi
  done <<<"$faults"
  if [ "$status" -eq 0 ] || [ "$caught" -eq 0 ]; then
    echo "check_floorplan_bad: $name was not caught (exit $status)"
    missed=$((missed + 1))
  else
    while IFS= read -r fault; do
      grep -F -m 1 -- "$fault" "$out/$name.log" | sed "s/^ */check_floorplan_bad: $name: /"
    done <<<"$faults"
  fi
}

# Confirm that the good settings pass, so that every fault below is the case's own
echo "check_floorplan_bad: good settings flow/gorai_engine_settings.tcl"
if ! check flow/gorai_engine_settings.tcl >"$out/good.log" 2>&1; then
  grep -A20 "^Check of" "$out/good.log"
  echo "check_floorplan_bad: FAIL (the check fails on the good settings)"
  exit 1
fi

expect_failure check_floorplan_bad_settings "signal layers M2-M6 reach above M5
supply pins on M7, not on M6
on the bottom edge, not the top" check tests/cases/check_floorplan_bad_settings.tcl
expect_failure check_floorplan_bad_outline "die 101.736 x 101.790 um is not the frozen 100.220 x 100.440 um" \
  check tests/cases/check_floorplan_bad_outline.tcl

cp "$engine/synth.v" "$out/stage/synth.v"
expect_failure floorplan_small_die "Floorplan: FAIL, the netlist no longer fits the frozen core of 97.200 x 97.200 um" \
  floorplan tests/cases/floorplan_small_die.tcl

if [ "$missed" -ne 0 ]; then
  echo "check_floorplan_bad: FAIL ($missed of 3 bad inputs not caught)"
  exit 1
fi
echo "check_floorplan_bad: PASS (all 3 bad inputs failed)"
