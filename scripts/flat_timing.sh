#!/usr/bin/env bash
# Flat timing across both levels
#
# Usage: scripts/flat_timing.sh
# LAYOUT runs OpenROAD Tcl on the router (tools/tools.mk sets it) and writes
# the placed levels' parasitics. The timing itself runs in OpenSTA (STA), the
# timer that sign-off uses: on the same netlist, extraction and constraints,
# the router's timer took the larger of each clock pin's two capacitances on
# the capture side and put a top register's shift clock 29 ps later. Each level
# comes either as a netlist with its extracted SPEF per corner, where
# ENGINE_NETLIST and ENGINE_SPEF (or TOP_NETLIST and TOP_SPEF) are set, with
# CORNER in the SPEF path standing for SS or FF, or else as a placed database
# (ENGINE_ODB, TOP_ODB) whose netlist and placement parasitics are written
# first. The two levels' SPEFs are stitched into one flat SPEF per corner
# (scripts/stitch_spef.py), and a session fails when a driver has no wires,
# unless it reaches no load or holds a constant. Clocks are propagated only
# when both levels bring a SPEF. SDC replaces the top's constraints, and OUT
# moves the outputs from build/checks/flat. TOP_RUN names the top's sign-off
# run, whose constraints as resolved for each mode and corner are then read
# in place of SDC.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/flat}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM
srams="$lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib"
modes=(func func_off shift)
corners=(SS FF)
failed=()
mkdir -p "$out"
export PLATFORM_DIR=$platform

sta=${STA:-sta -no_init -threads 2 -exit}
if ! command -v "${sta%% *}" >/dev/null; then
  echo "flat_timing: no timer ${sta%% *}"
  echo "flat_timing: FAIL"
  exit 1
fi
if [ -z "${LAYOUT:-}" ]; then
  echo "flat_timing: LAYOUT is not set"
  echo "flat_timing: FAIL"
  exit 1
fi

# Cell views of one corner, every threshold flavor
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

# Write a placed level's netlist and parasitics from its database
estimate() {
  local level=$1 odb=$2 macros=$3
  echo "flat_timing: estimating $level from $odb"
  ODB=$odb NETLIST=$out/$level.v SPEF=$out/$level.spef CELL_LIBS="$(cell_libs SS)" MACRO_LIBS="$macros" \
    $LAYOUT scripts/flat_parasitics.tcl >"$out/$level.estimate.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$level.spef" ]; then
    echo "flat_timing: estimating $level failed, see $out/$level.estimate.log"
    echo "flat_timing: FAIL"
    exit 1
  fi
}

clocks=propagated
if [ -n "${ENGINE_SPEF:-}" ]; then
  engine_netlist=$ENGINE_NETLIST
  engine_spef=$ENGINE_SPEF
else
  estimate gorai_engine "${ENGINE_ODB:-build/gorai_engine/3_place.odb}" "$srams"
  engine_netlist=$out/gorai_engine.v
  engine_spef=$out/gorai_engine.spef
  clocks=ideal
fi
if [ -n "${TOP_SPEF:-}" ]; then
  top_netlist=$TOP_NETLIST
  top_spef=$TOP_SPEF
else
  estimate gorai_fftc "${TOP_ODB:-build/gorai_fftc/3_place.odb}" "$srams build/gorai_engine/views/gorai_engine_SS.lib"
  top_netlist=$out/gorai_fftc.v
  top_spef=$out/gorai_fftc.spef
  clocks=ideal
fi
echo "flat_timing: engine $engine_netlist with $engine_spef"
echo "flat_timing: top $top_netlist with $top_spef"
echo "flat_timing: $clocks clocks"

# Stitch the engine's wires into the top's, one flat SPEF per corner, or one
# for both corners where neither SPEF depends on the corner. Read level by
# level, each boundary net kept only the top's part, which lacks the pins
# inside the engine, so the timer dropped its wires.
declare -A flat_spef stitch_pid
for corner in "${corners[@]}"; do
  engine_file=${engine_spef//CORNER/$corner}
  top_file=${top_spef//CORNER/$corner}
  name=flat_$corner
  if [ "$engine_file" = "$engine_spef" ] && [ "$top_file" = "$top_spef" ]; then
    name=flat
  fi
  flat_spef[$corner]=$out/$name.spef
  if [ -n "${stitch_pid[$name]:-}" ]; then
    continue
  fi
  echo "flat_timing: stitching $engine_file into $top_file"
  rm -f "$out/$name.spef"
  python3 scripts/stitch_spef.py --expect 8 "$top_file" "$engine_file" "$out/$name.spef" >"$out/$name.stitch.log" 2>&1 &
  stitch_pid[$name]=$!
done
for name in "${!stitch_pid[@]}"; do
  if ! wait "${stitch_pid[$name]}" || [ ! -s "$out/$name.spef" ]; then
    tail -3 "$out/$name.stitch.log"
    echo "flat_timing: stitching $name.spef failed, see $out/$name.stitch.log"
    echo "flat_timing: FAIL"
    exit 1
  fi
  tail -1 "$out/$name.stitch.log"
done

# Time every mode at the slow and the fast corner, one session each, all
# sessions side by side
runs=()
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    log=$out/${mode}_$corner.log
    rm -f "$log" "$log.status"
    constraints=()
    if [ -n "${TOP_RUN:-}" ]; then
      resolved=$TOP_RUN/timing/$mode/$corner/effective.sdc
      if [ ! -s "$resolved" ]; then
        echo "flat_timing: no constraints of $mode at $corner in $TOP_RUN"
        failed+=("$mode at $corner")
        continue
      fi
      constraints=(TOP_CONSTRAINTS="$resolved")
    fi
    echo "flat_timing: timing $mode at $corner"
    (
      env "${constraints[@]}" SIGNOFF_MODE=$mode CORNER=$corner CLOCKS=$clocks SDC=${SDC:-flow/gorai_fftc.sdc} \
        CELL_LIBS="$(cell_libs "$corner")" MACRO_LIBS="$srams" \
        ENGINE_NETLIST=$engine_netlist TOP_NETLIST=$top_netlist FLAT_SPEF=${flat_spef[$corner]} \
        $sta scripts/flat_timing.tcl >"$log" 2>&1
      echo $? >"$log.status"
    ) &
    runs+=("$mode $corner")
  done
done
wait

# Collect each session's figures and verdict
for run in "${runs[@]}"; do
  read -r mode corner <<<"$run"
  log=$out/${mode}_$corner.log
  grep "^Flat parasitics: .* drivers without their wires$" "$log" | sed "s/^Flat parasitics:/flat_timing: $mode at $corner:/"
  if ! grep "^Flat: $mode $corner" "$log"; then
    echo "flat_timing: $mode at $corner gave no figures, see $log"
  fi
  if [ "$(cat "$log.status" 2>/dev/null)" != 0 ] || ! grep -q "^Flat timing of $mode at $corner: PASS$" "$log"; then
    failed+=("$mode at $corner")
  fi
done

if [ "${#failed[@]}" -ne 0 ]; then
  for miss in "${failed[@]}"; do
    echo "flat_timing: missed $miss"
  done
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
