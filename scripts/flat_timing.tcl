# Flat timing of the cluster with its partitions' netlists, one mode and corner
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design vrd_cluster

# The tree is built in every netlist that this check is meant for, so the
# SDC propagates the clocks
set ::clock_tree_built 1
read_sdc constraints/vrd_cluster.sdc

read_spef $::env(FLAT_SPEF_cluster)
foreach partition {quad engine} {
  foreach instance [get_cells -filter "ref_name == vrd_$partition" *] {
    read_spef -path [get_full_name $instance] $::env(FLAT_SPEF_$partition)
  }
}

# Slack, in ps
set setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]
report_checks -path_delay max -digits 1 > $out_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/${mode}_${corner}_hold.rpt

# Mesh clock at every register and SRAM clock pin, rising edge
# Insertion delay is the latest arrival. Skew is the spread of the late
# arrivals, so the derates of the SDC do not count twice. A pin that the
# clock reaches without a rising edge is counted apart: with scan_en held
# at 1 in shift, OpenSTA disables the ASAP7 clock gate's unconditional CLK
# to GCLK arc by constant, and the conditional arc that stays carries falls
# only. A pin that no clock reaches sits behind a gate that the tie-offs
# hold shut (the end of a quad chain) and is only counted.
set latest -1e30
set earliest 1e30
set latest_pin ""
set earliest_pin ""
set sinks 0
set unclocked 0
set stopped 0
foreach pin [all_registers -clock mesh_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    if {[llength [get_property $pin clocks]]} {
      incr unclocked
    } else {
      incr stopped
    }
    continue
  }
  incr sinks
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
    set latest_object $pin
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
    set earliest_object $pin
  }
}
if {$sinks == 0} {
  error "no register clock pin reached by mesh_clk"
}

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation count in: $annotation"
}

set out [open $out_dir/${mode}_${corner}.txt w]
puts $out "setup_ps [format %.1f $setup]"
puts $out "hold_ps [format %.1f $hold]"
puts $out "insertion_ps [format %.1f $latest] $latest_pin"
puts $out "skew_ps [format %.1f [expr {$latest - $earliest}]] $earliest_pin"
puts $out "sinks $sinks"
puts $out "unclocked $unclocked"
puts $out "stopped $stopped"
puts $out "unannotated_drivers $unannotated"
close $out

# Clock paths of the earliest and latest pins
set out [open $out_dir/${mode}_${corner}_clock_ends.rpt w]
foreach pin [list $earliest_object $latest_object] {
  set instance [get_cells -of_objects $pin]
  set data [get_pins -quiet -of_objects $instance -filter "name == D"]
  if {![llength $data]} {
    set data [get_pins -quiet -of_objects $instance -filter "direction == input && is_clock == 0"]
  }
  puts $out "[get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] ps"
  if {[llength $data]} {
    puts $out [sta::redirect_string_begin][report_checks -path_delay max -to [lindex $data 0] -format full_clock_expanded -digits 1][sta::redirect_string_end]
  }
}
close $out
