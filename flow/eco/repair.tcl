set source $::env(ECO_DB_IN)
set target $::env(ECO_DB_OUT)
set folder $::env(ECO_DIR)

# FAILURES
# The timing sessions before this one judge each mode and corner alone, as
# sign-off does, against the SDC's own margins. Hold also counts as failing
# under the level's ECO margin, which routing can take from an endpoint that
# the repair on global routes left at the flow's margin.
set rows 0
set failures {}
set file [open $folder/figures.txt]
foreach line [split [read $file] \n] {
  lassign $line stage mode corner setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends slew capacitance fanout
  if {$stage ne "before"} continue
  incr rows
  if {$setup_wns < 0} {
    dict lappend failures setup "$mode $corner"
  }
  if {$hold_wns < $::env(ECO_HOLD_MARGIN)} {
    dict lappend failures hold "$mode $corner"
  }
  if {$slew + $capacitance + $fanout > 0} {
    dict lappend failures design "$mode $corner"
  }
}
close $file
if {$rows == 0} {
  error "eco: no timing of [file tail $source] in $folder/figures.txt"
}

# PASS THROUGH
# A layout with nothing to fix leaves as it came, byte for byte, so that the
# signed-off layout stays and the stages behind see no change. The copy takes
# the present time, or make would find it older than its sources.
if {![dict size $failures]} {
  file copy -force $source $target
  file mtime $target [clock seconds]
  puts "eco: nothing to fix in $rows timings of [file tail $source]"
  puts "eco: the output is an unchanged copy of [file tail $source]"
  exit
}
dict for {kind where} $failures {
  puts "eco: $kind fails in [join $where {, }]"
}

set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $source
foreach script $::env(ECO_RC) {
  source $script
}
if {$::env(ECO_DONT_USE) eq ""} {
  error "eco: no list of the cells that the flow never uses"
}
set_dont_use $::env(ECO_DONT_USE)

# PARASITICS
# The extraction of the timing sessions serves every corner. It is not run
# again here, because an extraction drops the router's patches from a
# database written after it. Each corner must read the file under its own
# name, or the fast corner keeps the slow one's wires.
set spef $folder/before.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The repair takes the flow's mode, with scan_en free: functional setup, and
# hold of the functional and shift paths at once.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(ECO_REPAIR_MODE)
read_sdc $::env(ECO_SDC)
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

puts "eco: repair session before, setup [picoseconds [sta::worst_slack_cmd max]] ps,\
  hold [picoseconds [sta::worst_slack_cmd min]] ps"

# LAYOUT BEFORE
# The pins of each signal net, with the master and place of their cells,
# tell later which nets the repair changed.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

set cells {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$master getName] 1
  } else {
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
  }
}
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wired [$net getName] [net_pins $net]
}

# REPAIR
# Each repair runs only where a timing failed. The margins beyond the SDC
# are the level's own, given by make.
remove_fillers
global_route -start_incremental
if {[dict exists $failures design]} {
  repair_design
}
if {[dict exists $failures setup]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[dict exists $failures hold]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {![dict exists $cells $name]} {
    lappend added "$name $master"
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    lappend resized "$name [lindex [dict get $cells $name] 0] $master"
  } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    lappend moved "$name $master"
  }
}
set removed {}
dict for {name before} $cells {
  if {![dict exists $present $name]} {
    lappend removed "$name [lindex $before 0]"
  }
}
set file [open $folder/changes.txt w]
foreach {kind list} [list added $added resized $resized moved $moved removed $removed] {
  foreach change $list {
    puts $file "$kind $change"
  }
}
close $file
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $removed] removed"

# WIRES
# A net whose pins changed or moved loses its wires and is routed again,
# and no other net.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $wired $name] && [dict get $wired $name] eq [net_pins $net]} continue
  lappend changed $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $folder/route_drc.rpt -verbose 1
if {[file size $folder/route_drc.rpt] > 0} {
  error "eco: the router left violations, see $folder/route_drc.rpt"
}

# FILL
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

write_db $target
