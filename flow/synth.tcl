# Yosys synthesis, run by ORFS as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flat inside the level
# opt_merge folds equal flops into one. Register copies that split a wide
# fanout carry keep on their output wire in the RTL, so their flops get it
# too once the processes are converted.
synth -flatten -run :coarse {*}$::env(SYNTH_ARGS)
yosys proc
setattr -set keep 1 a:keep w:* %i {%ci1:+$dff[Q]} a:keep w:* %i %d
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates for the remaining enables
# clockgate leaves a flop whose synchronous reset overrides its enable ungated,
# so the reset is first moved into the data path and the enable rebuilt as
# (enable or reset). The gate then opens for the reset as well.
dffunmap -srst-only
opt_dff -nosdff
opt_merge
opt_clean
clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# Flops keep their register names for equivalence checks
splitnets
yosys rename -wire t:*DFF*

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# Black-box partitions keep their default parameters on their instances,
# which OpenROAD's Verilog reader rejects; their views have none.
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v r]
  set text [read $netlist]
  close $netlist
  foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "\n  $module #\\(.*?\n  \\)" $text "\n  $module" text
  }
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
  puts -nonewline $netlist $text
  close $netlist
}
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
