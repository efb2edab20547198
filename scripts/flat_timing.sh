#!/bin/bash
# Flat timing of the cluster in every mode and corner, a session each
set -euo pipefail
root=${CHECK_ROOT:-build}
out=$root/checks/flat_timing
mkdir -p $out

for mode in func shift; do
  for corner in slow fast; do
    libs=$FLAT_LIBS_slow
    test $corner = fast && libs=$FLAT_LIBS_fast
    # The parasitics' file name for the corner (sign-off's are SS and FF)
    spef=""
    for pair in $FLAT_SPEF_CORNERS; do
      test "${pair%%:*}" = $corner && spef=${pair#*:}
    done
    test -n "$spef" || { echo "flat timing: no parasitics name for the $corner corner"; exit 1; }
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_OUT=$out \
      FLAT_SPEF_quad=${FLAT_SPEF_quad//CORNER/$spef} FLAT_SPEF_engine=${FLAT_SPEF_engine//CORNER/$spef} \
      FLAT_SPEF_cluster=${FLAT_SPEF_cluster//CORNER/$spef} \
      sta -no_init -no_splash -exit -threads $CHECK_THREADS scripts/flat_timing.tcl > $out/${mode}_$corner.log 2>&1 \
      || { echo "flat timing: $mode $corner did not run ($out/${mode}_$corner.log)"; exit 1; }
  done
done

source=$NETLIST_SOURCE
if [ "$NETLIST_SOURCE" = database ]; then
  source="$(cut -d' ' -f1 $root/checks/netlist/vrd_*.v.source | sed "s#^$root/##; s#\.odb\$##" | paste -sd' '), placement parasitics"
fi
python3 scripts/flat_result.py --source "$source" --out $root/checks/flat_timing.txt \
  $out/func_slow.txt $out/func_fast.txt $out/shift_slow.txt $out/shift_fast.txt
