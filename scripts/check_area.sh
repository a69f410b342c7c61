#!/usr/bin/env bash
# Threshold voltage share, engine utilization and channels of both levels
#
# Usage: scripts/check_area.sh [ENGINE_DEF [TOP_DEF [ENGINE_FLOORPLAN_DEF]]]
# Reads the placed or final layouts as DEF, with the kit's LEFs and the
# engine's abstract from build/gorai_engine/views (ENGINE_LEF). The engine's
# utilization is judged at its floorplan with the spare cells of ENGINE_DEF
# added. Logs go to build/checks/area (OUT).
set -uo pipefail
cd "$(dirname "$0")/.."

engine=${1:-build/gorai_engine/3_place.def}
top=${2:-build/gorai_fftc/3_place.def}
engine_floorplan=${3:-build/gorai_engine/1_floorplan.def}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef
export CELL_LEFS="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
engine_lef=${ENGINE_LEF:-build/gorai_engine/views/gorai_engine.lef}
out=${OUT:-build/checks/area}
sram_lefs="$platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x28.lef"
failed=0

# Check one level in its own session
level() {
  local name=$1 log=$2
  shift 2
  env "$@" openroad -exit -no_init scripts/check_area.tcl >"$log" 2>&1
  local status=$?
  grep "^Area" "$log"
  if [ "$status" -ne 0 ] || ! grep -q "^Area of $name: PASS$" "$log"; then
    failed=$((failed + 1))
  fi
}

mkdir -p "$out"
level gorai_engine "$out/gorai_engine_outline.log" LEVEL=gorai_engine DEF="$engine_floorplan" MACRO_LEFS="$sram_lefs" \
  OUTLINE=judge SPARE_DEF="$engine"
level gorai_engine "$out/gorai_engine.log" LEVEL=gorai_engine DEF="$engine" MACRO_LEFS="$sram_lefs" OUTLINE=report
level gorai_fftc "$out/gorai_fftc.log" LEVEL=gorai_fftc DEF="$top" \
  MACRO_LEFS="$sram_lefs $engine_lef" PARTITION=gorai_engine BLOCKS=8

if [ "$failed" -ne 0 ]; then
  echo "check_area: FAIL ($failed of 3 layouts)"
  exit 1
fi
echo "check_area: PASS"
