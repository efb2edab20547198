# Standard-cell power of the cluster netlists, idle against full load
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design vrd_cluster

set ::env(SIGNOFF_MODE) func
read_sdc constraints/vrd_cluster.sdc

if {$::env(POWER_SPEF_cluster) ne ""} {
  read_spef $::env(POWER_SPEF_cluster)
  foreach partition {quad engine} {
    foreach instance [get_cells -filter "ref_name == vrd_$partition" *] {
      read_spef -path [get_full_name $instance] $::env(POWER_SPEF_$partition)
    }
  }
}

# Annotation commands written by power_activity.py, densities per second.
# set_power_activity takes densities per user time unit (ps with the ASAP7
# Liberty), so each is scaled.
set unmatched 0
set unit_seconds [sta::time_ui_sta 1.0]

proc pin_activity {path density duty} {
  set pins [get_pins -quiet $path]
  if {[llength $pins] != 1} {
    incr ::unmatched
    return
  }
  set_power_activity -pins $pins -density [expr {$density * $::unit_seconds}] -duty $duty
}

proc port_activity {name density duty} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] != 1} {
    incr ::unmatched
    return
  }
  set_power_activity -input_ports $ports -density [expr {$density * $::unit_seconds}] -duty $duty
}

set out_dir $::env(POWER_OUT)
foreach run {idle workload} {
  source $out_dir/$run.tcl
  report_power > $out_dir/$run.rpt
  report_power -format json > $out_dir/$run.json
}
if {$unmatched} {
  error "$unmatched annotated pins or ports not found in the netlists"
}
