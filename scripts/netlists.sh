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
mkdir -p build/checks/netlist
views=$PWD/build
test -f build/vrd_quad/vrd_quad_slow.lib || views=$PWD/build/placed
test -f $views/vrd_quad/vrd_quad_slow.lib || views=$PWD/build/cts
for level in quad engine cluster; do
  database=build/vrd_$level/$CHECK_STAGE.odb
  if [ $CHECK_STAGE = latest ]; then
    database=build/vrd_$level/6_final.odb
    test -f $database || database=build/vrd_$level/3_dpl.odb
  fi
  netlist=build/checks/netlist/vrd_$level.v
  test -f $database || { echo "no $database"; exit 1; }
  source="$database $(sha256sum < scripts/netlist.tcl | cut -c1-16)"
  if [ ! -f $netlist ] || [ $database -nt $netlist ] || [ "$(cat $netlist.source 2>/dev/null)" != "$source" ]; then
    make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/$level/config.mk \
      WORK_HOME=$PWD/build/vrd_$level PROJECT_DIR=$PWD NUM_CORES=$CHECK_THREADS CHECK_DATABASE=$PWD/$database VIEWS_HOME=$views \
      run RUN_SCRIPT=$PWD/scripts/netlist.tcl RUN_LOG_NAME_STEM=check_netlist \
      > build/checks/netlist/$level.log 2>&1 || { echo "netlist of $level failed (build/checks/netlist/$level.log)"; exit 1; }
    echo "$source" > $netlist.source
  fi
done
