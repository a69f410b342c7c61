#!/usr/bin/env bash
# Four-state check of the top's outputs after reset
#
# Usage: scripts/reset_unknown.sh
# CHECK_SIM is the simulator command (tools/checks.mk sets it). OUT moves the
# outputs from build/checks/unknown. RTL_DIR takes the RTL from another tree
# of the same layout.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/unknown}
mkdir -p "$out"
if [ -z "${CHECK_SIM:-}" ]; then
  echo "reset_unknown: CHECK_SIM is not set"
  echo "reset_unknown: FAIL"
  exit 1
fi

# Take the RTL from the design list, with the kit's four-state cell models
rtl_dir=${RTL_DIR:-rtl}
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
  | sed "s|^rtl/|$rtl_dir/|")
scripts/cell_models.sh "$out/cells" || { echo "reset_unknown: FAIL"; exit 1; }
echo "reset_unknown: ${#rtl[@]} RTL files from design.json in $rtl_dir"

# Reset from unknown registers and memories, and watch the power-on
log=$out/unknown.log
echo "reset_unknown: running, log $log"
$CHECK_SIM --timeout 900 --top gorai_fftc_unknown_tb "${rtl[@]}" \
  "$rtl_dir/mem/fakeram7_64x28.sv" "$rtl_dir/mem/fakeram_256x64.sv" "$rtl_dir/mem/fakeregfile_128x64.sv" \
  "$out/cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$out/cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$out/cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tb/board_regulator.sv tests/netlist/gorai_fftc_unknown_tb.sv >"$log" 2>&1
status=$?
grep -v "^check_sim" "$log" | head -30
if [ "$status" -eq 0 ] && [ "$(grep -c '^UNKNOWN PASS$' "$log")" -eq 1 ] && ! grep -q "UNKNOWN FAIL" "$log"; then
  echo "reset_unknown: PASS"
  exit 0
fi
echo "reset_unknown: FAIL (exit $status)"
exit 1
