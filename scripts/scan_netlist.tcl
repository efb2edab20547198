# Netlist of one level with only the cells that scan shift can depend on
source scripts/levels.tcl
set level $::env(LEVEL)
read_db [level_database $level]
set block [ord::get_db_block]

# Pins whose cones are kept: flop SI, CLK and SE, clock-gate CLK and SE, a
# partition's scan and clock pins, and the scan_out ports. A clock gate's
# ENA and a flop's D lose their drivers and float at X in simulation, so a
# chain passes only if it shifts whatever the functional logic does.
proc sink_pins {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    set pins {SI CLK SE}
  } elseif {[string match ICG* $name]} {
    set pins {CLK SE}
  } elseif {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^(scan_in|scan_en|mesh_clk|ring_clk)} [[$iterm getMTerm] getName]]} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  } else {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  }
  set nets {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set keep [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $name] || [[$inst getMaster] isBlock] && [string match vrd_* $name]} {
    dict set keep [$inst getName] 1
    lappend queue {*}[sink_pins $inst]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}

# Backward through the drivers
set seen [dict create]
for {set next 0} {$next < [llength $queue]} {incr next} {
  set net [lindex $queue $next]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $keep [$inst getName]]} {
      continue
    }
    dict set keep [$inst getName] 1
    lappend queue {*}[sink_pins $inst]
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
file mkdir $root/checks/scan
write_verilog $root/checks/scan/vrd_$level.v
puts "$level [dict get $stages $level]: [dict size $keep] cells kept, $removed removed"
