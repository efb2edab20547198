# Utilization of the placed partitions against their floorplan targets
source scripts/levels.tcl

# The floorplan check's definition, which sized both outlines: cells, taps
# and SRAMs over the core, as placed (3_dpl), whatever CHECK_STAGE says,
# since the targets are the floorplan's. Filler and decap cells are left
# out. The share of the free core (core less SRAMs and their 2 um halos)
# taken by the cells, and the utilization of the routed database where
# there is one (clock tree, hold cells and repair included), are printed
# for information.
set targets {quad 50.0 engine 52.0}
set halo 2.0
set lines {}
set missed 0
proc utilization_of {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return [expr {100.0 * $area / [box_area $block [$block getCoreArea]]}]
}

set ::env(CHECK_STAGE) 3_dpl
foreach {level target} $targets {
  set block [read_level $level]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [box_area $block $core]

  set cells 0.0
  set macros 0.0
  set keep_out 0.0
  set margin [expr {round($halo * $units)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        set keep_out [expr {$keep_out + double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
      }
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }

  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  set free_share [expr {100.0 * $cells / ($core_area - $keep_out)}]
  set verdict [expr {$utilization <= $target ? "pass" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr missed
  }
  lappend lines [format "%s %s: %.1f%% (cells %.1f um2, SRAMs %.1f um2, core %.1f um2) against at most %.1f%%, cells over the free core %.1f%%" \
    $verdict $level $utilization $cells $macros $core_area $target $free_share]
  set figures($level) [format "%s %.1f%%" $level $utilization]
  if {[file exists $root/vrd_$level/6_final.odb]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $root/vrd_$level/6_final.odb
    lappend lines [format "info %s: %.1f%% in the routed database (6_final), for information" \
      $level [utilization_of [[$db getChip] getBlock]]]
  }
}

lappend lines "utilization ([stage_text]): $figures(quad) (at most 50%), $figures(engine) (at most 52%): [expr {$missed ? "MISS" : "pass"}]"
finish_check utilization $lines $missed
