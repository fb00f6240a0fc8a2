set step $::env(VT_STEP)
set folder $::env(VT_DIR)
set swaps_file $folder/swaps.txt

# A swap keeps the cell's name but for its threshold suffix, and the two
# masters must agree in size, site, pins and obstructions, so that no wire
# needs to change.
proc threshold {name} {
  if {[regexp {_(SL|L|R)$} $name -> suffix]} {
    return $suffix
  }
  return ""
}

# Implant shapes are compared by place alone, because each threshold has
# implant layers of its own.
proc shapes {boxes} {
  set list {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    set name [expr {[$layer getType] eq "IMPLANT" ? "IMPLANT" : [$layer getName]}]
    lappend list [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $list
}

proc geometry {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set pin [list [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      lappend pin [shapes [$mpin getGeometry]]
    }
    lappend pins $pin
  }
  list [$master getWidth] [$master getHeight] [[$master getSite] getName] [$master getType] \
    [lsort $pins] [shapes [$master getObstructions]]
}

proc check_pair {from to} {
  set db [ord::get_db]
  set source [$db findMaster $from]
  set target [$db findMaster $to]
  if {$source eq "NULL" || $target eq "NULL"} {
    error "vt swap: no master $from or $to in the database"
  }
  if {[regsub {_(SL|L|R)$} $from {}] ne [regsub {_(SL|L|R)$} $to {}] || [threshold $to] eq ""} {
    error "vt swap: $from to $to is not a change of threshold alone"
  }
  if {[geometry $source] ne [geometry $target]} {
    error "vt swap: $from and $to differ in size, pins or obstructions"
  }
}

if {$step ne "apply"} {
  error "vt swap: unknown step $step"
}

# APPLY
# The masters chosen in OpenROAD go into a fresh copy of the router's own
# database, because the router reads no database that OpenROAD wrote. Every
# pair is checked before any cell changes.
read_db $::env(VT_DB_IN)
set block [ord::get_db_block]
set file [open $swaps_file]
set swaps {}
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 3} {
    error "vt swap: unreadable line in $swaps_file: $line"
  }
  lappend swaps $line
}
close $file

set pairs {}
foreach line $swaps {
  lassign $line name from to
  if {![dict exists $pairs "$from $to"]} {
    check_pair $from $to
    dict set pairs "$from $to" 1
  }
}
puts "vt swap: [dict size $pairs] pairs of masters agree in size, pins and obstructions"

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set db [ord::get_db]
foreach line $swaps {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "vt swap: $name is not a $from"
  }
  if {![$inst swapMaster [$db findMaster $to]]} {
    error "vt swap: $name could not take $to"
  }
}

# CHECKS
# Nothing may move, and every cell keeps its place and connections.
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $places $name] \
    || [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    error "vt swap: $name moved or is new"
  }
}
if {$count != [dict size $places]} {
  error "vt swap: [dict size $places] cells before, $count after"
}
check_placement -verbose
puts "vt swap: [llength $swaps] cells swapped, no cell moved"
write_db $::env(VT_DB_OUT)
