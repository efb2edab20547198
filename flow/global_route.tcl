# Global route, repair on its parasitics, antenna check
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/procs.tcl
read_db $::env(WORK_HOME)/4_cts.odb
set placed [placement_snapshot]

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/constraints.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
set reports $::env(WORK_HOME)/reports
file mkdir $reports

# Layers and capacity
# The platform takes 25% off every layer. At commit c47aab0 the engine's
# west edge, where its 698 AXI pins enter, ended 2 tracks over at 25% and,
# with the hold buffers of that netlist, 128 over at 20%; 10% passed, but
# left the detailed router too little room under M4 (36,752 violations after
# its first pass). At commit 02ff377 20% overflowed by one track in each of
# ten g-cells, all in the first g-cell column of that edge (x under 1.2 um).
# So 20% is taken off, and 10% if that overflows.
#
# A band along the die's edges with nothing taken off, as tried at commit
# 4a82b6c, does not work: with a region adjustment of 0 in a 3 um band
# under layer adjustments of 0.6 (M2), 0.4 (M3) and 0.1 (M4 to M6), the
# engine's route warned GRT-0114 ("Underflow in reduce: cap, reducedCap:
# 0, 65517") 883 times and counted 64 times M2's real capacity, so a route
# through that branch can pass on capacity that isn't there. No database
# was made through it.
#
# The router's timing-driven mode is off (-critical_nets_percentage 0): at
# the top each of its overflow iterations estimated the parasitics of the
# critical nets again (CalculatePartialSlack under mazeRouteMSMD), about
# half a minute an iteration against 13 seconds without it.
source $::env(FASTROUTE_TCL)
pin_access
set adjustment 0.20
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $adjustment
if {[catch {global_route -critical_nets_percentage 0 -congestion_report_file $reports/5_grt_congestion.rpt -verbose} message]} {
  utl::warn FLW 432 "global route at $adjustment overflowed ($message); again at 0.10"
  set adjustment 0.10
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $adjustment
  global_route -critical_nets_percentage 0 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
}
utl::info FLW 431 "global route with $adjustment of each layer's capacity taken off"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics. As after detailed placement and at the
# tree, the scan enable's case analysis is lifted so that its nets are
# repaired too: the tree stage hangs the copies of a split leaf gate on the
# scan-enable net buffered for the one gate, and on the engine of run record
# base-route-engine that net (51 SE pins over 43 x 103 um behind one BUFx12)
# read 548 ps against the 320 ps limit once routed, while placement
# estimates kept it within. The margin covers the step from global-route
# estimates to extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalize_changed $placed
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

# As at the tree, setup repair takes the worst tenth of the failing endpoints,
# with -max_iterations 300
estimate_parasitics -global_routing
repair_setup -repair_tns 10 -max_iterations 300 -verbose
free_hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
mend_hold 10
legalize_changed $placed

# After timing repair the whole block is routed again. At the top the
# incremental route of the repaired nets ran for over an hour in maze
# routing, twice, beside the engine's line pins (commit c782a0d).
global_route -critical_nets_percentage 0 -allow_congestion -congestion_report_file $reports/5_grt_congestion_timing.rpt

# Slew again on the final routes
# The full route above moves nets that the first repair had mended: on the
# engine of 4304ab6 the SE net of a split leaf gate came out of it at 299 ps
# on its estimate and at 387 ps once routed and extracted. The wider margin
# covers that step. Its buffers cost hold (the engine of c1ac955 ended at
# -2.9 ps at the fast corner without a repair after them), so hold is
# repaired again.
estimate_parasitics -global_routing
set placed [placement_snapshot]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
mend_hold 10
legalize_changed $placed
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_slew.rpt

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing and repair runs only if it does.
if {[check_antennas -report_file $reports/5_grt_antennas.rpt]} {
  repair_antennas
  check_antennas -report_file $reports/5_grt_antennas.rpt
}

estimate_parasitics -global_routing
check_constraints
report_stage 5_grt

write_db $::env(WORK_HOME)/5_grt.odb
