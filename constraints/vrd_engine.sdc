# vrd_engine: func and shift by SIGNOFF_MODE, a merged mode when unset

set mode merged
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "vrd_engine.sdc: no mode $mode"
}

# Mesh clock
set period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name mesh_clk -period $period [get_ports mesh_clk]
set_clock_uncertainty -setup 30 [get_clocks mesh_clk]
set_clock_uncertainty -hold 8 [get_clocks mesh_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Held at 0 in func and at 1 in shift, and free in the merged mode. The
# flow's stages time func. The scan hops keep their hold check there, because
# the scan flop checks SI for hold whatever SE is.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% where cells take 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
# Timing views are written with the clock port undriven (VRD_VIEW_SDC=1),
# because write_timing_model adds the driver's delay to every arc.
if {[info exists ::env(VRD_VIEW_SDC)] && $::env(VRD_VIEW_SDC)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mesh_clk]

proc port_budget {outside delay patterns} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

if {$mode eq "shift"} {
  set memory_delay 6970
  set port_delay 6970
} else {
  set memory_delay 505
  set port_delay 781
}

# AXI memory port, west edge
port_budget $outside $memory_delay {axi_*}

# Line bus and clean responses, east edge
port_budget $outside $port_delay {line_* rsp_*}

# Top logic, north edge
port_budget $outside $port_delay {ctl_* mesh_rst_n scan_*}
