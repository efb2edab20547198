# Far register sinks on copies of their tree buffer, after the tree stage
# Run by the tree stage of a level that sets CTS_FAR_SINK (um), on the
# tree stage's database: register clock pins further than that from the
# buffer that drives them go to copies of the buffer near them
# (flow/clock_split.tcl). Only the new copies are legalized; hold and setup
# are repaired again in the global-route stage.
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/procs.tcl
source $::env(PROJECT_DIR)/flow/clock_split.tcl
read_db $::env(WORK_HOME)/4_cts.odb

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/constraints.tcl
set placed [placement_snapshot]
utl::info FLW 426 "[split_far_sinks $::env(CTS_FAR_SINK) 12] buffer copies for far register sinks"
legalize_changed $placed

set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_clock_report $::env(WORK_HOME)/reports/4_cts_far.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(WORK_HOME)/4_cts.odb
