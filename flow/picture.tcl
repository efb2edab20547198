# Placed or routed level as a small picture in runs/: outline, macros, cells,
# clock buffers and gates, and pins. PICTURE_STAGE names the database (3_dpl by default) and PICTURE
# the file; PICTURE_DRC, a detailed router's violation report, adds its
# violations as black marks.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_dpl"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : $::env(DESIGN_NAME)}]
read_db $::env(WORK_HOME)/$stage.odb
set block [ord::get_db_block]
set boxes $::env(WORK_HOME)/$stage.boxes
set out [open $boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]
      || ([$master isBlock] && ![string match fakeram* [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set output [$inst getFirstOutput]
  if {[string match ICG* [[$inst getMaster] getName]]
      || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    set kind clock
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# Partitions placed at the top are drawn with their own contents, from the
# boxes that their own picture run wrote (PICTURE_PARTITIONS lists each
# master's boxes file)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $out "block [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
set report [expr {[info exists ::env(PICTURE_DRC)] ? $::env(PICTURE_DRC) : ""}]
set partitions [expr {[info exists ::env(PICTURE_PARTITIONS)] ? $::env(PICTURE_PARTITIONS) : ""}]
exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/flow/image.py $boxes \
  $::env(PROJECT_DIR)/runs/$picture.png $report {*}$partitions
