# Detailed route
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(WORK_HOME)/5_grt.odb
set reports $::env(WORK_HOME)/reports
file mkdir $reports

# The router takes its layers from the global route's guides in the database.
# ROUTE_ITERATIONS bounds its passes (the Makefile's ROUTE_ITERATIONS); the
# router stops early once a pass leaves no violation. The database is
# written with whatever violations are left; its violation map is written
# at the end.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 420 "nets left unrouted"
}
report_design_area

write_db $::env(WORK_HOME)/5_route.odb
