# ECO on the routed database
# Edits on the parasitics extracted from the routes, then the router on the
# nets that the edits touched and on the violations that the detailed route
# left. Up to ECO_ROUNDS rounds; a round with nothing to edit only lets the
# router work on what is left.
#   0. Port buffers with a slow output edge are sized up.
#   1. Clock leaf nets whose far sinks see a slow edge: the tree builder's
#      upper levels sit on a grid, so a leaf buffer of a gated branch can
#      stand at one corner of its sinks (the engine of 1aeacbd: a BUFx12 at
#      (40, 28) um with 18 sinks down to (22, 3), 58 um of M2 and M3 wire,
#      81 ps at the far clock pin against 19 ps at its output). The buffer
#      moves to its sinks' centre, and sinks further than ECO_CLOCK_RADIUS
#      from it go to copies of the buffer, driven from the same net, each at
#      the centre of its own group.
#   2. Slew and capacitance repair, with the scan enable's case analysis
#      lifted: on the routed engine of 4304ab6 the SE net of one split leaf
#      gate and its 16 copies read 387 ps against 320 ps once extracted,
#      where the global route's estimate after its last repair read 299 ps.
#   3. Setup, then hold repair, on what fails (ECO_HOLD_MARGIN, 0 by
#      default): a margin would edit every endpoint near zero and make the
#      router's work that of a full pass.
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/procs.tcl
source $::env(PROJECT_DIR)/flow/clock_split.tcl
read_db $::env(WORK_HOME)/5_route.odb

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/constraints.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
set reports $::env(WORK_HOME)/reports
file mkdir $reports
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
# Clock-pin slew at the slow corner over which a leaf net is split. The
# specification's limit is 60 ps at the typical corner; on the engine of
# 1aeacbd the slow corner read the same pins 1.0 to 1.1 times higher, as
# these edges are set by the wire.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55}]
set clock_radius [expr {[info exists ::env(ECO_CLOCK_RADIUS)] ? $::env(ECO_CLOCK_RADIUS) : 12}]
# Output edge of a port buffer over which it is sized up, slow corner
set port_slew_limit [expr {[info exists ::env(ECO_PORT_SLEW)] ? $::env(ECO_PORT_SLEW) : 80}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
# Setup that the Vt swaps of the swap mode keep, against the step from
# OpenROAD's extraction to sign-off's
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
# Data slew at the slow corner over which the swap mode swaps a net's
# driver; sign-off's limit is 320 ps
set data_slew_limit [expr {[info exists ::env(ECO_DATA_SLEW)] ? $::env(ECO_DATA_SLEW) : 300}]
# Length (um, half the perimeter of a net's pins) over which the swap mode
# buffers a net on a path that still fails setup after the swaps
set long_net [expr {[info exists ::env(ECO_LONG_NET)] ? $::env(ECO_LONG_NET) : 40}]

# Parasitics from the routes, as in the final stage
define_process_corner -ext_model_index 0 X
# extract_parasitics drops the router's patches (min-area and corner
# fills) from the database it runs on, and every later round and the stage's
# own database then lacked them: the top of 47cfe53 came out of this stage
# with 11,205 Min_Area markers on M2 in sign-off's routing check. So a
# separate OpenROAD extracts from a copy of the database.
proc extract {round} {
  set objects $::env(WORK_HOME)/objects
  file mkdir $objects
  set spef $objects/5_eco_$round.spef
  set copy $objects/5_eco_$round.odb
  write_db $copy
  set script $objects/5_eco_extract.tcl
  set out [open $script w]
  puts $out "read_db $copy"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >& $objects/5_eco_extract_$round.log
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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
# ASAP7 draws the R, L and SL cells of one name alike but for the implant
# layers, so a swap between them keeps the routes
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {_ASAP7_75t} name
  return $name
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
    dict set insts [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] \
      [$inst getOrient] $nets_of]
  }
  return [list $nets $insts]
}

# Nets whose wires no longer fit: every net whose pins changed, and every
# net of an instance that was added, resized, moved, flipped or removed
proc stale_nets {before after} {
  lassign $before nets_before insts_before
  lassign $after nets_after insts_after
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
  return [dict keys $stale]
}

proc split_clock_leaves {limit radius} {
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  set over [dict create]
  # Clock gates' clock pins count too where ECO_GATE_CLOCK_SLEW is set, over
  # that slew at the slow corner. On the top of 9e45c3f the gate of
  # dbl_valid alone (_15929_, 211.7 ps at its CLK, 230 um from its leaf
  # buffer) put that port register 58.6 ps after the port registers' mean
  # in sign-off's port skew, against 55.6 ps allowed; the line gates next
  # in slew (125 to 140 ps) sit on balanced nets within the port skew.
  # Tried at 150 ps on the top of 4651bc8 (two rounds), it made things
  # worse: the copy's long input wire, on the upper tree net, came to
  # 322.5 ps of slew at the copy (320 ps allowed) and dbl_valid to 91.8 ps
  # of port skew. No level sets it.
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      lappend pins $pin
    }
  }
  if {[info exists ::env(ECO_GATE_CLOCK_SLEW)]} {
    set gate_limit $::env(ECO_GATE_CLOCK_SLEW)
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
      if {[get_property $pin slew_max_rise] > $gate_limit || [get_property $pin slew_max_fall] > $gate_limit} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }
  set split 0
  set copies 0
  dict for {name net} $nets {
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
        if {[regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getBTerms]]} {
      utl::warn FLW 451 "clock net $name: its driver is not a buffer, left as it is"
      continue
    }
    set master [$driver getMaster]
    set input [[$driver findITerm A] getNet]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    if {!$leaf} {
      # A net of the tree's upper levels that also reaches a register or an
      # SRAM: those of its sinks over the limit go, a group within the
      # radius at a time, to a copy of the net's driver at the group's
      # centre, driven from the driver's own input net, so the rest of the
      # tree keeps its wires and the group keeps its depth in the tree. A
      # buffer behind the driver (insert_buffer) left the long wire on the
      # driver's net and added a stage: on the top of b2b8976 the region
      # gate's register u_doorbell.taken_east, 230 um east of its leaf
      # buffer clkbuf_2_2_0, came 122.7 ps after that buffer's output (the
      # wire and the added BUFx16f) and 93.8 ps after the port registers'
      # mean arrival in sign-off's port skew, against 55.6 ps allowed. The
      # copy's input wire is on a net of buffers only, which the router
      # takes on the clock layers.
      set points {}
      foreach iterm [dict get $over $name] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}] $iterm]
      }
      foreach group [point_groups $points $radius] {
        lassign $group centre members
        lassign $centre cx cy
        set suffix 1
        while {[$block findInst [$driver getName]_far$suffix] ne "NULL" || [$block findNet ${name}_far$suffix] ne "NULL"} {
          incr suffix
        }
        set copy [odb::dbInst_create $block $master [$driver getName]_far$suffix]
        set copy_net [odb::dbNet_create $block ${name}_far$suffix]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach point $members {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {round($cx * $microns) - $half_width}] [expr {round($cy * $microns) - $half_height}]
        $copy setPlacementStatus PLACED
        incr copies
      }
      utl::info FLW 457 "clock net $name: [llength $points] sinks over the limit go to copies of its driver"
      incr split
      continue
    }
    set points {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend points [list [expr {$x / double($microns)}] [expr {$y / double($microns)}] $iterm]
    }
    set groups [point_groups $points $radius]
    set index 0
    foreach group $groups {
      lassign $group centre members
      lassign $centre cx cy
      set x [expr {round($cx * $microns) - $half_width}]
      set y [expr {round($cy * $microns) - $half_height}]
      if {$index == 0} {
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      } else {
        set copy [odb::dbInst_create $block $master [$driver getName]_eco$index]
        set copy_net [odb::dbNet_create $block ${name}_eco$index]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
          $copy_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach point $members {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
    utl::info FLW 452 "clock net $name: [llength $sinks] sinks in [llength $groups] groups within $radius um"
    incr split
  }
  utl::info FLW 453 "$split clock nets over $limit ps moved or split, $copies buffer copies added"
  return [expr {$split > 0}]
}

# Port buffers are BUFx2 and kept from repair, so one that drives a long
# net stays weak (the engine of 1aeacbd: port_buffer_axi_awready, 142 ps at
# its output and 75 ps of delay on the path that missed setup by 7.9 ps into
# the W channel's clock gate). Those whose output edge is slower than the
# limit at the slow corner take a BUFx4f, still kept from repair.
proc size_port_buffers {limit} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer_* [$inst getName]] || ![$inst isDoNotTouch]
        || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
      continue
    }
    set pin [get_pins "[$inst getName]/Y"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
      $inst setDoNotTouch 1
      incr sized
    }
  }
  utl::info FLW 458 "$sized port buffers over $limit ps at the slow corner sized up to BUFx4f"
}

# Centre of a pin in um
proc pin_centre {iterm} {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# The timer's pins of a list of load pins, and their centre in um
proc load_pins {iterms} {
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName /]]]
  }
  return [list $pins [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Nets driven by a partition's output pin whose slowest edge at the slow
# corner is over the limit take a buffer beside that pin, which drives all
# the net's loads. Repair leaves such nets alone, as the driver is a block:
# on the top of 6ee057d quad2's west_rsp_payload[29], its flop about 90 um
# inside the quad and 69 um of the top's wire to _10184_, read 337.7 ps at
# that gate against 320 ps, in this stage's extraction as in sign-off's.
proc buffer_block_outputs {limit} {
  set block [ord::get_db_block]
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock] || ![llength $loads]} {
      continue
    }
    set worst 0.0
    # odb's names carry the escapes that make brackets literal to the timer
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $limit} {
      lappend work $net $driver $loads $worst
    }
  }
  set added 0
  foreach {net driver loads worst} $work {
    # Three um from the pin towards the loads' centre, which lies outside
    # the partition
    lassign [pin_centre $driver] px py
    lassign [load_pins $loads] pins cx cy
    set length [expr {max(abs($cx - $px) + abs($cy - $py), 1e-3)}]
    set step [expr {min(1.0, 3.0 / $length)}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$px + ($cx - $px) * $step}] [expr {$py + ($cy - $py) * $step}]] \
      -buffer_name block_output_buffer_$added -net_name block_output_net_$added
    utl::info FLW 463 [format "%s: %.1f ps on its pins, a BUFx4f beside %s" [$net getName] $worst [$driver getName /]]
    incr added
  }
  return $added
}

proc clock_slew_report {limit} {
  set over 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  utl::info FLW 454 [format "clock pins over %.0f ps at the slow corner: %d, worst %.1f ps" $limit $over $worst]
  return $over
}

# The router, again after DRT-1231
# On the engine of 1aeacbd the router stopped in its third pass with
# DRT-1231 on the SE pin of a flop that no edit had touched
# (u_merger.g_tracker[3].stored_op_valid[2]), and again on another such
# flop after that flop's wires were taken off. The wires of every net of
# the named instances are taken off and the router runs again, up to three
# times; its log of each attempt is kept under reports/. Running
# pin_access again before the router, on the routed block, made it start
# from 1.6 million violations (4d47ab1), so pin access is found once,
# before the edits.
proc route_with_retries {round} {
  set block [ord::get_db_block]
  set reports $::env(WORK_HOME)/reports
  for {set attempt 1} {1} {incr attempt} {
    set log $reports/5_eco_route_${round}_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $reports/5_eco_drc.rpt \
          -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]} message]} {
      return
    }
    set in [open $log r]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $in]]
    close $in
    if {![llength $pins] || $attempt == 3} {
      error $message
    }
    set cleared 0
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 on $pin, whose instance is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    utl::warn FLW 459 "router attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins; $cleared of their nets lose their wires"
  }
}

# The router on what the edits since the snapshot before changed: the
# wires of every stale net go, then incremental global route (started by
# the caller ahead of the edits) and the router. Returns the stale nets.
proc route_changes {round before} {
  set block [ord::get_db_block]
  set reports $::env(WORK_HOME)/reports
  set stale [stale_nets $before [snapshot]]
  set destroyed 0
  foreach name $stale {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 443 "round $round: $destroyed nets lose their wires, of [llength $stale] changed"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_congestion_$round.rpt

  route_with_retries $round
  if {![design_is_routed]} {
    utl::error FLW 444 "nets left unrouted"
  }

  # A router that stalls leaves violations and open patches, which the next
  # round's repair then trips over (RSZ-0074 on the quad of e2fb9c4), so the
  # stage stops here instead. Before that, the nets that the violations name
  # lose their wires and the router runs again, twice at most: the final
  # top of 6ee057d stopped on one short of north_line_data[186] against
  # u_quad0 at that pin, which nine passes left as it was.
  for {set retry 1} {1} {incr retry} {
    set in [open $reports/5_eco_drc.rpt r]
    set text [read $in]
    close $in
    set left [regexp -all {violation type:} $text]
    if {!$left} {
      break
    }
    set cleared 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {$retry > 2 || !$cleared} {
      utl::error FLW 462 "round $round: the router left $left violations ($reports/5_eco_drc.rpt)"
    }
    utl::warn FLW 465 "round $round: the router left $left violations; $cleared of their nets lose their wires and are routed again"
    route_with_retries ${round}_again$retry
    if {![design_is_routed]} {
      utl::error FLW 444 "nets left unrouted"
    }
  }
  return $stale
}

# A buffer halfway between a net's driver and the centre of its loads,
# driving all the loads; for data nets whose driver has no faster Vt and
# no larger size (an AO22x2 SLVT on the base quad of 53a33fc, 150 um from
# its one load: 331.7 ps there at the slow corner)
proc buffer_midway {names} {
  set block [ord::get_db_block]
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
      utl::warn FLW 466 "$name: no load pins to take, left as it is"
      continue
    }
    lassign [pin_centre $driver] px py
    lassign [load_pins $loads] pins lx ly
    set cx [expr {($px + $lx) / 2.0}]
    set cy [expr {($py + $ly) / 2.0}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
      -buffer_name slew_buffer_$added -net_name slew_net_$added
    utl::info FLW 467 [format "%s: a BUFx4f at (%.1f, %.1f) um, halfway to its %d loads" $name $cx $cy [llength $pins]]
    incr added
  }
  return $added
}

# Nets over length um (half the perimeter of their pins' box) on the paths
# that fail setup by the margin, driven by a logic cell or a flop
proc long_nets {margin paths length} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {400 * $paths}] \
      -endpoint_path_count $paths -unique_paths_to_endpoint -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set master [[$iterm getInst] getMaster]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$master isBlock]
          || [string match ICG* [$master getName]] || [dict exists $names [$net getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach member [$net getITerms] {
        lassign [pin_centre $member] x y
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -real $xs]
      set ys [lsort -real $ys]
      if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $length} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Instance pins that fail hold, where setup keeps keep (ps): the endpoints
# are read first, since a timing query frees the path ends it walks
proc hold_endpoints {keep} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    if {![get_property $pin is_port]} {
      lappend names [get_full_name $pin]
    }
  }
  set kept {}
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {![llength $setup] || [sta::time_sta_ui [[lindex $setup 0] slack]] >= $keep} {
      lappend kept $name
    } else {
      utl::warn FLW 477 "$name fails hold, but setup there is under $keep ps: left as it is"
    }
  }
  return $kept
}

# A BUFx2 RVT in front of each endpoint pin, beside it
proc hold_buffers {names} {
  set added 0
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
    lassign [pin_centre $iterm] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
      -buffer_name hold_buffer_$added -net_name hold_net_$added
    utl::info FLW 478 "$name: a BUFx2 in front, for hold"
    incr added
  }
  return $added
}

source $::env(FASTROUTE_TCL)
pin_access
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.20

# Swap mode: one extraction, Vt swaps on the failing paths and no routing.
# On the quad of e2fb9c4 the router of the first round stalled at 2,683
# violations (5,940 after its first pass, nothing done from the fourth),
# and the second round's repair then stopped with RSZ-0074 on a net that
# the stalled route had left open. Vt swaps alone took that database from
# -65.4 to +0.4 ps of setup with hold unchanged.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "swap"} {
  source $::env(PROJECT_DIR)/flow/swap_vt.tcl
  extract 1
  source $::env(PROJECT_DIR)/flow/constraints.tcl
  utl::info FLW 455 "ECO by Vt swaps, on the extracted parasitics"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  utl::info FLW 474 "[swap_vt_slew $data_slew_limit] drivers swapped for slew"
  # Nets whose driver has no faster Vt take a buffer halfway, and the
  # router runs on what that changed
  if {[llength $::slew_unmended]} {
    set before [snapshot]
    set placed [placement_snapshot]
    global_route -start_incremental
    buffer_midway $::slew_unmended
    legalize_changed $placed
    route_changes swap $before
    extract 2
    source $::env(PROJECT_DIR)/flow/constraints.tcl
    utl::info FLW 468 "after the slew buffers, on the extracted parasitics"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  # The quad of b588dc5 still gained 2 ps in its tenth pass (-74.3 to
  # -7.7 ps), so the passes go on to thirty.
  set swap_paths [expr {[info exists ::env(ECO_SWAP_PATHS)] ? $::env(ECO_SWAP_PATHS) : 1}]
  utl::info FLW 471 "[swap_vt_setup 30 $setup_margin $swap_paths] cells swapped to a faster Vt"
  # Hold misses: cells on their data paths one step slower, where setup
  # keeps 20 ps through them
  if {[sta::worst_slack_cmd min] < 0} {
    utl::info FLW 476 "[swap_vt_hold 10 20] cells swapped to a slower Vt for hold"
  }
  # With ECO_SWAP_BUFFERS set, where setup or hold still fails: buffers,
  # one route on what they changed, a new extraction and the swaps again.
  # The long nets on the paths that fail setup take a buffer halfway, and
  # the endpoints that fail hold a buffer in front. No level sets it: on the
  # final quad of f4e1484, whose swaps had left -18.5 ps on a line SRAM's
  # read path (every logic cell SLVT, an AO22x2 and an AO221x2 each driving
  # about 26 fF) and -1.1 ps of hold at a flop that its port buffer drives,
  # eight such buffers and one hold buffer sent the router through 16,545
  # violations, and the extraction after it read -72.4 ps.
  set long {}
  set holds {}
  if {[info exists ::env(ECO_SWAP_BUFFERS)]} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
      set long [long_nets $setup_margin $swap_paths $long_net]
    }
    if {[sta::worst_slack_cmd min] < 0} {
      set holds [hold_endpoints 40]
    }
  }
  if {[llength $long] || [llength $holds]} {
    set before [snapshot]
    set placed [placement_snapshot]
    global_route -start_incremental
    buffer_midway $long
    hold_buffers $holds
    legalize_changed $placed
    route_changes buffers $before
    extract 3
    source $::env(PROJECT_DIR)/flow/constraints.tcl
    utl::info FLW 469 "[llength $long] long nets and [llength $holds] hold endpoints buffered; on the extracted parasitics"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    utl::info FLW 471 "[swap_vt_setup 30 $setup_margin $swap_paths] cells swapped to a faster Vt"
    if {[sta::worst_slack_cmd min] < 0} {
      utl::info FLW 476 "[swap_vt_hold 10 20] cells swapped to a slower Vt for hold"
    }
  }
  set rounds 0
}

set clock_split 1
for {set round 1} {$round <= $rounds} {incr round} {
  extract $round
  # The port budgets count from the register at the mean clock arrival,
  # which the SDC finds when it is read, so it is read again on the
  # extracted parasitics, as sign-off and the final stage read it. Read
  # once before any parasitics, on the quad of ad9ebac, it left -17.3 ps of
  # hold and -0.2 ps of setup at ports where the final stage then read
  # -26.6 and -11.7 ps.
  source $::env(PROJECT_DIR)/flow/constraints.tcl
  utl::info FLW 455 "ECO round $round, on the extracted parasitics"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  clock_slew_report $clock_slew_limit
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  utl::info FLW 461 "round $round: $electrical slew and capacitance violations"
  # A later round edits only what still fails. Clock pins over the limit
  # that the previous round left as they were (nets driven by a clock gate,
  # FLW-0451) do not call for another round: on the quad of ad9ebac 650 such
  # pins (up to 71.3 ps at the slow corner) sent a third round into the
  # edits with setup and hold met, and its repair_design stopped the stage
  # with RSZ-0074 on a net of the incremental route.
  if {$round > 1 && !$clock_split && $electrical == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    utl::info FLW 460 "round $round: nothing fails, no more rounds"
    break
  }

  set before [snapshot]
  set placed [placement_snapshot]
  global_route -start_incremental
  size_port_buffers $port_slew_limit
  if {[info exists ::env(ECO_BLOCK_OUTPUT_SLEW)]} {
    unset_case_analysis [get_ports scan_en]
    utl::info FLW 464 "[buffer_block_outputs $::env(ECO_BLOCK_OUTPUT_SLEW)] partition outputs buffered"
    set_case_analysis 0 [get_ports scan_en]
  }
  set clock_split [split_clock_leaves $clock_slew_limit $clock_radius]
  legalize_changed $placed

  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
  legalize_changed $placed

  repair_setup -repair_tns 10 -max_iterations 300 -verbose
  free_hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
  mend_hold $hold_margin
  legalize_changed $placed
  set stale [route_changes $round $before]
  if {![llength $stale]} {
    break
  }
}
extract final
source $::env(PROJECT_DIR)/flow/constraints.tcl
utl::info FLW 456 "after the ECO, on the extracted parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
clock_slew_report $clock_slew_limit
check_antennas -report_file $reports/5_eco_antennas.rpt
report_design_area

write_db $::env(WORK_HOME)/5_eco.odb
