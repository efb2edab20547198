# Clock tree, repair at both corners and legalization
source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/procs.tcl
read_db $::env(WORK_HOME)/3_dpl.odb

source $::env(PROJECT_DIR)/flow/constraints.tcl
set block [ord::get_db_block]

# Repair adds and swaps no SLVT cells, so that their share of the cells, set
# by synthesis, stays under the specification's 25%.
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

source $::env(PROJECT_DIR)/flow/clock_gates.tcl
legalize
hold_tree_roots FIRM

# SRAM clock pins off the tree
# The tree builder gives macro clock pins a tree of their own and clocks
# them well ahead of the registers, so the SRAMs are taken off before the
# tree is built and joined to the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  foreach lib_pin [get_lib_pins */[$master getName]/*] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $sram_clocks $iterm] < 0} {
      lappend sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}
utl::info FLW 410 "[expr {[llength $sram_clocks] / 2}] SRAM clock pins off the tree"

# A partition's clock pin is a sink whose latency the tree builder takes
# from the view's clock-tree path. That figure must be the partition's own
# measured insertion delay, from the clock report of its final stage.
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {![$cell isBlock] || [string match fakeram* [$cell getName]]} {
      continue
    }
    set name [$cell getName]
    set view ""
    foreach file $::env(SLOW_LIB_FILES) {
      if {[file tail $file] eq "${name}_slow.lib"} {
        set view $file
      }
    }
    if {$view eq ""} {
      continue
    }
    set in [open $view r]
    set text [read $in]
    close $in
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> view_latency]} {
      utl::error FLW 411 "$view has no clock-tree path"
    }
    set report [file join [file dirname $view] reports 6_final_clock.rpt]
    if {![file exists $report]} {
      utl::warn FLW 412 "$name: no clock report beside its view (placed view), its clock pin is taken at [format %.1f $view_latency] ps"
      continue
    }
    lassign [partition_latency $report mesh_clk slow] low high
    if {abs($high - $view_latency) > 5.0} {
      utl::error FLW 413 "$name: the view's clock-tree path of $view_latency ps is not the measured $high ps of $report"
    }
    utl::info FLW 414 "$name: insertion delay $low to $high ps at the slow corner, from $report"
  }
}

# Tree
# The platform estimates clock wires at 51 ohm/um, while M5 has 19. The
# trees are built on that estimate, one for each group of
# flow/clock_gates.tcl, of SLVT BUFx16f. On the engine's placement of
# 5921fad the gated registers' mean arrival at the slow corner was 359 ps
# with BUFx12 and RVT gates, 298 ps with LVT BUFx16f and gates (310 ps with
# BUFx24), and 258 ps with SLVT BUFx16f and gates. The clock cells are
# about 2% of the cells, inside the SLVT share.
set_wire_rc -clock -layer M5
set buffer BUFx16f_ASAP7_75t_SL

# Leaf clusters
# Without a size or diameter the tree builder clusters sinks by the buffer's
# load limit. In the quad routed on 35f5cef one BUFx16f so drove 19 leaf
# gates over about 200 um, with 64 ps of wire and 194 ps of slew at the far
# gate. A level may bound its clusters (CTS_CLUSTER_SIZE, in sinks, and
# CTS_CLUSTER_DIAMETER, in um).
set clusters {}
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  lappend clusters -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  lappend clusters -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -sink_clustering_enable {*}$clusters \
  {*}[expr {[dict size $trunk_hangers] ? "" : "-repair_clock_nets"}] \
  {*}[expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : ""}]
hold_tree_roots PLACED
utl::info FLW 441 "[hang_on_trunk] group roots moved onto the trunk"

# Clock pins' nets without the tree's rule
# The tree builder gives its root nets double spacing, which a pin's net
# cannot keep at the die edge, one track from its neighbours: after the
# top's route of 77ad814 the router's last two violations were ring_clk
# against ring_in_data[0] and ring_in_data[35] on M6. These nets are a pin
# and the buffers beside it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    utl::info FLW 442 "[$net getName]: [[$net getNonDefaultRule] getName] taken off the clock pin's net"
    $net setNonDefaultRule NULL
  }
}

# SRAM clock pins back on the register tree
# Each pin goes to the tree that grew from its own net, two buffers above
# the nearest net at its bottom that clocks flops. The SRAM inputs need
# about 50 ps of hold, and two BUFx12 stages clock the SRAM that much ahead
# of the flops that feed it, which also helps its read path. Nets that feed
# only clock gates or the tree builder's dummy loads are no bottom, because
# the tree builder clocks a gate early by the depth of its own subtree.
proc tree_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[tree_leaves [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

# The net a number of buffers above the bottom net nearest to a box, in
# the tree that grew from a root net, or "" if that tree clocks no flops
proc tree_tap {root box levels} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    return ""
  }
  set target [lindex $best 1]
  for {set level 0} {$level < $levels && $target ne $root} {incr level} {
    set output [$target getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      break
    }
    set target [[[$output getInst] findITerm A] getNet]
  }
  return $target
}

# An SRAM behind a gate of its own has no tree there and goes back onto the
# gate's output. The gate is a sink at the bottom of the tree above it, so
# the SRAM is clocked about two buffers ahead of the flops behind the other
# gates there, which its inputs' hold needs.
foreach {iterm net} $sram_clocks {
  set tap [tree_tap $net [$iterm getBBox] 2]
  if {$tap eq ""} {
    set tap $net
  }
  $iterm connect $tap
  utl::info FLW 415 "[[$iterm getInst] getName] clock on [$tap getName]"
}

# A buffer beside each SRAM clock pin that lies far from its tap's driver.
# The pin takes 25 fF at the end of the wire, and at commit 5d98c26 the
# engine's table SRAM, 150 um from the root of its register tree, was
# clocked 174 ps behind that root after global route, so hold repair at
# its inputs gave up at -24 ps. Beyond 40 um the wire costs more than a
# BUFx12.
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set near_pin 0
foreach {iterm net} $sram_clocks {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin_box [$iterm getBBox]
  set driver_box [[$driver getInst] getBBox]
  set distance [expr {(abs([$pin_box xMin] - [$driver_box xMin]) + abs([$pin_box yMin] - [$driver_box yMin])) / double($microns)}]
  if {$distance <= 40} {
    continue
  }
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {[$pin_box xMin] / double($microns)}] [expr {[$pin_box yMin] / double($microns)}]] \
    -buffer_name sram_clock_$near_pin -net_name sram_clock_net_$near_pin
  [$iterm getNet] setSigType CLOCK
  utl::info FLW 421 [format "%s: a %s beside its clock pin, %.1f um from %s" \
    $name $buffer $distance [[$driver getInst] getName]]
  incr near_pin
}

# Timing with the tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/constraints.tcl
set_wire_rc -clock -layer M5
legalize
estimate_parasitics -placement
write_clock_report $::env(WORK_HOME)/reports/4_cts_tree.rpt

# Groups matched to the gated registers
set added [match_groups]
utl::info FLW 416 "$added buffers ahead of the groups' roots"
legalize
estimate_parasitics -placement
write_clock_report $::env(WORK_HOME)/reports/4_cts_matched.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM clocks: gate size and skew
# An SRAM behind a gate of its own hangs straight on that gate. Its clock
# pin takes 25 fF, through which an ICGx2 gave 141 ps of transition and
# 93 ps of delay at the slow corner (over the 60 ps clock slew allowed at
# the typical corner), so such a gate becomes an ICGx8DC, about 40 ps. The
# SRAM stands ahead of the flops that feed it, for its inputs' 50 ps of
# hold. Where its inputs then come within 30 ps of setup while the paths
# that it launches keep 40 ps more, a clock buffer goes in front of its
# gate (or of its own clock pin, if it shares a net), one at a time while
# the worse of the two sides gains; a buffer that gains nothing comes out
# again. The hold that this costs at its inputs goes to hold repair, which
# has the delay cells.
proc sram_sides {name} {
  set inputs 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $inputs} {
      set inputs $slack
    }
  }
  set launch 1e9
  foreach path [find_timing_paths -path_delay max -from [get_pins $name/clk] -scenes slow] {
    set launch [expr {min($launch, [get_property $path slack])}]
  }
  return [list $inputs $launch]
}

set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set skewed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [$inst findITerm clk]
  set driver [[$clock getNet] getFirstOutput]
  set target $clock
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
      && [llength [[$clock getNet] getITerms]] == 2} {
    set gate [$driver getInst]
    utl::info FLW 419 "[$gate getName]: [[$gate getMaster] getName] to ICGx8DC, for $name alone"
    $gate swapMaster $strong_gate
    set target [$gate findITerm CLK]
    estimate_parasitics -placement
  }
  lassign [sram_sides $name] inputs launch
  set before [format "inputs %.1f, launch %.1f" $inputs $launch]
  set added 0
  while {$added < 6 && $inputs < 30 && $launch - $inputs > 40} {
    set box [[$target getInst] getBBox]
    set location [list [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]]
    set pin [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location $location \
      -buffer_name sram_skew_$skewed -net_name sram_skew_net_$skewed
    # insert_buffer may number the names that it is given: the new net is
    # the one on the target pin, and its driver the new buffer
    set new_net [$target getNet]
    $new_net setSigType CLOCK
    set buffer_inst [[$new_net getFirstOutput] getInst]
    estimate_parasitics -placement
    lassign [sram_sides $name] new_inputs new_launch
    utl::info FLW 417 [format "%s: a %s ahead of %s, inputs %.1f to %.1f ps, launch %.1f to %.1f ps" \
      $name $buffer [[$target getInst] getName] $inputs $new_inputs $launch $new_launch]
    incr skewed
    if {min($new_inputs, $new_launch) <= min($inputs, $launch)} {
      set in_net [[$buffer_inst findITerm A] getNet]
      $target disconnect
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $new_net
      $target connect $in_net
      estimate_parasitics -placement
      utl::info FLW 420 "$name: that buffer gained nothing and came out"
      break
    }
    incr added
    lassign [list $new_inputs $new_launch] inputs launch
  }
  utl::info FLW 418 [format "%s: %d buffers ahead of its clock (%s; now inputs %.1f, launch %.1f ps)" \
    $name $added $before $inputs $launch]
}

# Setup, then hold at both corners
# Setup repair takes the worst tenth of the failing endpoints, for at most
# 300 iterations: at commit 02ff377 the quad's repair went from -30.7 to
# -27.9 ps between its 260th and 852nd iteration, in 27 minutes, with the
# row gates' enables (clock gating checks) at the worst. In the quad
# 1,956 endpoints at the SRAM write inputs were up to 31 ps short, because
# the SRAMs are clocked ahead of the flops that feed them, and a pass over
# all of them ran for over 45 minutes without mending them. The hold margin
# covers the few ps by which a partition's hold reads worse in flat timing
# than alone. Hold repair may add buffers up to 40% of the instances, twice
# the default, which stopped the engine (RSZ-0060) after 7,508 buffers.
# The split leaf gates' copies hang on the scan-enable tree that detailed
# placement built, so its nets are repaired again with the case analysis
# lifted (sign-off read 548 ps of slew on the SE pins of an engine gate and
# its copies after the tree stage of 7fa33cb).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup -repair_tns 10 -max_iterations 300 -verbose
free_hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
mend_hold 10
legalize
check_constraints

estimate_parasitics -placement
report_stage 4_cts

write_db $::env(WORK_HOME)/4_cts.odb
