# vrd_quad: func and shift by SIGNOFF_MODE, a merged mode when unset

set mode merged
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "vrd_quad.sdc: no mode $mode"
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
  set link_delay 6970
  set port_delay 6970
  set chain_delay 6970
} else {
  set link_delay 615
  set port_delay 781
  set chain_delay 631
}

# CPU links, north edge
port_budget $outside $link_delay {cpu_*}

# Event, line and response chains, west and east edges
# A chain's input register also drives the chain's output on the far edge
# and the four cores, so it stands near the middle of the quad and cannot
# be just behind either edge. Each chain port keeps 450 ps inside, and two
# quads on one chain leave 181 ps for the channel and the skew.
port_budget $outside $chain_delay {west_* east_*}

# Channel edge
port_budget $outside $port_delay {mesh_rst_n quad_id* scan_*}
