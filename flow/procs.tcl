# Procedures of the stages after detailed placement

# Latency of one clock at one corner, as {min max} in ps, read from
# report_clock_latency (rising edges, derates included)
proc clock_latency {clock corner} {
  # The body runs in with_output_to_variable's own scope, so it is passed
  # with the values in place.
  with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> low high]} {
      return [list $low $high]
    }
  }
  puts $text
  utl::error FLW 501 "no latency for $clock at the $corner corner"
}

# Clock figures of the registers, one line a clock and corner, in ps
# At the slow corner: the late arrivals' least, greatest and mean value,
# and their spread, which is the skew without the OCV derates' difference.
# At the fast corner: the early and late extremes that report_clock_latency
# gives, derates included.
proc write_clock_report {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if {![llength $pins]} {
      continue
    }
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%s slow min %.1f max %.1f mean %.1f skew %.1f registers %d" \
      $name $low $high $mean [expr {$high - $low}] [llength $pins]]
    puts $out $line
    utl::info FLW 502 "clock $line"
    lassign [clock_latency $name fast] low high
    set line [format "%s fast min %.1f max %.1f" $name $low $high]
    puts $out $line
    utl::info FLW 502 "clock $line"
  }
  close $out
}

# A partition's latency from its own clock report, as {min max} in ps
proc partition_latency {file clock corner} {
  if {![file exists $file]} {
    utl::error FLW 503 "no clock report $file"
  }
  set in [open $file r]
  set text [read $in]
  close $in
  if {![regexp -line "^$clock $corner min (\\S+) max (\\S+)" $text -> low high]} {
    utl::error FLW 504 "no $clock $corner line in $file"
  }
  return [list $low $high]
}

# Legalization after repair
# Repair can resize a fixed cell in place (a port buffer at the top), so
# fixed standard cells other than taps are legalized with the rest and
# fixed again after.
proc legalize {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock]
        && ![string match TAPCELL* [$master getName]]} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
  optimize_mirroring
  check_placement -verbose
}

# Master, location and orientation of every instance
proc placement_snapshot {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Legalization of new and resized cells
# The detailed placer resets every mirrored cell to its row's orientation
# (22,697 cells of the routed quad of commit 00566b6, R180 to MX), and the
# flow's mirroring pass then flips thousands again (6,338 at the top). On a
# routed block that breaks the wires of every such cell, and after global
# route it makes their nets dirty. Cells that repair has not touched since
# the snapshot are locked around the placer. A fixed cell that repair has
# resized in place (a strip port buffer at the top, BUFx4 to BUFx6f, which
# then overlapped its neighbour: DPL-0033) is released to the placer like
# the other changed cells and fixed again after.
proc legalize_changed {before} {
  set locked {}
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM}} {
      continue
    }
    if {[dict exists $before $name]
        && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "FIRM" && ![[$inst getMaster] isBlock]
              && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend released $inst
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $released]} {
    utl::info FLW 106 "[llength $released] resized fixed cells released to the placer"
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# Slack, area and threshold voltage mix of a stage, the paths in reports/
proc report_stage {stage} {
  set reports $::env(WORK_HOME)/reports
  file mkdir $reports
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold_slow.rpt
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    utl::info FLW 505 [format "%s hold at the %s corner: %.1f ps" $stage $corner [get_property $path slack]]
  }
  report_design_area
  write_clock_report $reports/${stage}_clock.rpt

  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]
        && ![string match FILLER* $master]} {
      dict incr counts $vt
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  utl::info FLW 401 "cells $cells: LVT [dict get $counts L], RVT [dict get $counts R],\
    SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]%)"
}

# Hold cells
# The platform bars every *xp* cell, the HB delay cells among them. A
# HB4xp67 gives 34 ps at the fast corner for 0.102 um2, against 13 ps for
# 0.073 um2 from a BUFx2 (RVT), and hold repair picks its buffer by delay
# over area, so with the delay cells free an input that needs 50 ps takes
# two cells instead of four. They serve only the hold stages.
proc free_hold_cells {} {
  foreach vt {R L} {
    foreach size {1 2 3 4} {
      unset_dont_use [get_lib_cells */HB${size}xp67_ASAP7_75t_$vt]
    }
  }
}

# Setup repair
# Repair keeps to LVT and RVT so that synthesis sets the SLVT share. A level
# with REPAIR_SETUP_SLVT = 1 lets setup repair take SLVT cells as well, and
# the share is still held to the specification's 25% by the floorplan check.
proc repair_setup {args} {
  set slvt [expr {[info exists ::env(REPAIR_SETUP_SLVT)] && $::env(REPAIR_SETUP_SLVT)}]
  if {$slvt} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE_CELLS)
  }
  repair_timing -setup {*}$args
  if {$slvt} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Hold leftovers
# repair_timing -hold leaves some endpoints (RSZ-0064), mostly input flops
# that the tree clocks after the mean arrival that the port budgets count
# from. Each gets up to four delay cells in front of its data pin, one at a
# time, while its hold slack is under the margin: a HB4xp67 where setup
# keeps 100 ps, a HB2xp67 where it keeps 60 and a BUFx2 where it keeps 30
# (slow-corner delays of about 70, 40 and 25 ps).
proc mend_hold {margin} {
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set mended 0
  set inserted 0
  # Paths go stale once a buffer is in, so the endpoints are named first
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [$block findITerm $pattern]
    if {$object eq "NULL"} {
      set object [$block findBTerm $name]
    }
    if {$object eq "NULL"} {
      continue
    }
    for {set count 0} {$count < 4} {incr count} {
      set pin [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $margin} {
        break
      }
      if {$setup < 30} {
        utl::warn FLW 507 "$name: setup slack $setup ps, hold left at $hold ps"
        break
      }
      set buffer [expr {$setup >= 100 ? "HB4xp67_ASAP7_75t_R" :
        ($setup >= 60 ? "HB2xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R")}]
      set box [$object getBBox]
      set location [list [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]]
      insert_buffer -buffer_cell $buffer -load_pins $pin -location $location \
        -buffer_name hold_mend_$inserted -net_name hold_mend_net_$inserted
      incr inserted
    }
    incr mended
  }
  utl::info FLW 508 "$mended hold endpoints mended with $inserted buffers"
}
