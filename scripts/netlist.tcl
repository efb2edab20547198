# Netlist and placement parasitics of one level, for the checks that need
# them before sign-off has written its own
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(CHECK_DATABASE)
source $::env(SET_RC_TCL)

set out $::env(NETLIST_DIR)/$::env(DESIGN_NAME)
file mkdir [file dirname $out]
write_verilog $out.v
estimate_parasitics -placement -spef_file $out.spef
