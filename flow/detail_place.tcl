# Detailed placement, setup repair and placed timing
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/procs.tcl
read_db $::env(WORK_HOME)/3_stitch.odb

source $::env(PROJECT_DIR)/flow/constraints.tcl

# Repair adds and swaps no SLVT cells, so that their share of the cells, set
# by synthesis, stays under the specification's 25%.
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

detailed_placement
estimate_parasitics -placement
repair_design

# Scan enable tree
# The functional SDC holds scan_en at 0, so repair_design takes its net as a
# constant and leaves it as it is: in the engine routed at b12b08f one net
# from the port reached all 6,034 SE pins, and sign-off read 61.7 ns of slew
# on them. With the case analysis lifted, repair_design buffers it (on the
# engine's stitched database: 280 buffers in 6 nets, after which five
# output pins stood up to 13 ps over the 320 ps slew limit).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# Sizing, buffering and gate cloning, on the slow corner
repair_timing -setup -repair_tns 100

legalize
check_constraints

# Placed timing, ideal clocks
estimate_parasitics -placement
set reports $::env(WORK_HOME)/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_dpl_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/3_dpl_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Threshold voltage mix
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
utl::info FLW 401 "cells $cells: LVT [dict get $counts L], RVT [dict get $counts R],\
  SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]%)"

write_db $::env(WORK_HOME)/3_dpl.odb
