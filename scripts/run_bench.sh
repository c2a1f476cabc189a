#!/usr/bin/env bash
# usage: scripts/run_bench.sh [run ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=(workload reset_core reset_adc backpressure whitening small_signal swap codes registers saturation refills)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal --threads 1 -j 2 --top-module isfahan_bb_tb \
    -Mdir "$build/obj" -f tb/isfahan_bb_tb.f > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  exit 1
fi

status=0
total=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/Visfahan_bb_tb" "+test=$run" +period_ns=0.9775 > "$build/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
  printf '%-14s %7.2f s  %s\n' "$run" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$run.log"; then
    status=1
  fi
done
printf '%-14s %7.2f s\n' total "$total"
exit $status
