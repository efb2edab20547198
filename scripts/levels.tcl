# Databases of the levels and the result files of the checks

# CHECK_STAGE names the database of every level (3_dpl, 6_final), or is
# latest, which takes each level's 6_final if it has one and else its
# 3_dpl. CHECK_ROOT is the folder that holds the levels (build unless set,
# build/final for the final revision), and the checks write under it.
set stages [dict create]
set root [expr {[info exists ::env(CHECK_ROOT)] ? $::env(CHECK_ROOT) : "build"}]

proc level_database {level} {
  set root $::root
  set wanted [expr {$::env(CHECK_STAGE) eq "latest" ? {6_final 3_dpl} : [list $::env(CHECK_STAGE)]}]
  foreach stage $wanted {
    if {[file exists $root/vrd_$level/$stage.odb]} {
      dict set ::stages $level $stage
      return $root/vrd_$level/$stage.odb
    }
  }
  error "no database [join $wanted { or }] of vrd_$level under $root"
}

proc read_level {level} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [level_database $level]
  return [[$db getChip] getBlock]
}

# Stages read, for the result line
proc stage_text {} {
  set text {}
  dict for {level stage} $::stages {
    lappend text "$level $stage"
  }
  return [join $text ", "]
}

proc box_area {block box} {
  set units [$block getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $units / $units}]
}

# Writes CHECK_ROOT/checks/NAME.txt, prints its last line and exits 1 on a miss
proc finish_check {name lines missed} {
  file mkdir $::root/checks
  set file [open $::root/checks/$name.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [lindex $lines end]
  exit [expr {$missed ? 1 : 0}]
}
