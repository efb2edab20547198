#!/bin/bash
# Placed DEFs of the base and final revisions, level by level
set -euo pipefail
stage=${COMPARE_STAGE:-3_dpl}
levels=${COMPARE_LEVELS:-quad engine cluster}
out=build/final/compare
mkdir -p $out

failed=0
for level in $levels; do
  for revision in base final; do
    database=build/vrd_$level/$stage.odb
    test $revision = final && database=build/final/vrd_$level/$stage.odb
    def=$out/vrd_${level}_$revision.def
    rm -f $def
    if [ ! -f $database ]; then
      echo "compare: no $database"
      continue
    fi
    DEF_DATABASE=$database DEF_OUT=$def openroad -no_init -no_splash -exit -threads 1 scripts/write_def.tcl \
      > $out/vrd_${level}_$revision.log 2>&1 || echo "compare: no DEF from $database ($out/vrd_${level}_$revision.log)"
  done

  # The top also compares where its partitions are placed
  partitions=""
  test $level = cluster && partitions="--partition vrd_quad --partition vrd_engine"
  python3 scripts/compare_defs.py $partitions $out/vrd_${level}_base.def $out/vrd_${level}_final.def \
    > $out/vrd_$level.txt || failed=$((failed + 1))
  cat $out/vrd_$level.txt
done

count=$(echo $levels | wc -w)
echo "compare-revisions ($stage): $failed of $count levels differ or could not be compared" | tee $out/result.txt
test $failed -eq 0
