#!/bin/bash
# Usage: bench_cases.sh BINARY FOLDER JOBS CASE...
set -u
bench=$1
out=$2
jobs=$3
shift 3

if [ ! -x "$bench" ]; then
  echo "bench-cases: no bench binary at $bench"
  exit 2
fi
if [ $# -eq 0 ]; then
  echo "bench-cases: no case files"
  exit 2
fi
mkdir -p "$out"

field() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$2"
}

# Runs
for case in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  name=$(basename "$case")
  run=$(field run "$case")
  kind=$(field kind "$case")
  seed=$(field seed "$case")
  log="$out/$name.log"
  rm -f "$log"
  case $kind in
    traffic) seed_args="+verilator+seed+1 +seed=$seed" ;;
    start) seed_args="+verilator+seed+$seed" ;;
    *) echo "bench-cases: $name has seed kind '$kind', not traffic or start" > "$log"; continue ;;
  esac
  # $run is split on purpose, so that a case can carry its own plusargs
  $bench $seed_args +test=$run +period_ns=1.111 > "$log" 2>&1 &
done
wait

# Results
failed=0
for case in "$@"; do
  name=$(basename "$case")
  log="$out/$name.log"
  result=$(grep '^BENCH' "$log" 2>/dev/null | tail -n 1)
  if [ "$result" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    echo "$name: ${result:-no result} ($log)"
  fi
done
echo "bench-cases: $failed of $# cases failed"
test $failed -eq 0
