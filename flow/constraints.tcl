# Functional-mode constraints and placement parasitics for an OpenROAD stage
# Placement repairs the functional mode, with scan_en held at 0. scan_en and
# the chains switch only in shift, at 10 ns, and the merged mode would time
# them at 1.111 ns.
set ::env(SIGNOFF_MODE) func

# A pattern that matches nothing only warns in OpenSTA, so the SDC's messages
# are kept and any such warning stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $sdc_messages]
if {[llength $unmatched]} {
  utl::error FLW 301 "[llength $unmatched] names in $::env(SDC_FILE) match nothing, first [lindex $unmatched 0]"
}

# The platform leaves M8 and M9 without resistance, which stops power
# analysis (PSM-0021). Values from the kit's extraction rules.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Scan input of a flop that is not stitched yet
proc unconnected_scan_input {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return [expr {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"}]
}

# Timing checks of a stage
# Every endpoint must be constrained and every register clocked, as for
# sign-off. A scan input that nothing drives yet (before stitching) is left
# out. Inputs without an input delay are not listed, because the reset pins
# are bounded by set_max_delay instead.
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  }
  set problems {}
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[regexp {^(.*)/SI$} $item -> name] && [unconnected_scan_input $name]} {
      continue
    }

    # check_setup also lists a register behind a port buffer whose only
    # bound is a set_max_delay from the port (the reset pins at the top).
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
    lappend problems "$heading: $item"
  }
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems]} {
    utl::error FLW 302 "[llength $problems] timing check problems (check_setup)"
  }
  utl::info FLW 303 "check_setup clean"
}
