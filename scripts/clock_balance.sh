#!/usr/bin/env bash
# Clock arrivals between the levels
#
# Usage: ENGINE_RUN=DIR TOP_RUN=DIR scripts/clock_balance.sh
# Reads the engine's and the top's sign-off runs (netlist, extraction and
# resolved constraints of func) and the engine's timing views beside the
# engine's netlist. Three sessions a corner: the engine alone, the top with
# the engine views, and both levels flat on their stitched SPEF. SESSIONS
# picks some of them, ENGINE_VIEWS another folder of views, and OUT moves
# the logs. CORNERS picks the corners (SS and FF).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/balance}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM
srams="$lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib"
views=${ENGINE_VIEWS:-build/gorai_engine/views}
engine_run=${ENGINE_RUN:?ENGINE_RUN is not set}
top_run=${TOP_RUN:?TOP_RUN is not set}
sta=${STA:-sta -no_init -threads 2 -exit}
sessions=(${SESSIONS:-engine view flat})
corners=(${CORNERS:-SS FF})
mkdir -p "$out"

cell_libs() {
  local corner=$1 vt
  for vt in LVT RVT SLVT; do
    echo "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" \
      "$lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz" \
      "$lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz" \
      "$lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz" \
      "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  done
}

# Stitch the engine's wires into the top's for the flat sessions
declare -A flat_spef
if [[ " ${sessions[*]} " == *" flat "* ]]; then
  for corner in "${corners[@]}"; do
    flat_spef[$corner]=$out/flat_$corner.spef
    echo "clock_balance: stitching the flat parasitics at $corner"
    if ! python3 scripts/stitch_spef.py --expect 8 "$top_run/parasitics/$corner.spef" "$engine_run/parasitics/$corner.spef" \
      "${flat_spef[$corner]}" >"$out/flat_$corner.stitch.log" 2>&1; then
      tail -3 "$out/flat_$corner.stitch.log"
      echo "clock_balance: FAIL"
      exit 1
    fi
  done
fi

# Run every session side by side
for corner in "${corners[@]}"; do
  for session in "${sessions[@]}"; do
    constraints=$top_run/timing/func/$corner/effective.sdc
    [ "$session" = engine ] && constraints=$engine_run/timing/func/$corner/effective.sdc
    for file in "$constraints" "$engine_run/layout/final.v" "$top_run/layout/final.v" \
      "$engine_run/parasitics/$corner.spef" "$top_run/parasitics/$corner.spef" "$views/gorai_engine_$corner.lib"; do
      if [ ! -s "$file" ]; then
        echo "clock_balance: missing $file"
        echo "clock_balance: FAIL"
        exit 1
      fi
    done
    echo "clock_balance: $session at $corner"
    (
      SESSION=$session CORNER=$corner CONSTRAINTS=$constraints CELL_LIBS="$(cell_libs $corner)" MACRO_LIBS="$srams" \
        ENGINE_VIEW=$views/gorai_engine_$corner.lib \
        ENGINE_NETLIST=$engine_run/layout/final.v ENGINE_SPEF=$engine_run/parasitics/$corner.spef \
        TOP_NETLIST=$top_run/layout/final.v TOP_SPEF=$top_run/parasitics/$corner.spef FLAT_SPEF=${flat_spef[$corner]:-} \
        $sta scripts/clock_balance.tcl >"$out/${session}_$corner.log" 2>&1
      echo $? >"$out/${session}_$corner.status"
    ) &
  done
done
wait

# Collect the figures
failed=0
for corner in "${corners[@]}"; do
  for session in "${sessions[@]}"; do
    log=$out/${session}_$corner.log
    if [ "$(cat "$out/${session}_$corner.status")" != 0 ] || ! grep -q "^Balance: $session at $corner done" "$log"; then
      echo "clock_balance: $session at $corner failed, see $log"
      failed=1
    fi
    grep "^Balance: $corner " "$log"
  done
done
if [ $failed -ne 0 ]; then
  echo "clock_balance: FAIL"
  exit 1
fi
echo "clock_balance: done"
