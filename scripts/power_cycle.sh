#!/usr/bin/env bash
# Four-state power cycle on the netlists
#
# Usage: scripts/power_cycle.sh [ENGINE_NETLIST [TOP_NETLIST]]
# CHECK_SIM is the simulator command (tools/checks.mk sets it). OUT moves the
# outputs from build/checks/power.
set -uo pipefail
cd "$(dirname "$0")/.."

engine=${1:-build/gorai_engine/3_place.v}
top=${2:-build/gorai_fftc/3_place.v}
out=${OUT:-build/checks/power}
faults=()

finish() {
  if [ "${#faults[@]}" -eq 0 ]; then
    echo "power_cycle: PASS"
    exit 0
  fi
  for fault in "${faults[@]}"; do
    echo "power_cycle: missed $fault"
  done
  echo "power_cycle: FAIL"
  exit 1
}

if [ -z "${CHECK_SIM:-}" ]; then
  faults+=("CHECK_SIM is not set")
  finish
fi
for file in "$engine" "$top"; do
  [ -s "$file" ] || faults+=("no netlist $file")
done
[ "${#faults[@]}" -eq 0 ] || finish
mkdir -p "$out"
echo "power_cycle: engine $engine, top $top"

# Stage the cell models and the engine netlist under the wrapper's name
scripts/cell_models.sh "$out/cells" || faults+=("cell models")
sed 's/^module gorai_engine (/module gorai_engine_netlist (/' "$engine" >"$out/engine_netlist.v"
if [ "$(grep -c '^module gorai_engine_netlist (' "$out/engine_netlist.v")" -ne 1 ]; then
  faults+=("no module gorai_engine in $engine")
fi

# Find the clamps, memories, longest chain and spare cells
python3 scripts/power_x.py --out "$out" --cells "$out/cells" "$engine" "$top" || faults+=("probes from the netlists")
[ "${#faults[@]}" -eq 0 ] || finish

# Run the testbench's power cycle with the engine's state lost while off
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
log=$out/power_cycle.log
echo "power_cycle: running the testbench's power_cycle on the netlists, log $log"
$CHECK_SIM --netlist --timeout 1800 --include "$out" --top gorai_fftc_tb --top gorai_power_x \
  "$out"/cells/*.v rtl/mem/fakeram7_64x28.sv rtl/mem/fakeram_256x64.sv rtl/mem/fakeregfile_128x64.sv \
  "$out/engine_netlist.v" "$top" tb/board_regulator.sv tb/gorai_fftc_tb.sv \
  tests/netlist/gorai_engine_x.sv tests/netlist/gorai_power_x.sv \
  +test=power_cycle "+period_ns=$period" >"$log" 2>&1
status=$?
grep -E "(rail|cluster|transform [0-9]+ delivered|power-o|unknown|comes up|cycle [0-9]+:)|^power_x:|BENCH|POWER_X" "$log" | grep -v "^check_sim"
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log" || grep -q "BENCH FAIL" "$log"; then
  faults+=("the testbench's power_cycle on the netlists (exit $status)")
fi
if ! grep -q "^POWER_X PASS$" "$log"; then
  faults+=("unknowns at the clamps or outputs, or an incomplete state loss")
fi
if ! grep -q "^POWER_X SPARES PASS$" "$log"; then
  faults+=("the spares' rails (no spares, an unknown top spare, or an engine spare that kept its value while off)")
fi

finish
