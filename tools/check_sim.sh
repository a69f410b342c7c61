#!/usr/bin/env bash
# Simulator runs of the project's own checks
#
# Usage: tools/check_sim.sh [--netlist] [--vcd FILE] [--include DIR] [--list FILE]
#                           [--timeout SECONDS] --top MODULE [FILE | +PLUSARG] ...
# Runs Poppy in four states with three threads. --netlist turns specify blocks
# off, since the kit's cell models carry zero-delay paths and timing checks
# that a zero-delay netlist run cannot meet. Exits with Poppy's status, or 124
# on a time-out.
set -uo pipefail

options=(--threads 3 --build-threads 3 --timescale 1ns/1ps --seed 1)
seconds=3600
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      options+=(-nospecify)
      ;;
    --vcd)
      options+=(-vcd "$2")
      shift
      ;;
    --include)
      options+=(-I "$2")
      shift
      ;;
    --list)
      arguments+=(-f "$2")
      shift
      ;;
    --timeout)
      seconds=$2
      shift
      ;;
    --top)
      options+=(--top "$2")
      shift
      ;;
    *)
      arguments+=("$1")
      ;;
  esac
  shift
done

cache=${CHECK_SIM_CACHE:-build/checks/sim_cache}
mkdir -p "$cache"
echo "check_sim: poppy sim ${options[*]} (${#arguments[@]} files and arguments), limit ${seconds} s"
exec timeout "$seconds" poppy sim "${options[@]}" --cache "$cache" "${arguments[@]}"
