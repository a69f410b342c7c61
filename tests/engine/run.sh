#!/usr/bin/env bash
# Engine development tests: model, address patterns and the cluster bench
#
# Usage: tests/engine/run.sh [verilator|sim|both]
# SIM runs one bench in the simulator from a file list and a top
# (tools/tools.mk sets it).
# ENGINE_TEST_BUILD moves the outputs from build/engine/tests.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-both}
build=${ENGINE_TEST_BUILD:-build/engine/tests}
mkdir -p "$build"
threads=3
failed=()
passed=0

# Count a step by its exit status and, where given, a line its log must hold
judge() {
  local label=$1 log=$2 status=$3 pattern=${4:-}
  if [ "$status" -eq 0 ] && { [ -z "$pattern" ] || grep -q "$pattern" "$log"; }; then
    echo "engine: $label PASS"
    passed=$((passed + 1))
  else
    echo "engine: $label FAIL (see $log)"
    failed+=("$label")
  fi
}

# Run the program on the instruction-level simulator
echo "engine: running the program on the model"
python3 tests/engine/program_check.py --random 2 >"$build/program_check.log" 2>&1
judge "program on the model" "$build/program_check.log" $?

# Regenerate the committed images and compare
echo "engine: regenerating program, twiddle and hazard images"
mkdir -p "$build/cases"
python3 model/program.py --cases "$build/cases" >"$build/generate.log" 2>&1 \
  && python3 tests/engine/hazard_program.py "$build/cases" >>"$build/generate.log" 2>&1
status=$?
for file in program.hex twiddles.hex hazard_program.hex hazard_data.hex; do
  cmp -s "$build/cases/$file" "tests/cases/$file" || status=1
done
judge "generated images up to date" "$build/generate.log" $status

# Compare the address patterns
echo "engine: building the address pattern dump"
if verilator --binary -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module gorai_address_tb \
    -Mdir "$build/address" rtl/engine/gorai_address.sv tests/engine/gorai_address_tb.sv \
    >"$build/address_build.log" 2>&1; then
  "$build/address/Vgorai_address_tb" +out="$build/address_rtl.txt" >"$build/address_run.log" 2>&1 \
    && python3 tests/engine/address_check.py "$build/address_rtl.txt" >"$build/address_check.log" 2>&1
  judge "address patterns" "$build/address_check.log" $?
else
  judge "address pattern build" "$build/address_build.log" 1
fi

# Cluster bench runs, each a name and its plusargs
runs=("forward_hazard|+test=forward_hazard"
      "exchange_wait|+test=exchange_wait +transforms=3"
      "join_stop|+test=join_stop +transforms=3"
      "transforms_8|+test=transforms +transforms=8"
      "transforms_gaps|+test=transforms +transforms=4 +gap=30 +ready=60")
sim_runs=("forward_hazard|+test=forward_hazard"
          "exchange_wait|+test=exchange_wait +transforms=3"
          "join_stop|+test=join_stop +transforms=3"
          "transforms_3|+test=transforms +transforms=3")
list=tests/engine/gorai_cluster_dev_tb.f
top=gorai_cluster_dev_tb

if [ "$mode" != sim ]; then
  out=$build/verilator
  echo "engine: building the cluster bench in Verilator"
  if verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -f "$list" -Mdir "$out" -o "$top" >"$build/verilator_build.log" 2>&1; then
    for entry in "${runs[@]}"; do
      name=${entry%%|*}
      log=$build/verilator_$name.log
      echo "engine: running $name in Verilator"
      # shellcheck disable=SC2086
      timeout 600 "$out/$top" ${entry#*|} >"$log" 2>&1
      judge "$name" "$log" $? "DEV PASS"
      grep "FIGURE" "$log" || true
    done
  else
    judge "verilator build" "$build/verilator_build.log" 1
  fi
fi

if [ "$mode" != verilator ]; then
  # Check the outputs after reset, from unknown registers and memories
  log=$build/sim_reset_unknown.log
  echo "engine: running the four-state reset check in the simulator"
  if [ -z "${SIM:-}" ]; then
    echo "SIM is not set" >"$log"
    judge "reset_unknown" "$log" 1
  else
    # shellcheck disable=SC2086
    timeout 600 $SIM tests/engine/gorai_engine_reset_tb.f gorai_engine_reset_tb \
      >"$log" 2>&1
    judge "reset_unknown" "$log" $? "RESET PASS"
  fi

  for entry in "${sim_runs[@]}"; do
    name=${entry%%|*}
    log=$build/sim_$name.log
    if [ -z "${SIM:-}" ]; then
      echo "SIM is not set" >"$log"
      judge "sim $name" "$log" 1
      continue
    fi
    echo "engine: running $name in the simulator"
    # shellcheck disable=SC2086
    timeout 1500 $SIM "$list" "$top" ${entry#*|} >"$log" 2>&1
    judge "sim $name" "$log" $? "DEV PASS"
  done
fi

echo "engine: $passed passed, ${#failed[@]} failed"
for f in "${failed[@]}"; do
  echo "engine: missed $f"
done
[ "${#failed[@]}" -eq 0 ]
