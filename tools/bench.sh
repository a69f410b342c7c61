#!/usr/bin/env bash
# Testbench runs in Verilator and Poppy
#
# Usage: tools/bench.sh [verilator|simulator|both] [RUN ...]
# The simulator is Poppy. RUN is a plusargs entry of design.json's bench, such
# as test=workload.
set -euo pipefail
cd "$(dirname "$0")/.."

simulators=both
case "${1:-}" in
  verilator | simulator | both)
    simulators=$1
    shift
    ;;
esac
wanted=("$@")

build=build/bench
mkdir -p "$build"

# Read the design and bench lists
if [ ! -f design.json ]; then
  echo "bench: design.json is missing"
  exit 1
fi
eval "$(python3 - <<'EOF'
import json, shlex, sys
design = json.load(open("design.json"))
bench = design.get("bench")
if not bench:
    print("echo 'bench: design.json has no bench entry'; exit 1")
    sys.exit()
def array(name, items):
    print(f"{name}=(" + " ".join(shlex.quote(item) for item in items) + ")")
array("design_files", design["files"])
array("macros", design.get("macros") or [])
array("bench_files", bench["files"])
array("runs", bench["plusargs"])
print(f"bench_top={shlex.quote(bench['top'])}")
print(f"period_ns={design['clocks'][0]['period_ns']}")
print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
EOF
)"

# Macro and kit cell models for these runs only; sign-off brings its own
macro_models=()
for macro in "${macros[@]}"; do
  if [ -f "rtl/mem/$macro.sv" ]; then
    macro_models+=("rtl/mem/$macro.sv")
  elif ! grep -q -E "^module $macro\b" "${design_files[@]}"; then
    echo "bench: no model of macro $macro"
    exit 1
  fi
done
cell_models=(tb/cells/*.sv)
sources=("${design_files[@]}" "${macro_models[@]}" "${cell_models[@]}" "${bench_files[@]}")

# Pick the runs
selected=()
for run in "${runs[@]}"; do
  if [ "${#wanted[@]}" -eq 0 ]; then
    selected+=("$run")
    continue
  fi
  for name in "${wanted[@]}"; do
    if [ "$run" = "$name" ] || [ "$run" = "+$name" ]; then
      selected+=("$run")
    fi
  done
done
if [ "${#selected[@]}" -eq 0 ]; then
  echo "bench: no run matches ${wanted[*]}"
  exit 1
fi

# Judge a run as sign-off does, and fail it on a bad exit too
# Verilator ends its output with a report whose lines start with "- ", so the
# verdict is the last line before that report.
verdict() {
  local log=$1
  local status=$2
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q -E "BENCH FAIL|%Error|Assertion failed|assertion failed" "$log" "$log.err"; then
    echo pass
  else
    echo FAIL
  fi
}

elapsed() {
  awk "BEGIN { print $EPOCHREALTIME - $1 }"
}

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

summary=()
logs=()
failures=0

# Verilator
if [ "$simulators" != simulator ]; then
  echo "bench: building in Verilator"
  start=$EPOCHREALTIME
  verilator --binary --timing -Wno-fatal --timescale "$timescale" --top-module "$bench_top" \
    --build-jobs 3 -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator_build.log" 2>&1 || {
      echo "bench: Verilator build failed, see $build/verilator_build.log"
      exit 1
    }
  build_time=$(elapsed "$start")
  printf 'bench: built in %.1f s\n' "$build_time"
  total=0
  for run in "${selected[@]}"; do
    name=$(run_name "$run")
    log="$build/verilator_$name.log"
    logs+=("$log")
    echo "bench: Verilator $name"
    start=$EPOCHREALTIME
    # shellcheck disable=SC2086
    status=0
    timeout 300 "$build/verilator/V$bench_top" $run "+period_ns=$period_ns" > "$log" 2> "$log.err" || status=$?
    seconds=$(elapsed "$start")
    total=$(awk "BEGIN { print $total + $seconds }")
    result=$(verdict "$log" "$status")
    [ "$result" = pass ] || failures=$((failures + 1))
    summary+=("$(printf '%-10s %-28s %-5s %7.1f s' verilator "$name" "$result" "$seconds")")
  done
  summary+=("$(printf '%-10s %-28s %-5s %7.1f s' verilator "all runs" "" "$total")")
fi

# Poppy
if [ "$simulators" != verilator ]; then
  total=0
  for run in "${selected[@]}"; do
    name=$(run_name "$run")
    log="$build/poppy_$name.log"
    logs+=("$log")
    echo "bench: Poppy $name"
    start=$EPOCHREALTIME
    status=0
    # shellcheck disable=SC2086
    timeout 1800 poppy sim "${sources[@]}" --top "$bench_top" --timescale "$timescale" \
      --threads 3 --build-threads 3 --cache "$build/poppy_cache" --seed 1 \
      $run "+period_ns=$period_ns" > "$log" 2> "$log.err" || status=$?
    seconds=$(elapsed "$start")
    total=$(awk "BEGIN { print $total + $seconds }")
    result=$(verdict "$log" "$status")
    [ "$result" = pass ] || failures=$((failures + 1))
    summary+=("$(printf '%-10s %-28s %-5s %7.1f s' poppy "$name" "$result" "$seconds")")
  done
  summary+=("$(printf '%-10s %-28s %-5s %7.1f s' poppy "all runs" "" "$total")")
fi

# Summary
echo
printf '%-10s %-28s %-5s %9s\n' simulator run result time
printf '%s\n' "${summary[@]}"
for log in "${logs[@]}"; do
  grep -H "^FIGURE" "$log" | sed "s|^$build/||" || true
done
echo "bench: $failures failed"
[ "$failures" -eq 0 ]
