read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rails {VDD VSS}
set faults {}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# BUMP LIST
# Each bump is listed as its source points on the M9 straps under the pad.
set points [dict create VDD {} VSS {}]
set file [open $::env(CHECK_BUMPS)]
set rail ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> rail]} {
    if {$rail ni $rails} {
      error "bumps: unknown rail $rail in $::env(CHECK_BUMPS)"
    }
  } elseif {[regexp {^\s*\]} $line]} {
    set rail ""
  } elseif {$rail ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    if {$layer ne "M9"} {
      error "bumps: source point on $layer, not M9, in $::env(CHECK_BUMPS)"
    }
    dict lappend points $rail [list $x $y]
  } elseif {$rail ne "" && [string trim $line] ne ""} {
    error "bumps: no source point in the line '$line' of $::env(CHECK_BUMPS)"
  }
}
close $file
foreach rail $rails {
  if {![llength [dict get $points $rail]]} {
    lappend faults "no $rail source points in $::env(CHECK_BUMPS)"
  }
}

# BUMP ARRAY
# The sites come from the flow's settings: site (i, j) lies at the origin
# plus i and j pitches, and carries VDD where i + j is even.
set settings {}
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(BUMP_\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {BUMP_ORIGIN BUMP_PITCH BUMP_PAD} {
  if {![dict exists $settings $name]} {
    error "bumps: $name is not set in $::env(CHECK_CONFIG)"
  }
}
lassign [dict get $settings BUMP_ORIGIN] origin_x origin_y
set pitch [dict get $settings BUMP_PITCH]
set half [expr {[dict get $settings BUMP_PAD] / 2.0}]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6 && $y >= $y0 - 1e-6 && $y <= $y1 + 1e-6}
}

# SUPPLY PINS
set m9 [[ord::get_db_tech] findLayer M9]
set pins [dict create VDD {} VSS {}]
foreach rail $rails {
  set terminal [$block findBTerm $rail]
  if {$terminal eq "NULL"} {
    error "bumps: no $rail terminal in $::env(CHECK_DB)"
  }
  foreach pin [$terminal getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        dict lappend pins $rail [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}

# BUMPS
# Each listed point is taken to the site nearest to it, and must lie under
# that site's pad, on a pin of its own rail.
set bumps [dict create]
foreach rail $rails {
  foreach point [dict get $points $rail] {
    lassign $point x y
    set i [expr {int(round(($x - $origin_x) / $pitch))}]
    set j [expr {int(round(($y - $origin_y) / $pitch))}]
    set centre_x [expr {$origin_x + $i * $pitch}]
    set centre_y [expr {$origin_y + $j * $pitch}]
    set pad [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
    set site_rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    if {![inside $x $y $pad]} {
      lappend faults "$rail point $x, $y lies under no pad"
      continue
    }
    if {$site_rail ne $rail} {
      lappend faults "$rail point $x, $y lies under the $site_rail pad of site $i, $j"
      continue
    }
    set on_pin 0
    foreach box [dict get $pins $rail] {
      if {[inside $x $y $box]} {
        set on_pin 1
        break
      }
    }
    if {!$on_pin} {
      lappend faults "$rail point $x, $y lies on no $rail pin of the database"
    }
    set site [list $i $j]
    set count [expr {[dict exists $bumps $site] ? [dict get $bumps $site points] + 1 : 1}]
    dict set bumps $site [dict create rail $rail pad $pad points $count]
  }
}

# Every M9 supply pin of the database must lie under a listed bump.
foreach rail $rails {
  foreach box [dict get $pins $rail] {
    lassign $box x0 y0 x1 y1
    set listed 0
    dict for {site bump} $bumps {
      if {[dict get $bump rail] eq $rail && [inside $x0 $y0 [dict get $bump pad]] && [inside $x1 $y1 [dict get $bump pad]]} {
        set listed 1
        break
      }
    }
    if {!$listed} {
      lappend faults [format "%s pin at %.2f, %.2f is under no listed bump" $rail [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
}
puts "[dict size $bumps] bumps listed, [llength [dict get $pins VDD]] VDD and [llength [dict get $pins VSS]] VSS pins on M9"

# TILES
# A bump is over a tile when its whole pad lies inside the tile's outline.
puts [format "\n%-10s %-4s %-6s %16s %7s" tile rail site "centre x, y (um)" points]
set tiles 0
set per_tile {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "ufd_tile"} continue
  incr tiles
  set box [$inst getBBox]
  set outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set count [dict create VDD 0 VSS 0]
  dict for {site bump} $bumps {
    lassign [dict get $bump pad] x0 y0 x1 y1
    if {![inside $x0 $y0 $outline] || ![inside $x1 $y1 $outline]} continue
    set rail [dict get $bump rail]
    dict incr count $rail
    puts [format "%-10s %-4s %-6s %7.2f, %7.2f %7d" [$inst getName] $rail [join $site ,] [expr {($x0 + $x1) / 2}] \
      [expr {($y0 + $y1) / 2}] [dict get $bump points]]
  }
  foreach rail $rails {
    if {[dict get $count $rail] == 0} {
      lappend faults "[$inst getName] has no $rail bump over it"
    }
  }
  dict set per_tile [$inst getName] $count
}
if {$tiles != 8} {
  lappend faults "$tiles tiles in the database, not 8"
}

# RESULT
puts ""
foreach fault $faults {
  puts "fault: $fault"
}
set fewest 0
if {$tiles} {
  set fewest [tcl::mathfunc::min {*}[lmap {name count} $per_tile { tcl::mathfunc::min {*}[dict values $count] }]]
}
puts "bumps: $tiles tiles, at least $fewest of each rail over every tile, [dict size $bumps] bumps listed"
if {[llength $faults]} {
  exit 1
}
