# vrd_cluster: func and shift by SIGNOFF_MODE, a merged mode when unset

set mode merged
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "vrd_cluster.sdc: no mode $mode"
}

# Clocks
set mesh_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set mesh_outside [at_mean_arrival mesh_clk]
set ring_outside [at_mean_arrival ring_clk]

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
  set budget {link 4000 event 4000 memory 4000 doorbell 4000 ring 4000 scan 4000}
} else {
  set budget {link 555 event 500 memory 445 doorbell 445 ring 4000 scan 100}
}

# CPU links, north and south edges
port_budget $mesh_outside [dict get $budget link] {cpu_*}

# Event port, west edge
port_budget $mesh_outside [dict get $budget event] {evt_*}

# AXI memory port, west edge
port_budget $mesh_outside [dict get $budget memory] {axi_*}

# Doorbell, east edge
port_budget $mesh_outside [dict get $budget doorbell] {dbl_*}

# Register ring, on ring_clk
port_budget $ring_outside [dict get $budget ring] {ring_in_* ring_out_*}

# Scan, west edge
# Chain 11 runs through the ring domain and every other chain through the mesh domain.
set ring_chain {scan_in[11] scan_out[11]}
set mesh_chains [list scan_en]
for {set chain 0} {$chain < 11} {incr chain} {
  lappend mesh_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $mesh_outside [dict get $budget scan] $mesh_chains
port_budget $ring_outside [dict get $budget scan] $ring_chain

# Asynchronous resets
# Both reset pins are asynchronous and go only to their two-flop
# synchronisers, so the pin-to-first-stage wire is bounded instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {mesh_rst_n ring_rst_n}]

# No hold check on the reset pins, which have no clock.
set_false_path -hold -from [get_ports {mesh_rst_n ring_rst_n}]

# Ring crossings
# Gray pointers and the handshake levels of the ring node cross into the first
# stage of a synchroniser only. The bound is under one mesh cycle, so the bits of a
# pointer are never sampled a cycle apart.
set sync_inputs [get_pins {*sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_inputs

# The same bound from the mesh side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mesh_clk] -to $sync_inputs

# Synchronised, so no hold check across the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $sync_inputs

# Synchronised, so no hold check across the clocks.
set_false_path -hold -from [get_clocks mesh_clk] -to $sync_inputs

# A FIFO word is read across from the writer's storage once the synchronised
# pointer shows it, two reader cycles after the write at the earliest. The
# same bound as the pointer keeps the word ahead of it. The request FIFO is
# written on ring_clk and read on mesh_clk. Each word also drives the scan
# input of the next flop of its own domain (chains 10 and 11), so the
# exceptions name only the reader's clock and leave that hop timed.
set request_words [get_pins {*u_request_fifo.g_entry*.entry_data*/CLK}]
set response_words [get_pins {*u_response_fifo.g_entry*.entry_data*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $request_words -to [get_clocks mesh_clk]

# The same bound for the response FIFO, written on mesh_clk and read on ring_clk.
set_max_delay 1000 -ignore_clock_latency -from $response_words -to [get_clocks ring_clk]

# Held by the pointer, so no hold check across the clocks.
set_false_path -hold -from $request_words -to [get_clocks mesh_clk]

# Held by the pointer, so no hold check across the clocks.
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
