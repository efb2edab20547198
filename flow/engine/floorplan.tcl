# Engine floorplan: outline, SRAMs, pins and taps
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(WORK_HOME)/1_synth.v
link_design $::env(DESIGN_NAME)
source $::env(PROJECT_DIR)/flow/constraints.tcl

# Outline
# The placed cells, taps and SRAMs fill at most 52% of the core: the width
# is on the 0.432 um grid of sites and M5 tracks, and the height, which grew
# for the placed rather than the synthesised netlist and gives the AXI pins
# a longer edge, on the 2.16 um grid of rows and M4 tracks (derived in
# runs/outline-placed.rst). The core stops one row short of the north and south
# edges, because pdngen drops the vias of a rail that lies on the die edge,
# and one grid step short of the west and east edges, so that the supply
# straps end clear of the edge pins.
set width 114.912
set height 127.44
set row 0.27
set step 0.432
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$step $row [expr {$width - $step}] [expr {$height - $row}]" \
  -site $::env(PLACE_SITE)
source $::env(PROJECT_DIR)/flow/tracks.tcl
set block [ord::get_db_block]

# SRAMs
# Both stand on the south edge with their pin edges facing the logic between
# them: the vPE table in the west corner, next to the AXI port that its base
# addresses feed, mirrored; the staging buffer in the east corner, next to
# the line bus that it feeds.
set placements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fakeram_256x64 {
      lappend placements [$inst getName] 0 0 MY
      set table_height [expr {[$master getHeight] / 1000.0}]
    }
    fakeram7_64x256 {
      set staging_x [expr {$width - [$master getWidth] / 1000.0}]
      lappend placements [$inst getName] $staging_x 0 R0
      set staging_height [expr {[$master getHeight] / 1000.0}]
    }
  }
}
if {[llength $placements] != 8} {
  utl::error FLW 111 "expected one vPE table and one staging SRAM, found [expr {[llength $placements] / 4}] SRAMs"
}

# SRAMs stand on the die edge, outside the rows, where place_macro refuses
# them, so they are placed in the database directly.
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $inst setPlacementStatus FIRM
}

# Pins
# AXI on the west edge and the line bus and responses on the east edge, each
# above its SRAM. Controls, clock, reset and scan on the north edge.
set_io_pin_constraint -pin_names [get_ports axi_*] \
  -region "left:[expr {$table_height + 2.0}]-[expr {$height - 1.0}]"
set_io_pin_constraint -pin_names [get_ports {line_* rsp_*}] \
  -region "right:[expr {$staging_height + 2.0}]-[expr {$height - 1.0}]"
set_io_pin_constraint -pin_names [get_ports {ctl_* mesh_clk mesh_rst_n scan_*}] -region "top:*"
# Pins stand at least 0.192 um apart on a layer (four M4, three M6 or four
# M5 tracks). At one track's spacing the placer packed the 698 AXI pins into
# about 30 um of the west edge, and the router's last 689 violations lay
# mostly there (458 in the first 10 um of that edge). At 0.192 um the AXI
# region (about 75 um on M4 and M6) has 780 places.
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers M5 -min_distance 0.192

# East pins spread
# The line bus and response pins are spread evenly over the east edge above
# the staging SRAM, in name order and on M4 and M6 by turns. The pin placer
# packed them at its least spacing into y 48.8 to 87.1 um, opposite the
# south quads' west pins, and all 322 congested g-cells of the top's global
# route lay in the 12 um channel there, where each line bit turns north or
# south.
set sizes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set sizes [[$box getTechLayer] getName] [list [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
    }
  }
}
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[string match line_* [$bterm getName]] || [string match rsp_* [$bterm getName]]} {
    lappend east_pins [$bterm getName]
  }
}
set east_pins [lsort -dictionary $east_pins]
set east_low [expr {$staging_height + 2.0}]
set east_pitch [expr {($height - 1.0 - $east_low) / [llength $east_pins]}]
set index 0
foreach pin $east_pins {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  place_pin -pin_name $pin -layer $layer -pin_size [dict get $sizes $layer] \
    -location [list $width [expr {$east_low + ($index + 0.5) * $east_pitch}]] -force_to_die_boundary
  incr index
}
utl::info FLW 112 [format "%d east pins at a pitch of %.3f um from y %.2f um" [llength $east_pins] $east_pitch $east_low]

source $::env(PROJECT_DIR)/flow/check_macros.tcl

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(WORK_HOME)/2_floorplan.odb
