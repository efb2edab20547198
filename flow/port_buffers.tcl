# Port buffers
# Each input port that meets anything but buffers and inverters gets one
# buffer in front of all its loads, and each output port that another cell
# drives gets one behind that cell, placed at the port. Clock ports are left
# alone, since their loads are the tree's, and so are the chain ports, which
# scan stitching buffers. The buffers are kept from removal by repair, which
# took the synthesised buffers off six engine inputs. Their port nets are
# kept too: hold repair otherwise tries to buffer an input port whose only
# load is untouchable, and stops with RSZ-3009.
proc is_port_buffer_load {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc insert_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set added 0
  set kept {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports
        || [string match scan_in* $name] || [string match scan_out* $name]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set needed 0
    foreach iterm $iterms {
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        if {![is_port_buffer_load [$iterm getInst]]} {
          set needed 1
        }
      }
    }
    if {!$needed} {
      continue
    }

    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $port_cell port_buffer_$base]
    set port_net [odb::dbNet_create $block port_net_$base]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_cell getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_cell getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend kept $base
    incr added
  }

  # Supplies first, since global_connect skips cells marked do not touch
  global_connect
  foreach base $kept {
    set_dont_touch [get_cells port_buffer_$base]
    set_dont_touch [get_nets port_net_$base]
  }
  utl::info FLW 441 "$added port buffers"
}
