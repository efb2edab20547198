# Clock nets split by place: the grouping that the ECO stage's leaf split
# uses, and the tree stage's split of far register sinks.

# Groups of points, each within radius of its centre where k-means over up
# to four groups finds that; the groups in the order of their first point
proc point_groups {points radius} {
  set count [llength $points]
  for {set k 1} {$k <= 4 && $k <= $count} {incr k} {
    # Seeds spread along the points' order by x
    set order [lsort -real -index 0 $points]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
      lappend centres [lindex $order [expr {int(($i + 0.5) * $count / $k)}]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      set members [lrepeat $k {}]
      foreach point $points {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < $k} {incr i} {
          lassign [lindex $centres $i] cx cy
          lassign $point px py
          set distance [expr {abs($px - $cx) + abs($py - $cy)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list $point]]
      }
      set moved {}
      foreach group $members centre $centres {
        if {![llength $group]} {
          lappend moved $centre
          continue
        }
        set sx 0.0
        set sy 0.0
        foreach point $group {
          lassign $point px py
          set sx [expr {$sx + $px}]
          set sy [expr {$sy + $py}]
        }
        lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
    set widest 0.0
    foreach group $members centre $centres {
      lassign $centre cx cy
      foreach point $group {
        lassign $point px py
        set widest [expr {max($widest, abs($px - $cx) + abs($py - $cy))}]
      }
    }
    if {$widest <= $radius || $k == 4 || $k == $count} {
      set result {}
      foreach group $members centre $centres {
        if {[llength $group]} {
          lappend result [list $centre $group]
        }
      }
      return $result
    }
  }
}

# Register clock pins far from the tree buffer that drives them
# The tree builder can hang registers on a buffer of the tree's upper levels
# or a leaf buffer tens of um away, and nothing before the route sees their
# slew: on the routed quads of 6ee057d, g_core[3].u_core.u_queue
# .read_pointer[0] sat 79 um from clkbuf_4_12_0 and read 60.8 ps at the
# typical corner, and g_link[3].u_link.residency_count[0] 58 um from
# clkbuf_2_3_0 read 61.6 ps, against 60 ps, while pins within 30 um of
# their buffer stayed under 55 ps. Register clock pins further than far um
# from the buffer that drives them go, a group within radius um at a time,
# to a copy of that buffer at the group's centre, driven from the buffer's
# own input net, so the group keeps its depth in the tree. Nets driven by a
# clock gate, and clock pins of gates, buffers and SRAMs, are left as they
# are. Returns the number of copies.
proc split_far_sinks {far radius} {
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $microns}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $microns}]
      if {abs($px - $dx) + abs($py - $dy) > $far} {
        lappend points [list $px $py $iterm]
      }
    }
    if {[llength $points]} {
      lappend work $net [$driver getInst] $points
    }
  }
  set copies 0
  foreach {net driver points} $work {
    set name [$net getName]
    set master [$driver getMaster]
    set input [[$driver findITerm A] getNet]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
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
      $copy setLocation [expr {round($cx * $microns) - $half_width}] [expr {round($cy * $microns) - $half_height}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    utl::info FLW 425 [format "clock net %s: %d register clock pins over %s um from %s go to copies of it" \
      $name [llength $points] $far [$driver getName]]
  }
  return $copies
}
