#!/bin/bash
# compare_defs.py on a DEF against itself, a copy with one pin moved 1 um in x and a copy cut short
set -uo pipefail
def=$1
out=build/compare-test
mkdir -p $out
partitions=""
grep -q '^DESIGN vrd_cluster ;' $def && partitions="--partition vrd_quad --partition vrd_engine"

# The first placed pin moves by 1000 database units
awk '/^PINS /{pins = 1} /^END PINS/{pins = 0}
  pins && !moved && match($0, /\+ (PLACED|FIXED) \( -?[0-9]+/) {
    split(substr($0, RSTART, RLENGTH), word, " ")
    $0 = substr($0, 1, RSTART - 1) word[1] " " word[2] " ( " word[4] + 1000 substr($0, RSTART + RLENGTH)
    moved = 1
  }
  {print}' $def > $out/moved.def
head -n $(( $(wc -l < $def) / 2 )) $def > $out/short.def

failed=0
expect() {
  local wanted=$1 name=$2
  python3 scripts/compare_defs.py $partitions $def $out/$name.def > $out/$name.txt
  local status=$?
  sed "s/^/  /" $out/$name.txt
  if [ $status -eq $wanted ]; then
    echo "$name: exit $status as expected"
  else
    echo "$name: exit $status, expected $wanted"
    failed=$((failed + 1))
  fi
}
cp $def $out/same.def
expect 0 same
expect 1 moved
expect 2 short
echo "compare-test: $failed of 3 cases wrong"
test $failed -eq 0
