#!/usr/bin/env bash
# Top unit tests in Verilator and in the simulator that SIM names
#
# Usage: tests/unit_top/run.sh [verilator|sim|both] [TEST ...]
# SIM runs one bench in the simulator from a file list and a top
# (tools/tools.mk sets it).
# TOP_TEST_BUILD moves the outputs from build/top/unit.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=both
case "${1:-}" in
  verilator | sim | both)
    mode=$1
    shift
    ;;
esac

# Tests: name, bench top, file list, runs (plusargs separated by commas)
tests=(
  "crossbar gorai_crossbar_tb gorai_crossbar_tb.f +seed=1"
  "stage_fifo gorai_stage_fifo_tb gorai_stage_fifo_tb.f +seed=1,+seed=2"
  "cluster gorai_cluster_tb gorai_cluster_tb.f +test=stream,+test=ring,+test=power,+test=abort,+test=ring_reset,+test=core_reset,+test=scan"
  "cluster_engine gorai_cluster_tb gorai_cluster_engine_tb.f +test=engine,+test=stop,+test=drain_cut"
)

wanted=("$@")
build=${TOP_TEST_BUILD:-build/top/unit}
mkdir -p "$build"
threads=2
failed=()
passed=0

selected() {
  [ "${#wanted[@]}" -eq 0 ] && return 0
  for w in "${wanted[@]}"; do
    [ "$w" = "$1" ] && return 0
  done
  return 1
}

# Pass a run only on its PASS line and a clean exit
judge() {
  local label=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -q " PASS$" "$log" && ! grep -q " FAIL" "$log"; then
    echo "unit_top: $label PASS"
    passed=$((passed + 1))
  else
    echo "unit_top: $label FAIL (see $log)"
    failed+=("$label")
  fi
}

for entry in "${tests[@]}"; do
  read -r name top list runs <<<"$entry"
  selected "$name" || continue
  list=tests/unit_top/$list
  if [ ! -f "$list" ]; then
    echo "unit_top: $name FAIL (missing $list)"
    failed+=("$name")
    continue
  fi
  IFS=, read -r -a plusargs <<<"$runs"

  if [ "$mode" != sim ]; then
    out=$build/$name/verilator
    mkdir -p "$out"
    echo "unit_top: building $name in Verilator"
    if verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module "$top" -f "$list" -Mdir "$out" -o "$top" \
        >"$out/build.log" 2>&1; then
      for run in "${plusargs[@]}"; do
        log=$out/${run//[+=]/_}.log
        # shellcheck disable=SC2086
        timeout 600 "$out/$top" $run >"$log" 2>&1
        judge "$name verilator $run" "$log" $?
      done
    else
      echo "unit_top: $name verilator build FAIL (see $out/build.log)"
      failed+=("$name verilator build")
    fi
  fi

  if [ "$mode" != verilator ]; then
    if [ -z "${SIM:-}" ]; then
      echo "unit_top: $name sim FAIL (SIM is not set)"
      failed+=("$name sim")
      continue
    fi
    out=$build/$name/sim
    mkdir -p "$out"
    for run in "${plusargs[@]}"; do
      log=$out/${run//[+=]/_}.log
      # shellcheck disable=SC2086
      timeout 900 $SIM "$list" "$top" $run >"$log" 2>&1
      judge "$name sim $run" "$log" $?
    done
  fi
done

echo "unit_top: $passed passed, ${#failed[@]} failed"
for f in "${failed[@]}"; do
  echo "unit_top: missed $f"
done
[ "${#failed[@]}" -eq 0 ]
