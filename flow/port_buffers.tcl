# Port buffers
# Each input port that meets anything but buffers and inverters gets one
# buffer in front of all its loads, and each output port that another cell
# drives gets one behind that cell, placed at the port. Clock ports are left
# alone, since their loads are the tree's, and so are the chain ports, which
# scan stitching buffers. The buffers are kept from removal by repair, which
# took the synthesised buffers off six engine inputs. The nets between
# buffer and port are kept too: hold repair otherwise tries to buffer an
# input port whose only load is untouchable, and stops with RSZ-3009.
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

    # The port keeps its net, which carries its name into the netlist, and
    # the cells move to a new one behind the buffer
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set inner [odb::dbNet_create $block port_net_$base]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $port_cell port_buffer_$base]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_cell getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_cell getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend kept $buffer $net
    incr added
  }

  # Supplies first, since global_connect skips cells marked do not touch
  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
  utl::info FLW 441 "$added port buffers"
}
