# Clock gates placed for the tree: root gates beside the clock pin, leaf
# gates split into copies at their registers. A cell that drives a net made
# here is named after the net with _drv, since a Verilog netlist cannot hold
# a wire and an instance of one name (Yosys refused the engine's final
# netlist of 7fa33cb on clock_ungated_gates).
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

# Buffers on the clock nets from before the tree
# Repair at placement buffers a long clock net like any other (at the top
# the clock pin's net crossed the die behind four BUFx16f and BUFx12f), and
# the tree stage would then start behind them. They come out first.
set clock_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend clock_buffers [$inst getName]
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
  utl::info FLW 438 "[llength $clock_buffers] buffers taken off the clock nets"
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
  set x [expr {min(max($pin_x - $width / 2, [$die xMin] + 5 * $microns), [$die xMax] - 5 * $microns - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$die yMin] + 6 * $microns), [$die yMax] - 6 * $microns - $height)}]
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

set group_roots {}

# Trunk to the partitions' clock pins
# At the top the clock pin's net also reaches the partitions' clock pins.
# They get a trunk of their own along the clock pin's row: a chain of
# buffers to a split point between the two columns of pins farthest from
# the pin, one branch to each of those columns, and a tap for each nearer
# column from the trunk buffer before it. Every column's last buffer stands
# beside its pins. The tree builder does not touch these nets.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step [expr {90 * $microns}]
set trunk_count 0
set partition_columns {}
set far_columns {}

set trunk_buffers {}
proc trunk_buffer {net x y} {
  global block trunk_master trunk_count trunk_buffers
  set name clock_trunk_$trunk_count
  incr trunk_count
  set buffer [odb::dbInst_create $block $trunk_master ${name}_drv]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
  return $buffer
}

# Buffers every trunk step from one point to another, first along x and
# then along y; the output net of the last one
proc trunk_run {net x0 y0 x1 y1} {
  global trunk_step
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double($trunk_step))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set net [[[trunk_buffer $net $x $y] findITerm Y] getNet]
  }
  return $net
}

set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins]} {
  set columns {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partition_pins] {
    set x [[$iterm getBBox] xMin]
    if {[llength $columns] && $x - [lindex $columns end 0] <= 30 * $microns} {
      lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
    } else {
      lappend columns [list $x [list $iterm]]
    }
    $iterm disconnect
  }
  # The first buffer stands at the pin, so that the port drives no wire
  set trunk_start [[[trunk_buffer $clock_net [expr {$pin_x + $microns}] $pin_y] findITerm Y] getNet]
  set split_x [expr {([lindex $columns end-1 0] + [lindex $columns end 0]) / 2}]
  set trunk_end [trunk_run $trunk_start $pin_x $pin_y $split_x $pin_y]
  foreach column $columns {
    lassign $column x pins
    set y 0
    foreach iterm $pins {
      set y [expr {$y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / [llength $pins]}]
    }
    set far [expr {$x >= [lindex $columns end-1 0]}]
    if {$far} {
      set source $trunk_end
      set start_x $split_x
    } else {
      set source [trunk_run $trunk_start $pin_x $pin_y [expr {max($pin_x + $trunk_step, $x)}] $pin_y]
      set start_x [expr {max($pin_x + $trunk_step, $x)}]
    }
    set net [trunk_run $source $start_x $pin_y $x $y]
    foreach iterm $pins {
      $iterm connect $net
    }
    set driver [[$net getFirstOutput] getInst]
    lappend group_roots $driver
    lappend partition_columns $driver
    if {$far} {
      lappend far_columns $driver
    }
    utl::info FLW 436 [format "%d partition clock pins at x %.1f um on a trunk of %d buffers so far" \
      [llength $pins] [expr {$x / double($microns)}] $trunk_count]
  }
}

# Tree roots beside the clock pin
# The pin's net gets no tree. Each group of loads gets a tree of its own
# from the pin: the root gate's leaf gates on the root gate itself, its
# plain registers on a copy of the root gate, and the ungated net's gates
# and registers each behind a buffer. The groups are matched to the deepest
# one after the tree is built, by buffers ahead of their roots.
set tree_nets {}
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
    if {[lsearch -exact $::roots $inst] >= 0 || [lsearch -exact $::trunk_buffers $inst] >= 0} {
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
# At the top the groups hang on the trunk: each load goes to the trunk
# buffer nearest to it, where a buffer (for the ungated net) or a copy of
# the root gate starts its part of the group. Trees from the pin to
# registers spread over the die put them 478 to 1,057 ps behind the pin.
set trunk_taps {}
foreach buffer $trunk_buffers {
  if {[lsearch -exact $partition_columns $buffer] < 0} {
    lappend trunk_taps $buffer
  }
}

# Groups at the trunk's ends
# The trunk's delay is mostly wire, which is the same at every corner, and
# the matching buffers' is all cell delay. Groups hung early on the trunk
# and matched at the slow corner behind long chains then run early at the
# fast one. At the global route of the top on the flow of ad9ebac, the
# register that the port budgets count from stood 239 ps behind the quads'
# clock pins at the slow corner and 47 ps at the fast one, where the quads'
# own flops stand 114 to 190 ps behind their pins, and the quads'
# cpu_req_data inputs missed hold by 31.2 ps. With TRUNK_TAPS = ends the
# groups hang on the last buffers of the columns that the trunk's split
# feeds, beside the quads' clock pins, and share the whole trunk (hold
# +10.0 ps there).
if {[info exists ::env(TRUNK_TAPS)] && $::env(TRUNK_TAPS) eq "ends"} {
  set trunk_taps $far_columns
}

proc nearest_tap {iterm} {
  global trunk_taps
  lassign [iterm_center $iterm] x y
  set best ""
  foreach tap $trunk_taps {
    set box [$tap getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap]
    }
  }
  return [lindex $best 1]
}

proc tap_groups {loads} {
  set groups [dict create]
  foreach load $loads {
    dict lappend groups [nearest_tap $load] $load
  }
  return $groups
}

# The tree builder stops with a segmentation fault when the nets it is given
# hang below nets that it is not given, so the groups' roots stay on the
# pin's net while it builds their trees, and move to their trunk buffers
# after it (hang_on_trunk).
set trunk_hangers [dict create]
if {[llength $roots] && [llength $trunk_taps]} {
  lassign [split_loads $clock_net] gates registers
  foreach kind {gates registers} {
    set index 0
    dict for {tap loads} [tap_groups [set $kind]] {
      set name "clock_ungated_${kind}_$index"
      set buffer [odb::dbInst_create $block $buffer_master ${name}_drv]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $clock_net
      dict set trunk_hangers $buffer [[$tap findITerm Y] getNet]
      [$buffer findITerm Y] connect $net
      move_loads $loads $net
      $buffer setLocation {*}[$tap getLocation]
      $buffer setPlacementStatus PLACED
      lappend group_roots $buffer
      lappend tree_nets $name
      incr index
    }
    utl::info FLW 439 "[llength [set $kind]] $kind of [$clock_net getName] on $index trunk taps"
  }
  foreach root $roots {
    set base [regsub -all {[^A-Za-z0-9]+} [$root getName] _]
    set root_net [[$root findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set index 0
    dict for {tap part} [tap_groups $loads] {
      if {$index == 0} {
        set copy $root
        [$root findITerm CLK] disconnect
        set net $root_net
        $net rename "${base}_$index"
      } else {
        set copy [odb::dbInst_create $block [$root getMaster] "${base}_${index}_drv"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$root findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${base}_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        move_loads $part $net
      }
      [$copy findITerm CLK] connect $clock_net
      dict set trunk_hangers $copy [[$tap findITerm Y] getNet]
      $copy setLocation {*}[$tap getLocation]
      $copy setPlacementStatus PLACED
      lappend group_roots $copy
      lappend tree_nets [$net getName]
      incr index
    }
    utl::info FLW 440 "[$root getName]: [llength $loads] loads on it and its copies at $index trunk taps"
  }
} elseif {[llength $roots]} {
  lassign [split_loads $clock_net] gates registers
  set location [[lindex $roots 0] getLocation]
  foreach kind {gates registers} {
    set loads [set $kind]
    if {![llength $loads]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "clock_ungated_${kind}_drv"]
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
    set copy [odb::dbInst_create $block [$root getMaster] "${name}_registers_drv"]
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

# Other clocks (the ring clock at the top) get a tree each
if {[llength $tree_nets]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne $clock_net} {
        lappend tree_nets [[$bterm getNet] getName]
      }
    }
  }
}

# Groups matched to the deepest
# Run once the tree is built and timed. Each group's registers are brought
# to the mean arrival of the latest group by buffers ahead of its root
# buffer, rounded to whole buffers.
# A partition's registers stand between the shortest and the longest
# clock-tree path of its slow view behind its clock pin, so it counts at
# their middle
proc partition_mid_latency {master} {
  global partition_latencies
  if {[info exists partition_latencies($master)]} {
    return $partition_latencies($master)
  }
  set paths {}
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} {
      continue
    }
    set in [open $file r]
    set text [read $in]
    close $in
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $kind]
      if {[regexp $pattern $text -> value]} {
        lappend paths $value
      }
    }
  }
  if {[llength $paths] != 2} {
    utl::error FLW 437 "$master: no clock-tree paths in its slow view"
  }
  set partition_latencies($master) [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  return $partition_latencies($master)
}

proc register_arrivals {net {blocks_only 0}} {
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
      if {$next ne "NULL" && !$blocks_only} {
        lappend arrivals {*}[register_arrivals $next]
      }
    } elseif {[[$inst getMaster] isBlock] && ![string match fakeram* $master]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend arrivals [expr {[get_property $pin arrival_max_rise] + [partition_mid_latency $master]}]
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

# A column's groups hang on its net, and count with their own roots
proc group_mean {buffer} {
  global partition_columns
  set column [expr {[lsearch -exact $partition_columns $buffer] >= 0}]
  set arrivals [register_arrivals [group_output $buffer] $column]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# The delays are BUFx2, a third of a BUFx12's switched capacitance for a
# similar delay, since the ungated ones switch in idle. They are RVT unless
# the level names another (CLOCK_DELAY_BUFFER). RVT chains matched at the
# slow corner run early at the fast one against the SLVT tree: on the top's
# tree of 4304ab6 its own registers stood 27.5 ps short of hold at the fast
# corner behind them, and 6.6 ps over it with SLVT BUFx2.
set delay_buffer BUFx2_ASAP7_75t_R
if {[info exists ::env(CLOCK_DELAY_BUFFER)]} {
  set delay_buffer $::env(CLOCK_DELAY_BUFFER)
}

set delay_ahead_of_gates [expr {[info exists ::env(CLOCK_DELAY_AHEAD_OF_GATES)] && $::env(CLOCK_DELAY_AHEAD_OF_GATES)}]

proc match_groups {} {
  global group_roots
  set block [ord::get_db_block]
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
      # Behind a gate the delay goes after it, where it stops in idle,
      # unless the level puts it ahead (CLOCK_DELAY_AHEAD_OF_GATES = 1),
      # where it gives the gate's enable that much more time
      if {$input eq "CLK" && !$::delay_ahead_of_gates} {
        set loads {}
        foreach iterm [[[$buffer findITerm GCLK] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
      } else {
        set loads [get_pins $name/$input]
      }
      insert_buffer -buffer_cell $::delay_buffer -load_pins $loads \
        -location [list [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]] \
        -buffer_name ${name}_delay$count -net_name ${name}_delay_net$count
      # insert_buffer may number the names it is given: the new buffer is
      # the driver of the first load
      set load_iterm [sta::sta_to_db_pin [lindex $loads 0]]
      set delay [[[$load_iterm getNet] getFirstOutput] getInst]
      [[$delay findITerm A] getNet] setSigType CLOCK
      [[$delay findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr count
    }
    incr added $count
    utl::info FLW 435 [format "%s: mean %.1f ps, %d buffers ahead, now %.1f (latest group %.1f)" \
      $name $mean $count [group_mean $buffer] $target]
  }
  return $added
}

# The tree builder moves the driver of each net that it is given to the
# middle of the net's sinks, and copies it when they are spread, which put
# the top's root gate 90 um from its pin behind six repair buffers. The
# drivers are held in place through the tree stage.
proc hold_tree_roots {status} {
  global group_roots tree_nets
  set block [ord::get_db_block]
  foreach name $tree_nets {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setPlacementStatus $status
    }
  }
}

proc hang_on_trunk {} {
  global trunk_hangers
  dict for {inst net} $trunk_hangers {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    $input disconnect
    $input connect $net
  }
  return [dict size $trunk_hangers]
}
