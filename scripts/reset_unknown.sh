#!/usr/bin/env bash
# Four-state check of the top's outputs after reset
#
# Usage: scripts/reset_unknown.sh [ENGINE_NETLIST TOP_NETLIST]
# With the two netlists it runs on them, and without them on the RTL.
# CHECK_SIM is the simulator command (tools/checks.mk sets it). OUT moves the
# outputs from build/checks/unknown. RTL_DIR takes the RTL and the memory
# models from another tree of the same layout.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset_unknown: $1"
  echo "reset_unknown: FAIL"
  exit 1
}

out=${OUT:-build/checks/unknown}
rtl_dir=${RTL_DIR:-rtl}
[ -n "${CHECK_SIM:-}" ] || fail "CHECK_SIM is not set"
[ $# -eq 0 ] || [ $# -eq 2 ] || fail "give both netlists or none"
mkdir -p "$out"
scripts/cell_models.sh "$out/cells" || fail "no cell models"
memories=("$rtl_dir/mem/fakeram7_64x28.sv" "$rtl_dir/mem/fakeram_256x64.sv" "$rtl_dir/mem/fakeregfile_128x64.sv")
probes=$out/unknown_probes.svh

if [ $# -eq 0 ]; then
  # Take the RTL from the design list
  mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
    | sed "s|^rtl/|$rtl_dir/|")
  echo "reset_unknown: ${#design[@]} RTL files from design.json in $rtl_dir"
  design+=("$out/cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$out/cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$out/cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
  mode=()
  {
    echo "// Written by scripts/reset_unknown.sh for the RTL"
    echo "\`define POWER_STATE dut.u_power_sequencer.state"
    echo "\`define ENGINE_WORD dut.u_engine_0.u_bank.u_bank_ram.u_ram.mem[0]"
  } >"$probes"
else
  engine=$1
  top=$2
  for file in "$engine" "$top"; do
    [ -s "$file" ] || fail "no netlist $file"
  done
  echo "reset_unknown: engine $engine, top $top"

  # Name the state flops and a bank word in the netlists
  # Synthesis maps the state onto flops with only an inverted output, so the
  # state is read as the complement of QN. A wrong guess shows as a state
  # other than ON at the end.
  mapfile -t state < <(grep -oE '\\u_power_sequencer\.state\[[0-3]\]\S*' "$top" | sort -ur)
  [ "${#state[@]}" -eq 4 ] || fail "${#state[@]} power state flops in $top, expected 4"
  grep -q '^ *fakeram_256x64 \\u_bank\.u_bank_ram\.u_ram ' "$engine" || fail "no bank memory in $engine"
  state_qn=$(printf 'dut.%s .QN, ' "${state[@]}")
  {
    echo "// Written by scripts/reset_unknown.sh from $top and $engine"
    echo "\`define POWER_STATE (~{${state_qn%, }})"
    echo "\`define ENGINE_WORD dut.u_engine_0.\\u_bank.u_bank_ram.u_ram .mem[0]"
  } >"$probes"
  design=("$out"/cells/*.v "$engine" "$top")
  mode=(--netlist)
fi

# Reset from unknown registers and memories, and watch the power-on
log=$out/unknown.log
echo "reset_unknown: running, log $log"
$CHECK_SIM "${mode[@]}" --timeout 1800 --include "$out" --top gorai_fftc_unknown_tb "${design[@]}" "${memories[@]}" \
  tb/board_regulator.sv tests/netlist/gorai_fftc_unknown_tb.sv >"$log" 2>&1
status=$?
grep -v "^check_sim" "$log" | head -30
if [ "$status" -eq 0 ] && [ "$(grep -c '^UNKNOWN PASS$' "$log")" -eq 1 ] && ! grep -q "UNKNOWN FAIL" "$log"; then
  echo "reset_unknown: PASS"
  exit 0
fi
echo "reset_unknown: FAIL (exit $status)"
exit 1
