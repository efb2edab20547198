# Quad floorplan: outline, SRAMs, pins and taps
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
# The placed cells, taps and SRAMs fill at most 50% of the core. The height
# is set by the SRAMs and the synthesised netlist, and the width grew for
# the placed netlist, which keeps the top near 2:1. The height is a multiple
# of 8.64 um: rows (0.27 um) and M4 tracks (0.048 um) then line up with the
# SRAM pins on both long edges, and the common pitch of the M4 and M6 tracks
# (0.192 um) holds for the copies mirrored at the top. The width is on the
# 0.432 um grid of sites and M5 tracks (derived in runs/quad-outline.rst and
# runs/outline-placed.rst). The core stops one row short of the north and
# south edges, because pdngen drops the vias of a rail that lies on the die
# edge, and one grid step short of the west and east edges, so that the
# supply straps end clear of the edge pins.
set width 225.936
set height 129.6
set row 0.27
set step 0.432
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$step $row [expr {$width - $step}] [expr {$height - $row}]" \
  -site $::env(PLACE_SITE)
source $::env(PROJECT_DIR)/flow/tracks.tcl
set block [ord::get_db_block]

# Line SRAMs
# A line SRAM belongs to the core whose index its instance name carries. The
# cores with the outer links (0 and 3) take the north corners, the inner two
# the south corners. The west pair is mirrored, so that every pin edge faces
# the scan logic in the centre.
set sram_width 33.25
set sram_height 46.8
set line_srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> core]} {
    utl::error FLW 101 "no core index in [$inst getName]"
  }
  dict set line_srams $core [$inst getName]
}
if {[lsort [dict keys $line_srams]] ne {0 1 2 3}} {
  utl::error FLW 102 "line SRAMs found for cores [dict keys $line_srams], expected 0 to 3"
}
set north_y [expr {$height - $sram_height}]
set east_x [expr {$width - $sram_width}]
set placements [list \
  [dict get $line_srams 0] 0 $north_y MY \
  [dict get $line_srams 3] $east_x $north_y R0 \
  [dict get $line_srams 1] 0 0 MY \
  [dict get $line_srams 2] $east_x 0 R0]

# Tag SRAM
# Flush with the channel edge, just west of the centre line, so that the
# channel pins in the middle of that edge stay clear. Mirrored, so its pins
# face the centre.
set tag_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend tag_srams [$inst getName]
  }
}
if {[llength $tag_srams] != 1} {
  utl::error FLW 103 "expected one tag SRAM, found [llength $tag_srams]"
}
set tag_x [expr {round(($width / 2 - 14.63 - 4.0) / 0.054) * 0.054}]
lappend placements [lindex $tag_srams 0] $tag_x 0 MY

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
# North: the four links, core order west to east, a quarter of the edge each.
# West and east: the event, line and response chains, each east pin mirrored
# from its west twin. Channel (south): clock, reset, position and scan, in
# the middle. The chains need both M4 and M6 in the band between the line
# SRAMs, whose full height place_pins keeps free of pins on every layer.
set quarter [expr {$width / 4}]
for {set core 0} {$core < 4} {incr core} {
  set low [expr {34 * $core}]
  set high [expr {$low + 33}]
  set link_pins [get_ports [list cpu_off_valid[$core] cpu_off_ready[$core] \
    cpu_req_valid[$core] cpu_req_ready[$core]]]
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend link_pins {*}[get_ports [list cpu_off_data[$bit] cpu_req_data[$bit]]]
  }
  set_io_pin_constraint -pin_names $link_pins \
    -region "top:[expr {$core * $quarter + 1}]-[expr {($core + 1) * $quarter - 1}]"
}

set band_low [expr {$sram_height + 2.0}]
set band_high [expr {$height - $sram_height - 2.0}]
set_io_pin_constraint -pin_names [get_ports west_*] -region "left:$band_low-$band_high"
set twins {}
foreach port [get_ports west_*] {
  set name [get_name $port]
  lappend twins $name "east_[string range $name 5 end]"
}
set_io_pin_constraint -mirrored_pins $twins

set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports {mesh_clk mesh_rst_n quad_id* scan_*}] \
  -region "bottom:[expr {$centre - 4}]-[expr {$centre + 4}]"

# Pins stand at least 0.144 um apart on a layer (three M4 tracks). At one
# track the 345 chain pins of each side took 12.4 um of the 32 um band, and
# 92 of the router's last 274 violations lay there (M2 end-of-line, M4 and
# cut spacing on V3 to V5); at 0.144 um they take about 25 um.
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers M5 -min_distance 0.144

source $::env(PROJECT_DIR)/flow/check_macros.tcl

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(WORK_HOME)/2_floorplan.odb
