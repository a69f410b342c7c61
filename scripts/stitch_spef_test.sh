#!/usr/bin/env bash
# Stitcher test on the small cluster of tests/cases
#
# Usage: scripts/stitch_spef_test.sh [FLAT_SPEF]
# The stitched SPEF must equal tests/cases/stitch_flat.spef. The timer then
# reads it on tests/cases/stitch_cluster.v, where every driver must have its
# wires except the three that reach no load (u_keep/Y, u_hold/Y and
# u_engine_1/u_inv/Y) and the tie cell u_tie_top, whose net has no D_NET, and
# each merged net must carry the wire capacitance of its parts. Given
# FLAT_SPEF, the timer reads that file instead, unstitched and uncompared.
# OUT moves the outputs from build/checks/stitch.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/stitch}
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/lib/NLDM
sta=${STA:-sta -no_init -threads 1 -exit}
mkdir -p "$out"

fail() {
  echo "stitch_spef_test: $1"
  echo "stitch_spef_test: FAIL"
  exit 1
}

# Stitch the two engines into the top
flat=${1:-}
if [ -z "$flat" ]; then
  flat=$out/flat.spef
  echo "stitch_spef_test: stitching tests/cases/stitch_engine.spef into tests/cases/stitch_top.spef"
  python3 scripts/stitch_spef.py --expect 2 tests/cases/stitch_top.spef tests/cases/stitch_engine.spef \
    "$flat" >"$out/stitch.log" 2>&1 || { cat "$out/stitch.log"; fail "the stitcher failed"; }
  tail -1 "$out/stitch.log"

  # Compare with the expected SPEF, the first line aside, which names the output
  if ! diff <(tail -n +2 tests/cases/stitch_flat.spef) <(tail -n +2 "$flat") >"$out/flat.diff"; then
    head -20 "$out/flat.diff"
    fail "the flat SPEF differs from tests/cases/stitch_flat.spef, see $out/flat.diff"
  fi
  echo "stitch_spef_test: flat SPEF as expected"
fi

# Read it in the timer
command -v "${sta%% *}" >/dev/null || fail "no timer ${sta%% *}"
[ -d "$lib_dir" ] || fail "no cell views in $lib_dir"
cat >"$out/read.tcl" <<'TCL'
foreach group {SEQ_RVT_FF_nldm_220123.lib AO_RVT_FF_nldm_211120.lib.gz INVBUF_RVT_FF_nldm_220122.lib.gz
        SIMPLE_RVT_FF_nldm_211120.lib.gz} {
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_$group
}
read_verilog tests/cases/stitch_cluster.v
link_design gorai_fftc
read_spef $::env(FLAT_SPEF)
source scripts/parasitic_annotation.tcl
check_parasitic_annotation "Test parasitics"

# Sum of the top's and the engines' parts of each merged net, in fF
foreach {net expected} {core_in 1.65 ctl 0.34 link 1.42 g_station[8].hold_d 0.38 core_out[0] 0.97
        ring_back 0.33 quiet 0.35 ring_out 0.16 u_engine_0/mid 0.24} {
    sta::redirect_string_begin
    report_net -digits 4 $net
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report all wire]} {
        set wire none
    }
    puts "Test wire: $net $wire fF, expected $expected"
}
TCL
LIB_DIR=$lib_dir FLAT_SPEF=$flat $sta "$out/read.tcl" >"$out/read.log" 2>&1 || { tail -5 "$out/read.log"; fail "the timer failed on $flat, see $out/read.log"; }
grep -E "^Test (parasitics|wire):" "$out/read.log" | sed "s/^/stitch_spef_test: /"

# Judge the annotation and the capacitances
grep -q "^Test parasitics: 0 drivers without their wires$" "$out/read.log" \
  || fail "a driver that reaches a load has no wires"
grep -q "^Test parasitics: 3 unannotated drivers reach no load and are left out" "$out/read.log" \
  || fail "the drivers without loads are not the three expected"
grep -q "^Test parasitics: 1 unannotated drivers hold a constant and are left out, first u_tie_top/L$" "$out/read.log" \
  || fail "the tie cell is not left out"
wrong=$(awk '/^Test wire:/ { if ($4 + 0 != $7 + 0 || $4 == "none") n++ } END { print n + 0 }' "$out/read.log")
[ "$(grep -c "^Test wire:" "$out/read.log")" -eq 9 ] || fail "the timer reported $(grep -c "^Test wire:" "$out/read.log") of 9 nets"
[ "$wrong" -eq 0 ] || fail "$wrong nets have the wrong wire capacitance"
echo "stitch_spef_test: PASS"
