# Clock gates placed for the tree: root gates beside the clock pin, leaf
# gates split into copies at their registers
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Loads of a gate's output
proc gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root gates beside the clock pin
# A root gate clocks other gates. It goes next to the partition's clock pin,
# so that the pin's net is short and the whole distribution tree is gated.
set clock_port [$block findBTerm mesh_clk]
set pin_box [$clock_port getBBox]
set die [$block getDieArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set clock_net [$clock_port getNet]
set roots {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![is_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  foreach load [gate_loads $inst] {
    if {[is_gate [$load getInst]]} {
      lappend roots $inst
      break
    }
  }
}
foreach root $roots {
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$die xMin] + 5 * $microns), [$die xMax] - 5 * $microns)}]
  set y [expr {$pin_y < ([$die yMin] + [$die yMax]) / 2 ? [$die yMin] + 6 * $microns : [$die yMax] - 6 * $microns - $height}]
  $root setLocation [expr {int($x)}] [expr {int($y)}]
  $root setPlacementStatus PLACED
  $root swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  utl::info FLW 430 [format "%s beside the clock pin at %.1f %.1f um" [$root getName] \
    [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
}

# Leaf gates split at their registers
# A leaf gate drives registers and SRAM clock pins only. Groups of at most
# 24 loads within 20 um each get their own copy of the gate, with the same
# enable and test enable, at the group's center, so that no buffer is needed
# below a leaf gate.
set group_size 24
set group_span [expr {20 * $microns}]

proc split_group {loads size span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [iterm_center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && max($width, $height) <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [iterm_center $load] $axis] $load]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}

proc group_center {loads} {
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [iterm_center $load] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set loads [gate_loads $inst]
  set leaf [expr {[llength $loads] > 0}]
  foreach load $loads {
    if {[is_gate [$load getInst]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $inst
  }
}

set copies 0
set split 0
foreach gate $leaves {
  set groups [split_group [gate_loads $gate] $group_size $group_span]
  set index 0
  foreach group $groups {
    lassign [group_center $group] x y
    if {$index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      incr copies
    }
    set size [expr {[llength $group] <= 8 ? "ICGx2" : ([llength $group] <= 16 ? "ICGx3" : "ICGx4")}]
    $copy swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    $copy setLocation [expr {int($x - [[$copy getMaster] getWidth] / 2)}] \
      [expr {int($y - [[$copy getMaster] getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} {
    incr split
  }
}
utl::info FLW 431 "[llength $leaves] leaf gates, $split split into $copies more copies"

# Tree roots beside the clock pin
# The pin's net gets no tree. Each group of loads gets a tree of its own
# from the pin: the root gate's leaf gates on the root gate itself, its
# plain registers on a copy of the root gate, and the ungated net's gates
# and registers each behind a buffer. The groups are matched to the deepest
# one after the tree is built, by buffers ahead of their roots.
set tree_nets {}
set group_roots {}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc split_loads {net} {
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $::roots $inst] >= 0} {
      continue
    }
    if {[is_gate $inst]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $gates $registers]
}

# A level without a root gate (the top) keeps one tree for all its clock
# nets, built by the tree builder.
if {[llength $roots]} {
  lassign [split_loads $clock_net] gates registers
  set location [[lindex $roots 0] getLocation]
  foreach kind {gates registers} {
    set loads [set $kind]
    if {![llength $loads]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "clock_ungated_$kind"]
    set net [odb::dbNet_create $block "clock_ungated_$kind"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    move_loads $loads $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend group_roots $buffer
    lappend tree_nets [$net getName]
    utl::info FLW 432 "[llength $loads] $kind of [$clock_net getName] behind [$buffer getName]"
  }

  foreach root $roots {
    # The tree builder's list of nets is split on blanks, so the root net,
    # whose name may carry escaped brackets, is renamed
    set name [regsub -all {[^A-Za-z0-9]+} [$root getName] _]
    set root_net [[$root findITerm GCLK] getNet]
    $root_net rename "${name}_gates"
    lassign [split_loads $root_net] gates registers
    lappend group_roots $root
    lappend tree_nets [$root_net getName]
    if {![llength $registers]} {
      continue
    }
    set copy [odb::dbInst_create $block [$root getMaster] "${name}_registers"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$root findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_registers"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    move_loads $registers $net
    $copy setLocation {*}[$root getLocation]
    $copy setPlacementStatus PLACED
    lappend group_roots $copy
    lappend tree_nets [$net getName]
    utl::info FLW 432 "[llength $registers] registers of [$root getName] on a copy of it, [llength $gates] gates on it"
  }
}

# Groups matched to the deepest
# Run once the tree is built and timed. Each group's registers are brought
# to the mean arrival of the latest group by buffers ahead of its root
# buffer, rounded to whole buffers.
proc register_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[string match BUF* $master] ? "Y" : ([string match ICG* $master] ? "GCLK" : "")}]
    if {$output ne ""} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend arrivals {*}[register_arrivals $next]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match clkload* [$inst getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return $arrivals
}

proc group_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return [$output getNet]
}

proc group_mean {buffer} {
  set arrivals [register_arrivals [group_output $buffer]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc match_groups {} {
  global group_roots
  if {![llength $group_roots]} {
    return 0
  }
  set means {}
  foreach buffer $group_roots {
    lappend means [group_mean $buffer]
  }
  set target [tcl::mathfunc::max {*}$means]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach buffer $group_roots mean $means {
    set name [$buffer getName]
    set count 0
    set input [expr {[$buffer findITerm A] ne "NULL" ? "A" : "CLK"}]
    while {$target - [group_mean $buffer] > 12} {
      set box [$buffer getBBox]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $name/$input] \
        -location [list [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]] \
        -buffer_name ${name}_delay$count -net_name ${name}_delay_net$count
      [[$buffer findITerm $input] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr count
    }
    incr added $count
    utl::info FLW 435 [format "%s: mean %.1f ps, %d buffers ahead, now %.1f (latest group %.1f)" \
      $name $mean $count [group_mean $buffer] $target]
  }
  return $added
}
