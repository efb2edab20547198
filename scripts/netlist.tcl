# Netlist and placement parasitics of one level, for the checks that need
# them before sign-off has written its own
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(CHECK_DATABASE)
source $::env(SET_RC_TCL)

# Clock wires as the tree stage and the partitions' views estimate them
# (M5). With the platform's clock estimate, a flat session at the tree stage
# read 382 ps of slew into a quad's line gate, whose own view had 41 ps.
if {![regexp {/[0-3]_[^/]*\.odb$} $::env(CHECK_DATABASE)]} {
  set_wire_rc -clock -layer M5
}

set out $::env(NETLIST_DIR)/$::env(DESIGN_NAME)
file mkdir [file dirname $out]
write_verilog $out.v
estimate_parasitics -placement -spef_file $out.spef
