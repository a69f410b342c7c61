#!/usr/bin/env bash
# Scan shift through every chain
#
# Usage: scripts/scan_shift.sh [ENGINE_NETLIST [TOP_NETLIST]]
# CHECK_SIM is the simulator command (tools/checks.mk sets it). OUT moves the
# outputs from build/checks/scan.
set -uo pipefail
cd "$(dirname "$0")/.."

engine=${1:-build/gorai_engine/3_place.v}
top=${2:-build/gorai_fftc/3_place.v}
out=${OUT:-build/checks/scan}
faults=()

finish() {
  if [ "${#faults[@]}" -eq 0 ]; then
    echo "scan_shift: PASS"
    exit 0
  fi
  for fault in "${faults[@]}"; do
    echo "scan_shift: missed $fault"
  done
  echo "scan_shift: FAIL"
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
mkdir -p "$out/engine" "$out/top"
echo "scan_shift: engine $engine, top $top"

# Stage the kit's cell models
scripts/cell_models.sh "$out/cells" || faults+=("cell models")
models=("$out"/cells/*.v rtl/mem/fakeram7_64x28.sv rtl/mem/fakeram_256x64.sv rtl/mem/fakeregfile_128x64.sv)

# Trace the chains of both levels
# The isolation flop must load its active value 1, and the rail request with
# its synchronizer and edge flop their active value 0.
echo "scan_shift: tracing the engine's chains"
python3 scripts/scan_chains.py --out "$out/engine" "$engine" >"$out/engine/chains.log" 2>&1 \
  || faults+=("engine chains (see $out/engine/chains.log)")
cat "$out/engine/chains.log"
echo "scan_shift: tracing the top's chains through the engines"
python3 scripts/scan_chains.py --block "$engine" --out "$out/top" \
  --probe 'u_power_sequencer\.isolation\$.*=1' \
  --probe 'u_power_sequencer\.rail_request\$.*=0' \
  --probe 'u_power_handshake\.u_request_sync\.stage[12]\$.*=0' \
  --probe 'u_power_handshake\.pwr_req_edge\$.*=0' \
  "$top" >"$out/top/chains.log" 2>&1 \
  || faults+=("top chains (see $out/top/chains.log)")
grep -v "block chains$" "$out/top/chains.log"
grep -c "block chains$" "$out/top/chains.log" | sed 's/^/scan_shift: chains traced at the top: /'
[ "${#faults[@]}" -eq 0 ] || finish

# Shift through the engine, then through the top with the engines linked
run() {
  local level=$1
  shift
  local log=$out/$level/scan.log
  echo "scan_shift: shifting the $level's chains"
  # shellcheck disable=SC2086
  $CHECK_SIM --netlist --timeout 1800 --include "$out/$level" "$@" >"$log" 2>&1
  local status=$?
  grep -E "^scan: (chain [0-9]+,|loaded|with scan_mode|[0-9]+ edges)" "$log"
  if [ "$status" -ne 0 ] || [ "$(grep -c '^SCAN PASS$' "$log")" -ne 1 ] || grep -q "SCAN FAIL" "$log"; then
    faults+=("$level shift (exit $status, see $log)")
  fi
}
run engine --top gorai_engine_scan_tb "${models[@]}" "$engine" tests/netlist/gorai_engine_scan_tb.sv
run top --top gorai_fftc_scan_tb "${models[@]}" "$engine" "$top" tests/netlist/gorai_fftc_scan_tb.sv

finish
