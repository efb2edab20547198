# Global placement, timing driven, and electrical repair
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(WORK_HOME)/2_scan.odb

source $::env(PROJECT_DIR)/flow/constraints.tcl

# Repair adds and swaps no SLVT cells, so that their share of the cells, set
# by synthesis, stays under the specification's 25%.
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

# Tie cells, one per load
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout [lindex [get_lib_pins */$cell/$port] 0]
}

# Target density
# At the platform's 0.60 the placer packed each partition's logic into part
# of its core and left the rest empty, although the cells take only 36%
# (quad) and 43% (engine) of the core outside the SRAMs and their halos;
# with the tree and hold cells the logic stood near 70% where it was, and
# the detailed router no longer converged (run record "Partitions from
# placement to routing at 02ff377"). A level whose macros are all SRAMs is
# placed at its cells' share of that free core plus 0.05, so that the logic
# spreads over the whole core and the tree, the hold cells and repair find
# room where they are needed.
# The top keeps the platform's density: its logic belongs in the column
# beside the engine.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
set partition 1
set halo [expr {round(2.0 * $units)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![string match fakeram* [$master getName]]} {
      set partition 0
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
    }
  } else {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density $::env(PLACE_DENSITY)
if {$partition} {
  set density [format %.2f [expr {min($::env(PLACE_DENSITY), $cells / $free + 0.05)}]]
}
utl::info FLW 201 [format "cells take %.1f%% of the free core; target density %s" \
  [expr {100.0 * $cells / $free}] $density]

# Port buffers of a partition (the top's stand in its floorplan)
if {$partition} {
  source $::env(PROJECT_DIR)/flow/port_buffers.tcl
  insert_port_buffers
}

# Pins stay where the floorplan put them
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1
check_constraints

write_db $::env(WORK_HOME)/3_gpl.odb
