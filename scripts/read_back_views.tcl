set folder $::env(HANDOFF_DIR)
set levels $::env(HANDOFF_LEVELS)
set corner $::env(HANDOFF_CORNER)
set faults 0

proc fault {text} {
  puts "read back: $text"
  incr ::faults
}

# LEF
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
set signal_pins [dict create]
foreach level $levels {
  read_lef $folder/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fault "$level.lef defines no macro $level"
    continue
  }
  set pins [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    $mterm getName
  }]
  dict set signal_pins $level [lsort $pins]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "LEF %-8s %.3f x %.3f um, %d signal pins" $level \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $pins]]
  if {![llength $pins]} {
    fault "$level.lef has no signal pins"
  }
}

# LIBERTY
# One corner a session, because a second library with the same cell keeps
# the first one's pins. The model must carry exactly the LEF's signal pins.
foreach level $levels {
  foreach corner [list $corner] {
    set lib_file $folder/${level}_$corner.lib
    if {![file readable $lib_file]} {
      fault "no Liberty view $lib_file"
      continue
    }
    read_liberty $lib_file
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      fault "${level}_$corner.lib has no cell $level"
      continue
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
    set file [open $lib_file]
    set arcs [regexp -all {timing\s*\(\s*\)} [read $file]]
    close $file
    puts [format "Liberty %-8s %s: %d pins, %d timing groups" $level $corner [llength $pins] $arcs]
    if {[dict exists $signal_pins $level] && $pins ne [dict get $signal_pins $level]} {
      fault "${level}_$corner.lib pins differ from the LEF's signal pins"
    }
    if {!$arcs} {
      fault "${level}_$corner.lib has no timing arcs"
    }
  }
}

if {$faults} {
  puts "read back: FAIL, $faults faults"
  exit 1
}
puts "read back: LEF and $corner Liberty PASS"
