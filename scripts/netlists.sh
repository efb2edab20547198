#!/bin/bash
# Netlists and parasitics of the three levels for power and flat timing
set -euo pipefail

# Sign-off's own files are only looked for
if [ "$NETLIST_SOURCE" = signoff ]; then
  for file in $CHECK_NETLISTS $CHECK_SPEFS; do
    test -f $file || { echo "no $file"; exit 1; }
  done
  exit 0
fi

# A level's netlist is written again when its database is newer or another
# one. CHECK_STAGE=latest takes 6_final where a level has it, else 3_dpl.
# The top's session needs partition views, only for their pins, so the
# placed ones (build/placed), or else the tree stage's (build/cts), serve
# until routed ones exist.
root=${CHECK_ROOT:-build}
out=$root/checks/netlist
mkdir -p $out
views=$PWD/$root
test -f $root/vrd_quad/vrd_quad_slow.lib || views=$PWD/$root/placed
test -f $views/vrd_quad/vrd_quad_slow.lib || views=$PWD/$root/cts
for level in quad engine cluster; do
  database=$root/vrd_$level/$CHECK_STAGE.odb
  if [ $CHECK_STAGE = latest ]; then
    database=$root/vrd_$level/6_final.odb
    test -f $database || database=$root/vrd_$level/3_dpl.odb
  fi
  netlist=$out/vrd_$level.v
  test -f $database || { echo "no $database"; exit 1; }
  source="$database $(sha256sum < scripts/netlist.tcl | cut -c1-16)"
  if [ ! -f $netlist ] || [ $database -nt $netlist ] || [ "$(cat $netlist.source 2>/dev/null)" != "$source" ]; then
    make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/$level/config.mk \
      WORK_HOME=$PWD/$root/vrd_$level PROJECT_DIR=$PWD NUM_CORES=$CHECK_THREADS CHECK_DATABASE=$PWD/$database VIEWS_HOME=$views \
      NETLIST_DIR=$PWD/$out run RUN_SCRIPT=$PWD/scripts/netlist.tcl RUN_LOG_NAME_STEM=check_netlist \
      > $out/$level.log 2>&1 || { echo "netlist of $level failed ($out/$level.log)"; exit 1; }
    echo "$source" > $netlist.source
  fi
done
