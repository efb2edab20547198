# Cluster floorplan: outline, partitions, pins, port buffers and taps
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(WORK_HOME)/1_synth.v
link_design $::env(DESIGN_NAME)
source $::env(PROJECT_DIR)/flow/constraints.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline
# West to east: port-buffer strip, the engine under the top logic, channel,
# two quad columns with a channel between them, east strip. South to north:
# strip, the mirrored quads Q2 and Q3, the central channel, Q0 and Q1,
# strip. Partitions stand on the 0.048 um M5 track pitch in x. In y an R0
# copy stands on a multiple of the 0.192 um M4 and M6 common pitch, and an
# MX copy so that its top edge is 0.024 um past one (flow/tracks.tcl). Each
# channel is the widest that keeps that grid and stays within 12 um.
set quad [$db findMaster vrd_quad]
set engine [$db findMaster vrd_engine]
set quad_width [$quad getWidth]
set quad_height [$quad getHeight]
set engine_width [$engine getWidth]
set engine_height [$engine getHeight]
set x_pitch [expr {round(0.048 * $microns)}]
set y_pitch [expr {round(0.192 * $microns)}]
set mirror_offset [expr {round(0.024 * $microns)}]
set strip [expr {round(5.184 * $microns)}]
# The west strip is twice as wide: the 698 AXI signals cross it from their
# pins to the engine's west edge with a port buffer each, and at 5.184 um its
# global route overflowed in 6,590 g-cell edges on every layer (M6 2,402,
# M3 2,027, M2 1,128), although each top pin stands within about 1 um of its
# engine pin (mean offset 1.08 um).
set west_strip [expr {2 * $strip}]
set channel [expr {round(12.0 * $microns)}]
foreach size [list $quad_width $engine_width] {
  if {$size % $x_pitch} {
    utl::error FLW 120 "a partition width of [expr {$size / double($microns)}] um is off the M5 track pitch"
  }
}

set engine_x $west_strip
set engine_y [expr {(($strip + $y_pitch - 1) / $y_pitch) * $y_pitch}]
set south_y [expr {$engine_y + $mirror_offset - $quad_height % $y_pitch}]
while {$south_y < $strip} {
  incr south_y $y_pitch
}
set north_y [expr {(($south_y + $quad_height + $channel) / $y_pitch) * $y_pitch}]
set column_x [expr {(($engine_x + $engine_width + $channel) / $x_pitch) * $x_pitch}]
set east_x [expr {(($column_x + $quad_width + $channel) / $x_pitch) * $x_pitch}]
set width [expr {$east_x + $quad_width + $strip}]
set height [expr {$north_y + $quad_height + $strip}]
set row_height [expr {round(0.27 * $microns)}]
set step [expr {round(0.432 * $microns)}]
proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
initialize_floorplan -die_area "0 0 [um $width] [um $height]" \
  -core_area "[um $step] [um $row_height] [um [expr {$width - $step}]] [um [expr {$height - $row_height}]]" \
  -site $::env(PLACE_SITE)
source $::env(PROJECT_DIR)/flow/tracks.tcl
utl::info FLW 123 [format "die %.3f x %.3f um, channels %.3f (columns) and %.3f um (central)" \
  [um $width] [um $height] [um [expr {$column_x - $engine_x - $engine_width}]] \
  [um [expr {$north_y - $south_y - $quad_height}]]]

# Partitions
# Quad n serves cores 4n to 4n+3, whose links leave by the north edge for
# n = 0, 1 and by the south edge for n = 2, 3, so the southern pair is
# mirrored about x. Their channel edges then face the central channel.
# place_macro snaps to the rows, so the partitions are placed in the database.
set quad_place [dict create \
  0 [list $column_x $north_y R0] \
  1 [list $east_x $north_y R0] \
  2 [list $column_x $south_y MX] \
  3 [list $east_x $south_y MX]]
set quads [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vrd_quad {
      if {![regexp {(\d+)$} [$inst getName] -> index] || ![dict exists $quad_place $index]} {
        utl::error FLW 121 "no quad position for [$inst getName]"
      }
      dict set quads $index $inst
      lassign [dict get $quad_place $index] x y orient
    }
    vrd_engine {
      set engine_inst $inst
      lassign [list $engine_x $engine_y R0] x y orient
    }
    default {
      continue
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
if {[dict size $quads] != 4 || ![info exists engine_inst]} {
  utl::error FLW 122 "expected four quads and one engine"
}
source $::env(PROJECT_DIR)/flow/check_macros.tcl

# Pins
# Each core's link pins sit over or under its quad's own link pins. The
# engine's AXI pins take the west edge beside the engine, the other west
# pins the rest of that edge beside the top logic.
proc pin_span {inst patterns} {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$iterm getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
  }
  return [list $low $high]
}
for {set core 0} {$core < 16} {incr core} {
  set inst [dict get $quads [expr {$core / 4}]]
  set local [expr {$core % 4}]
  lassign [pin_span $inst [list cpu_off_valid\\\[$local\\\] cpu_req_valid\\\[$local\\\]]] low high
  set link_pins [get_ports [list cpu_off_valid[$core] cpu_off_ready[$core] \
    cpu_req_valid[$core] cpu_req_ready[$core]]]
  for {set bit [expr {34 * $core}]} {$bit < 34 * ($core + 1)} {incr bit} {
    lappend link_pins {*}[get_ports [list cpu_off_data[$bit] cpu_req_data[$bit]]]
  }
  set edge [expr {$core < 8 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $link_pins -region "$edge:[expr {[um $low] - 2}]-[expr {[um $high] + 2}]"
}
set engine_top [um [[$engine_inst getBBox] yMax]]
set_io_pin_constraint -pin_names [get_ports axi_*] -region "left:[um $engine_y]-$engine_top"
set_io_pin_constraint -pin_names [get_ports {evt_* ring_in_* mesh_clk ring_clk mesh_rst_n ring_rst_n scan_*}] \
  -region "left:[expr {$engine_top + 2}]-[um [expr {$height - $strip}]]"
set_io_pin_constraint -pin_names [get_ports {dbl_* ring_out_*}] \
  -region "right:[um $north_y]-[um [expr {$height - $strip}]]"
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers M5 -min_distance 1 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# Port buffers
# Every pin but the two clocks gets a BUFx4, placed in the strip along its
# edge as near its pin as the rows allow, and fixed there (not dont_touch,
# which stops repair_design buffering their inner nets). The clocks get
# their first buffer from the tree. Soft placement blockages keep global
# placement out of the strips; a hard one would take their rows from the
# detailed placer, and the buffers and taps in them would fail its check.
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set buffer_width [[$db findMaster $port_buffer] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]
set strips [dict create \
  LEFT [list [$die xMin] [$die yMin] $west_strip [$die yMax]] \
  RIGHT [list [expr {$width - $strip}] [$die yMin] $width [$die yMax]] \
  BOTTOM [list $west_strip [$die yMin] [expr {$width - $strip}] $strip] \
  TOP [list $west_strip [expr {$height - $strip}] [expr {$width - $strip}] $height]]

# Port buffers by edge, with their pins' positions
set along [dict create LEFT {} RIGHT {} BOTTOM {} TOP {}]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster $port_buffer]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" && [$bterm getName] in {mesh_clk ring_clk}} {
    continue
  }

  # buffer_ports leaves out pins that are unread, constant or under case
  # analysis. Those get their buffer here, the port's net on the outside.
  if {$buffer eq ""} {
    set inner [odb::dbNet_create $block port_net_$buffered]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_buffer_$buffered]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $inner
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $west_strip} {
    set edge LEFT
  } elseif {$x >= $width - $strip} {
    set edge RIGHT
  } elseif {$y <= $strip} {
    set edge BOTTOM
  } else {
    set edge TOP
  }
  dict lappend along $edge [list [expr {$edge in {LEFT RIGHT} ? $y : $x}] $buffer]
  incr buffered
}

# Rows of each strip, nearest the edge first, each as its free x intervals
proc strip_rows {edge box} {
  lassign $box x0 y0 x1 y1
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
      continue
    }
    set low [expr {max([$row_box xMin], $x0)}]
    set high [expr {min([$row_box xMax], $x1)}]
    if {$high > $low} {
      lappend rows [list [$row_box yMin] $low $high [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {$edge eq "TOP"} {
    set rows [lreverse $rows]
  }
  return $rows
}

# Cells already placed (taps), as x intervals by row
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Along north and south, buffers fill the rows from the edge inward, each at
# its pin's x or the next free site. Along west and east the strip is only
# a few buffers wide, so each buffer takes the free row nearest its pin's y.
foreach edge {TOP BOTTOM LEFT RIGHT} {
  set rows [strip_rows $edge [dict get $strips $edge]]
  set cursors {}
  set blocks {}
  foreach row $rows {
    lassign $row y low high
    if {$edge eq "RIGHT"} {
      lappend cursors $high
    } else {
      lappend cursors $low
    }
    set taken {}
    if {[dict exists $occupied $y]} {
      set taken [lsort -integer -index 0 [dict get $occupied $y]]
    }
    lappend blocks $taken
  }
  foreach item [lsort -integer -index 0 [dict get $along $edge]] {
    lassign $item target buffer
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] y low high orient
      set cursor [lindex $cursors $index]
      if {$edge in {TOP BOTTOM}} {
        set x [expr {max($cursor, $low + (($target - $buffer_width / 2 - $low) / $site_width) * $site_width)}]
      } elseif {$edge eq "LEFT"} {
        set x $cursor
      } else {
        set x [expr {$cursor - $buffer_width}]
      }
      # Step over taps
      set taps [lindex $blocks $index]
      if {$edge eq "RIGHT"} {
        set taps [lreverse $taps]
      }
      foreach tap $taps {
        lassign $tap tap_low tap_high
        if {$x < $tap_high && $x + $buffer_width > $tap_low} {
          if {$edge eq "RIGHT"} {
            set x [expr {$tap_low - $buffer_width}]
          } else {
            set x $tap_high
          }
        }
      }
      if {$x < $low || $x + $buffer_width > $high} {
        continue
      }
      if {$edge in {TOP BOTTOM}} {
        set cost [expr {abs($x + $buffer_width / 2 - $target) + $index * $site_width}]
      } else {
        set cost [expr {abs($y - $target)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x $y $orient]
      }
    }
    if {$best eq ""} {
      utl::error FLW 125 "no room for [$buffer getName] in the $edge strip"
    }
    lassign $best cost index x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    if {$edge eq "RIGHT"} {
      lset cursors $index $x
    } else {
      lset cursors $index [expr {$x + $buffer_width}]
    }
  }
}
foreach box [dict values $strips] {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
utl::info FLW 126 "$buffered port buffers placed in the strips"

write_db $::env(WORK_HOME)/2_floorplan.odb
