#!/usr/bin/env bash
# Compile and run one bench in the simulator
#
# Usage: tools/sim.sh FILE_LIST TOP [WORDS...]
# SIM_OPTIONS adds options of the simulator, such as a thread count.
set -euo pipefail
list=$1
top=$2
shift 2
exec poppy sim ${SIM_OPTIONS:-} --timescale 1ns/1ps -f "$list" --top "$top" "$@"
