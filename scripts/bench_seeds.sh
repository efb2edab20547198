#!/bin/bash
# Usage: bench_seeds.sh BINARY FOLDER traffic|start FIRST LAST JOBS RUN...
set -u
bench=$1
out=$2
kind=$3
first=$4
last=$5
jobs=$6
shift 6

case $kind in
  traffic) seed_args() { echo "+verilator+seed+1 +seed=$1"; } ;;
  start) seed_args() { echo "+verilator+seed+$1"; } ;;
  *) echo "bench-seeds: SEED_KIND must be traffic or start, not $kind"; exit 2 ;;
esac
if [ ! -x "$bench" ]; then
  echo "bench-seeds: no bench binary at $bench"
  exit 2
fi
mkdir -p "$out"

log_name() {
  echo "$out/$(echo "$1" | tr ' +=' '___')_${kind}_$2.log"
}

# Runs
for run in "$@"; do
  for seed in $(seq "$first" "$last"); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    rm -f "$(log_name "$run" "$seed")"
    # $run is split on purpose, so that a run can carry its own plusargs
    $bench $(seed_args "$seed") +test=$run +period_ns=1.111 > "$(log_name "$run" "$seed")" 2>&1 &
  done
done
wait

# Results
failed=0
total=0
for run in "$@"; do
  for seed in $(seq "$first" "$last"); do
    log=$(log_name "$run" "$seed")
    result=$(grep '^BENCH' "$log" 2>/dev/null | tail -n 1)
    total=$((total + 1))
    if [ "$result" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      echo "$run, $kind seed $seed: ${result:-no result} ($log)"
    fi
  done
done
echo "bench-seeds: $failed of $total runs failed ($kind seeds $first to $last)"
test $failed -eq 0
