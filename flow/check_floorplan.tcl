# Placed partition against its floorplan and scan targets; exits non-zero on
# any miss. CHECK_DB names another database to check (default 3_dpl.odb).
set database $::env(WORK_HOME)/3_dpl.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc pass {text} {
  puts "pass $text"
}

# Targets by level
switch $design {
  vrd_quad {
    set utilization 50.0
    set limits signoff/vrd_quad.limits.toml
    set edges {
      TOP {cpu_*}
      LEFT {west_*}
      RIGHT {east_*}
      BOTTOM {mesh_clk mesh_rst_n quad_id* scan_*}
    }
    set macro_counts {fakeram7_64x256 4 fakeram7_64x28 1}
  }
  vrd_engine {
    set utilization 52.0
    set limits signoff/vrd_engine.limits.toml
    set edges {
      LEFT {axi_*}
      RIGHT {line_* rsp_*}
      TOP {ctl_* mesh_clk mesh_rst_n scan_*}
    }
    set macro_counts {fakeram7_64x256 1 fakeram_256x64 1}
  }
  default {
    utl::error FLW 501 "no floorplan targets for $design"
  }
}
set halo 2.0
set utilization_tolerance 3.0
set chain_count 2
set tap_distance 30.0
set slvt_share 25.0

# Utilization: the placed cells, taps and macros over the core, the figure
# that sizes the outlines since 02ff377 (before, the synthesised area had
# sized them); the synthesised figure is printed for information
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set synthesised 0.0
set report [open $::env(REPORTS_DIR)/synth_stat.txt r]
regexp {Chip area for module '\\[^']+': ([0-9.]+)} [read $report] -> synthesised
close $report
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY] / $microns / $microns}]
}
set measured [expr {100.0 * $used / $core_area}]
set text [format "utilization %.1f%% against %.1f%% +/- %.1f" $measured $utilization $utilization_tolerance]
if {$used == 0.0} {
  miss "no placed instance"
} elseif {abs($measured - $utilization) > $utilization_tolerance} {
  miss $text
} else {
  pass $text
}
puts [format "synthesised utilization %.1f%%" [expr {100.0 * $synthesised / $core_area}]]

# Macros: count, inside the die, on an edge, pins toward the centre, halo clear
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {master count} $macro_counts {
  set found [llength [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $master]]
  if {$found != $count} {
    miss "$found $master, expected $count"
  } else {
    pass "$count $master"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "$name lies outside the die"
  }
  if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
    miss "$name is not flush with the north or south edge"
  }
  # fakeram pins lie on the macro's west edge in R0
  set west_half [expr {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2}]
  set expected [expr {$west_half ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    miss "$name is [$inst getOrient], expected $expected to face its pins to the centre"
  } else {
    pass "$name [$inst getOrient] at [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "$name overlaps [$other getName]"
    }
  }
}
set keep_out [expr {round($halo * $microns)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $keep_out && [$box xMin] < [$macro_box xMax] + $keep_out
        && [$box yMax] > [$macro_box yMin] - $keep_out && [$box yMin] < [$macro_box yMax] + $keep_out} {
      incr crowded
      if {$crowded <= 5} {
        miss "[$inst getName] lies inside the $halo um halo of [$macro getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "no cell inside a $halo um macro halo"
} elseif {$crowded > 5} {
  miss "[expr {$crowded - 5}] more cells inside macro halos"
}

# Pin sides
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    miss "$name has no edge in the targets"
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set on [switch $side {
        LEFT {expr {[$box xMin] == [$die xMin]}}
        RIGHT {expr {[$box xMax] == [$die xMax]}}
        TOP {expr {[$box yMax] == [$die yMax]}}
        BOTTOM {expr {[$box yMin] == [$die yMin]}}
      }]
      if {!$on} {
        incr wrong_side
        miss "$name is not on the [string tolower $side] edge"
      }
    }
  }
  if {!$placed} {
    miss "$name is not placed"
  }
}
if {$wrong_side == 0} {
  pass "signal pins on their edges"
}

# Layers: no pin or supply shape above the level's top layer
set top_layer ""
set limits_file [open $::env(PROJECT_DIR)/$limits r]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits_file] -> top_layer
close $limits_file
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
} else {
  pass "routing layers M1-$top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Pins clear of the supply straps; pdngen and place_pins do not see each other
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL"} {
          lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
}
set shorted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && [$box xMin] < $x1 && $x0 < [$box xMax]
            && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          incr shorted
          miss "pin [$bterm getName] touches a supply strap on $layer"
        }
      }
    }
  }
}
if {$shorted == 0} {
  pass "no pin touches a supply strap"
}

# Scan: every flop a scan flop, each chain whole from scan_in to scan_out
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    miss "[$inst getName] ($master) is not a scan flop"
  }
}
# SE pins hang on scan_en or on the buffer tree that repair builds below it
proc buffer_tree {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend nets {*}[buffer_tree $next]
      }
    }
  }
  return $nets
}
set scan_enable_nets [buffer_tree [[$block findBTerm scan_en] getNet]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [lsearch -exact $scan_enable_nets [$net getName]] < 0} {
      miss "[$inst getName] SE is not on scan_en or its buffer tree"
    }
  }
}

# Loads of a net through repair buffers: SI pins and port names
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

proc clock_root {net} {
  for {set hop 0} {$hop < 100 && [llength [$net getBTerms]] == 0} {incr hop} {
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
            set input $pin
          }
        }
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set visited [dict create]
set chains 0
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  incr chains
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set clocks {}
  set last ""
  set reaches 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 1 && [lindex $loads 0] eq "scan_out\[$index\]"} {
      set reaches 1
      break
    }
    if {[llength $loads] != 1 || [string match scan_* [lindex $loads 0]]} {
      miss "chain $index: [expr {$last eq {} ? {scan_in} : [$last getName]}] drives $loads"
      break
    }
    set last [lindex $loads 0]
    if {[dict exists $visited [$last getName]]} {
      miss "chain $index meets [$last getName] twice"
      break
    }
    dict set visited [$last getName] 1
    incr length
    set clock [clock_root [[$last findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$length == 0 || !$reaches} {
    miss "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
  } elseif {[llength $clocks] != 1} {
    miss "chain $index mixes clocks: $clocks"
  } elseif {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$last getName]]} {
    miss "chain $index ends on a synchroniser's first stage [$last getName]"
  } else {
    pass "chain $index: $length flops on $clocks"
  }
}
if {$chains != $chain_count} {
  miss "$chains scan chains, expected $chain_count"
}
if {[dict size $visited] != [llength $scan_flops]} {
  miss "[expr {[llength $scan_flops] - [dict size $visited]}] of [llength $scan_flops] scan flops on no chain"
} else {
  pass "all [llength $scan_flops] scan flops on a chain"
}

# Taps: every cell within reach of a tap in its row or in both neighbours
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {$tap_distance * $microns}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
proc near_tap {taps row x reach} {
  if {![dict exists $taps $row]} {
    return 0
  }
  foreach tap [dict get $taps $row] {
    if {abs($tap - $x) <= $reach} {
      return 1
    }
  }
  return 0
}
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [$box yMin]
  if {![near_tap $taps $row $x $reach]
      && !([near_tap $taps [expr {$row - $row_height}] $x $reach]
           && [near_tap $taps [expr {$row + $row_height}] $x $reach])} {
    incr far
    if {$far <= 5} {
      miss "[$inst getName] is more than $tap_distance um from a tap"
    }
  }
}
if {$far == 0} {
  pass "every cell within $tap_distance um of a tap"
}

# Threshold voltage mix
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $slvt_share} {
  miss [format "SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_share]
} else {
  pass [format "SLVT %.1f%% of %d cells" $share $cells]
}

if {$misses} {
  utl::error FLW 502 "$design: $misses floorplan or scan targets missed"
}
utl::info FLW 503 "$design: floorplan and scan targets met"
