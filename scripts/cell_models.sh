#!/usr/bin/env bash
# Kit cell models for netlist runs
#
# Usage: scripts/cell_models.sh FOLDER
# The kit ships its Verilog models for the RVT cells only. The LVT and SLVT
# cells have the same function, so each model file is copied once more for
# each of them with the cell names renamed. Nothing is copied into the project.
set -euo pipefail

folder=$1
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
mkdir -p "$folder"

# Copy the RVT models and rename them for LVT and SLVT
count=0
for model in "$kit"/asap7sc7p5t_*.v; do
  name=$(basename "$model" .v)
  cp "$model" "$folder/$name.v"
  for flavor in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$folder/${name}_$flavor.v"
  done
  count=$((count + 1))
done

# Add the physical-only cells (taps, fill, decap)
cp "$kit/empty.v" "$folder/empty.v"
for flavor in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$kit/empty.v" >"$folder/empty_$flavor.v"
done

if [ "$count" -eq 0 ]; then
  echo "cell_models: no models in $kit"
  exit 1
fi
echo "cell_models: $count kit model files, each for RVT, LVT and SLVT, in $folder"
