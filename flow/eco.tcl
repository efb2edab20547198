# ECO on the routed database
# Port buffers, the scan enable's buffer tree, design and timing repair on
# placement parasitics, then the router again: on the nets whose pins
# changed or moved, and on the violations that the detailed route left.
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/procs.tcl
read_db $::env(WORK_HOME)/5_route.odb

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/constraints.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
set reports $::env(WORK_HOME)/reports
file mkdir $reports
set block [ord::get_db_block]

# Every signal net's pins and every instance's master and place, to find
# afterwards the nets whose routing no longer fits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  set nets [dict create]
  set insts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set nets_of {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets_of [$net getName]
      }
    }
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets_of]
  }
  return [list $nets $insts]
}
lassign [snapshot] nets_before insts_before

source $::env(PROJECT_DIR)/flow/port_buffers.tcl
insert_port_buffers
legalize_changed $insts_before

# The scan enable's buffer tree (as at detailed placement), then design and
# timing repair as at the global route stage, on placement parasitics
estimate_parasitics -placement
utl::info FLW 440 "before the ECO's repair, at placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_design
legalize_changed $insts_before
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_iterations 300 -verbose
free_hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
mend_hold 10
legalize_changed $insts_before
estimate_parasitics -placement
utl::info FLW 442 "after the ECO's repair, at placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Wires that no longer fit: every net whose pins changed, and every net of
# an instance that was added, resized, moved, flipped or removed
lassign [snapshot] nets_after insts_after
set stale [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set stale $name 1
  }
}
dict for {name state} $insts_before {
  if {![dict exists $insts_after $name]} {
    foreach net [lindex $state 3] {
      dict set stale $net 1
    }
  } elseif {[lrange [dict get $insts_after $name] 0 2] ne [lrange $state 0 2]} {
    foreach net [lindex [dict get $insts_after $name] 3] {
      dict set stale $net 1
    }
  }
}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name]} {
    foreach net [lindex $state 3] {
      dict set stale $net 1
    }
  }
}
set destroyed 0
foreach name [dict keys $stale] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 443 "$destroyed nets lose their wires, of [dict size $stale] changed"

# Global route of the whole block, at the global route stage's adjustment,
# for the guides of the nets that lost their wires; the router keeps every
# wire that is still there. The incremental global route served the first
# repair but crashed in pin access (signal 11 in FlexPA) after hold repair
# on the routed quad of commit 00566b6, so the whole block is routed again.
source $::env(FASTROUTE_TCL)
pin_access
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.20
global_route -allow_congestion -congestion_report_file $reports/5_eco_congestion.rpt

# The router on those nets and on the violations left
# On the routed quad of commit 00566b6, with 815 nets unrouted by the ECO,
# the router's first pass went at the pace of a full route (40% of the
# block in 28 minutes on eight threads), so this stage stays out of the
# chain to GDS until that is understood.
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/5_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 444 "nets left unrouted"
}
report_design_area

write_db $::env(WORK_HOME)/5_eco.odb
