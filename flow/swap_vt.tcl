# Setup repair by threshold-voltage swaps alone
# ASAP7 draws the R, L and SL cells of one name alike but for the implant
# layers, so these swaps keep every route and the extracted parasitics stay
# valid. Each pass takes the failing endpoints worst first and moves every
# logic cell on their paths one step faster (R to L, L to SL where SLVT is
# allowed), until every endpoint keeps the margin. A cell whose swap
# breaks hold goes back and is left alone. With paths over 1, each failing
# endpoint gives up to that many paths a pass, and a cell on several of
# them still moves one step a pass.
proc swap_vt_setup {max_passes margin {paths 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set allow_slvt [expr {[info exists ::env(REPAIR_SETUP_SLVT)] && $::env(REPAIR_SETUP_SLVT)}]
  set swapped [dict create]
  set frozen [dict create]

  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    if {$paths > 1} {
      set ends [find_timing_paths -path_delay max -group_path_count [expr {400 * $paths}] \
        -endpoint_path_count $paths -unique_paths_to_endpoint -slack_max $margin]
    } else {
      set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin]
    }
    if {![llength $ends]} {
      break
    }
    set count 0
    set moved [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $frozen [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        if {$paths > 1 && [dict exists $moved [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        set name [$master getName]
        if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0} {
          if {!$allow_slvt || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0} {
            continue
          }
        }
        set target [$db findMaster $faster]
        if {$target eq "NULL"} {
          continue
        }
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] $name
        }
        $inst swapMaster $target
        dict set moved [$inst getName] 1
        incr count
      }
    }
    if {$count == 0} {
      break
    }

    # Hold: cells on failing hold paths return to their first master
    set undone 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $swapped [$inst getName]]} {
          $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
          dict unset swapped [$inst getName]
          dict set frozen [$inst getName] 1
          incr undone
        }
      }
    }
    utl::info FLW 470 [format "Vt pass %d: %d swaps, %d undone for hold, setup %.1f ps, hold %.1f ps" \
      $pass $count $undone [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  return [dict size $swapped]
}

# Data slew by the same swaps
# The driver of a net whose slowest edge is over the limit moves one step
# faster. The scan enable's case analysis is lifted, as sign-off reads
# slew in the shift mode too.
proc swap_vt_slew {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set allow_slvt [expr {[info exists ::env(REPAIR_SETUP_SLVT)] && $::env(REPAIR_SETUP_SLVT)}]
  unset_case_analysis [get_ports scan_en]
  set swapped 0
  # Nets over the limit whose driver has no faster Vt, for the caller
  set ::slew_unmended {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    set worst 0.0
    # The driver's own pin counts too, as the only pin of a net that ends at
    # an output port (the INVx2 of east_evt_core[1] on the quad of b588dc5,
    # 324.5 ps at its output, was never looked at)
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName /]]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$driver eq "NULL" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match ICG* $name]} {
      continue
    }
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0} {
      if {!$allow_slvt || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0} {
        utl::warn FLW 472 [format "%s: %.1f ps on its pins, driver %s has no faster Vt" [$net getName] $worst $name]
        lappend ::slew_unmended [$net getName]
        continue
      }
    }
    $inst swapMaster [$db findMaster $faster]
    incr swapped
    utl::info FLW 473 [format "%s: %.1f ps on its pins, %s to %s" [$net getName] $worst $name $faster]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $swapped
}

# Hold by the same swaps, one step slower
# Each pass takes the endpoints that fail hold and moves every logic cell on
# their data paths one step slower (SL to L, L to R), where setup keeps at
# least keep (ps) through the cell's output. A cell moves one step a pass.
proc swap_vt_hold {max_passes keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set slowed 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    # The candidates are read from the paths first: a timing query inside the
    # loop frees the path ends that it walks (OpenSTA stopped on an assertion)
    set candidates [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]
            || [string match ICG* [$master getName]]} {
          continue
        }
        set name [$master getName]
        if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] == 0
            && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] == 0} {
          continue
        }
        set target [$db findMaster $slower]
        if {$target ne "NULL"} {
          dict set candidates [$inst getName] [list $inst $target [get_full_name $pin]]
        }
      }
    }
    # Setup through each candidate's output must keep the margin
    set moved [dict create]
    dict for {name candidate} $candidates {
      lassign $candidate inst target pin
      set setup [find_timing_paths -path_delay max -through [get_pins [string map {[ \\[ ] \\]} $pin]] -group_path_count 1]
      if {![llength $setup] || [sta::time_sta_ui [[lindex $setup 0] slack]] >= $keep} {
        dict set moved $name [list $inst $target]
      }
    }
    set count [dict size $moved]
    dict for {name change} $moved {
      lassign $change inst target
      $inst swapMaster $target
    }
    incr slowed $count
    utl::info FLW 475 [format "hold Vt pass %d: %d swaps, setup %.1f ps, hold %.1f ps" $pass $count \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$count == 0} {
      break
    }
  }
  return $slowed
}
