#!/usr/bin/env bash
# Hand-off checks on their bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${1:?hand-off folder}
run=${2:?sign-off run of the top}
out=${OUT:-build/checks/handoff_bad}
python=${PYTHON_EXE:-python3}
missed=0
rm -rf "$out"
mkdir -p "$out"

# Run one check on a bad input and expect it to fail with the planted fault
run_case() {
  local name=$1 fault=$2
  shift 2
  echo "handoff_bad: $name"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] || ! grep -q -- "$fault" "$out/$name.log"; then
    echo "handoff_bad: $name was not caught (exit $status), see $out/$name.log"
    missed=$((missed + 1))
  else
    grep -m 3 -- "$fault" "$out/$name.log" | sed "s/^/handoff_bad: $name: /"
  fi
}

for file in "$handoff/lef/gorai_fftc.lef" "$handoff/netlist/gorai_fftc_with_physical_cells.v" \
  "$handoff/netlist/gorai_fftc_without_physical_cells.v" "$handoff/sdc/gorai_fftc_func_SS.sdc" \
  "$handoff/lib/gorai_fftc_SS.lib" "$run/layout/final.def"; do
  if [ ! -s "$file" ]; then
    echo "handoff_bad: missing $file"
    echo "handoff_bad: FAIL"
    exit 1
  fi
done

# Layout with an empty standard cell
run_case gds_empty_cell "INVx1_ASAP7_75t_R is empty" \
  "$python" scripts/gds_empty_cells.py tests/cases/gds_empty_cell.cif --top gorai_fftc --allow '^fake'

# Abstract without the switched rail
sed -f tests/cases/abstract_no_switched_rail.sed "$handoff/lef/gorai_fftc.lef" >"$out/no_switched_rail.lef"
run_case abstract_no_switched_rail "supply pin VDD_SW is missing" \
  python3 scripts/check_abstract.py --lef "$out/no_switched_rail.lef" --def "$run/layout/final.def" \
  --supplies VDD VDD_SW VSS --supply-layer M9

# Netlist pair that no longer agrees
sed -f tests/cases/netlist_swapped_flavor.sed "$handoff/netlist/gorai_fftc_without_physical_cells.v" >"$out/swapped_flavor.v"
run_case netlist_swapped_flavor "the two netlists are not the same design" \
  python3 scripts/handoff.py --root "$out/netlist" --work "$out/netlist.work" netlists \
  --physical "$handoff/netlist/gorai_fftc_with_physical_cells.v" --logic "$out/swapped_flavor.v"

# Standalone SDCs with the sign-off source line put back, and with a shorter clock
for name in handoff_sdc_leftover handoff_sdc_short_clock; do
  mkdir -p "$out/$name"
  sed -f "tests/cases/$name.sed" "$handoff/sdc/gorai_fftc_func_SS.sdc" >"$out/$name/gorai_fftc_func_SS.sdc"
done
run_case handoff_sdc_leftover "starts with source" \
  python3 scripts/handoff_timing.py sdc --top-run "$run" --sdc-dir "$out/handoff_sdc_leftover" \
  --work "$out/handoff_sdc_leftover/work" --corners SS --only gorai_fftc/func/SS
run_case handoff_sdc_short_clock "ps from sign-off" \
  python3 scripts/handoff_timing.py sdc --top-run "$run" --sdc-dir "$out/handoff_sdc_short_clock" \
  --work "$out/handoff_sdc_short_clock/work" --corners SS --only gorai_fftc/func/SS

# Timing view without one early arc
mkdir -p "$out/handoff_lib_no_early_arc"
sed -f tests/cases/handoff_lib_no_early_arc.sed "$handoff/lib/gorai_fftc_SS.lib" >"$out/handoff_lib_no_early_arc/gorai_fftc_SS.lib"
run_case handoff_lib_no_early_arc "pwr_req from ring_clk (rising_edge) has 0 early and 1 late arcs" \
  python3 scripts/handoff.py --root "$out/handoff_lib_no_early_arc" --work "$out/handoff_lib_no_early_arc/work" \
  lib "$out/handoff_lib_no_early_arc/gorai_fftc_SS.lib"

# Timing view whose clock pin has a late insertion delay below its early one
mkdir -p "$out/handoff_lib_clock_tree_late"
sed -f tests/cases/handoff_lib_clock_tree_late.sed "$handoff/lib/gorai_fftc_SS.lib" >"$out/handoff_lib_clock_tree_late/gorai_fftc_SS.lib"
run_case handoff_lib_clock_tree_late "clock pin core_clk: min_clock_tree_path cell_rise up to" \
  python3 scripts/handoff.py --root "$out/handoff_lib_clock_tree_late" --work "$out/handoff_lib_clock_tree_late/work" \
  lib "$out/handoff_lib_clock_tree_late/gorai_fftc_SS.lib"

# Timing view whose clock pin has falling-edge insertion delays half a period late
mkdir -p "$out/handoff_lib_clock_fall_edge"
sed -f tests/cases/handoff_lib_clock_fall_edge.sed "$handoff/lib/gorai_fftc_SS.lib" >"$out/handoff_lib_clock_fall_edge/gorai_fftc_SS.lib"
run_case handoff_lib_clock_fall_edge "core_clk: min_clock_tree_path cell_fall up to .* ps from cell_rise" \
  python3 scripts/handoff.py --root "$out/handoff_lib_clock_fall_edge" --work "$out/handoff_lib_clock_fall_edge/work" \
  lib "$out/handoff_lib_clock_fall_edge/gorai_fftc_SS.lib"

if [ "$missed" -ne 0 ]; then
  echo "handoff_bad: FAIL ($missed of 8 bad inputs passed)"
  exit 1
fi
echo "handoff_bad: PASS (every bad input failed)"
