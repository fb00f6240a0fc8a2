set folder [lindex $argv 0]
set views {tile top flat}
set modes {func shift}
set corners {SS FF}
set tiles {x0 x1 x2 x3 z0 z1 z2 z3}
set edges {x0-x1 x1-x0 x1-x2 x2-x1 x2-x3 x3-x2 z0-z1 z1-z0 z1-z2 z2-z1 z2-z3 z3-z2}
set faults {}

# REPORTS
set slack [dict create]
set merge [dict create]
set spine [dict create]
set region_slack [dict create]
set unannotated [dict create]
set unannotated_drivers [dict create]
set notes {}
foreach view $views {
  foreach mode $modes {
    foreach corner $corners {
      set path [file join $folder ${view}_${mode}_${corner}.txt]
      if {![file readable $path]} {
        lappend faults "no report $path"
        continue
      }
      set file [open $path]
      while {[gets $file line] >= 0} {
        switch [lindex $line 0] {
          slack {
            lassign $line - - - - - setup - hold
            dict set slack $view $mode $corner [list $setup $hold]
          }
          level {
            lassign $line - - - region - setup - hold
            dict set region_slack $mode $corner $region [list $setup $hold]
          }
          merge {
            lassign $line - - - edge - setup - hold
            dict set merge $mode $corner $edge [list $setup $hold]
          }
          spine {
            lassign $line - - - tile kind - setup - hold
            dict set spine $mode $corner $tile $kind [list $setup $hold]
          }
          unannotated {
            dict set unannotated $view $mode $corner [lindex $line 4]
          }
          unannotated_driver {
            regexp {^\S+ \S+ \S+ \S+ (.*)$} $line -> driver
            dict lappend unannotated_drivers "$view $mode $corner" $driver
          }
          note {
            lappend notes [lrange $line 1 end]
          }
        }
      }
      close $file
      if {![dict exists $slack $view $mode $corner]} {
        lappend faults "no slack in $path"
      }
    }
  }
}

proc value {table args} {
  if {[dict exists $table {*}$args]} {
    return [dict get $table {*}$args]
  }
  return {none none}
}

proc difference {flat alone} {
  if {$flat eq "none" || $alone eq "none"} {
    return "-"
  }
  format %+.1f [expr {$flat - $alone}]
}

# SLACK TABLE
# Each level alone against the same endpoints in the flat view. A negative
# change is slack that only the flat view shows.
puts "flat timing: worst slack in ps, setup / hold"
puts [format "%-6s %-6s %-6s %-16s %-16s %s" mode corner level alone flat change]
foreach mode $modes {
  foreach corner $corners {
    foreach {level region} {tile tiles top top} {
      lassign [value $slack $level $mode $corner] alone_setup alone_hold
      lassign [value $region_slack $mode $corner $region] flat_setup flat_hold
      if {$flat_setup eq "none" && $flat_hold eq "none"} {
        lappend faults "no $region endpoints in the flat view in $mode at $corner"
      }
      puts [format "%-6s %-6s %-6s %-16s %-16s %s / %s" $mode $corner $level "$alone_setup / $alone_hold" \
        "$flat_setup / $flat_hold" [difference $flat_setup $alone_setup] [difference $flat_hold $alone_hold]]
    }
    lassign [value $slack flat $mode $corner] flat_setup flat_hold
    puts [format "%-6s %-6s %-6s %-16s %-16s" $mode $corner both - "$flat_setup / $flat_hold"]
    foreach {label figure} [list setup $flat_setup hold $flat_hold] {
      if {$figure eq "none"} {
        lappend faults "flat $label slack missing in $mode at $corner"
      } elseif {$figure < 0} {
        lappend faults "flat $label slack $figure ps in $mode at $corner"
      }
    }
  }
}

# PARASITICS
# Every driver without parasitics in the flat view must lack them in its
# level alone too. A tile's drivers are compared under their instance path.
proc drivers_of {table view mode corner} {
  if {[dict exists $table "$view $mode $corner"]} {
    return [dict get $table "$view $mode $corner"]
  }
  return {}
}

foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $unannotated flat $mode $corner] || ![dict exists $unannotated tile $mode $corner]
        || ![dict exists $unannotated top $mode $corner]} {
      lappend faults "no annotation count in $mode at $corner"
      continue
    }
    set alone [dict create]
    foreach driver [drivers_of $unannotated_drivers tile $mode $corner] {
      dict set alone tile $driver 1
    }
    foreach driver [drivers_of $unannotated_drivers top $mode $corner] {
      dict set alone top $driver 1
    }
    set extra {}
    foreach driver [drivers_of $unannotated_drivers flat $mode $corner] {
      if {[regexp {^u_tile_[xz][0-3]/(.*)$} $driver -> inner]} {
        set known [dict exists $alone tile $inner]
      } else {
        set known [dict exists $alone top $driver]
      }
      if {!$known} {
        lappend extra $driver
      }
    }
    if {[llength $extra]} {
      lappend faults "[llength $extra] drivers without parasitics in the flat view alone in $mode at $corner:\
        [join [lrange $extra 0 4] {, }]"
    }
  }
}

# MERGE AND SPINE PATHS
# In shift mode the scan flops take SI, so neither path is timed there.
foreach corner $corners {
  set rows {}
  foreach edge $edges {
    lassign [value $merge func $corner $edge] setup hold
    if {$setup eq "none" || $hold eq "none"} {
      lappend faults "no merge path $edge in func at $corner"
      continue
    }
    lappend rows [list $edge $setup $hold]
  }
  if {[llength $rows]} {
    set worst_setup [lindex [lsort -real -index 1 $rows] 0]
    set worst_hold [lindex [lsort -real -index 2 $rows] 0]
    puts "merge paths, func at $corner: [llength $rows] of [llength $edges] edge directions,\
      worst setup [lindex $worst_setup 1] ps ([lindex $worst_setup 0]),\
      worst hold [lindex $worst_hold 2] ps ([lindex $worst_hold 0])"
  }

  foreach kind {command flags} {
    set rows {}
    foreach tile $tiles {
      lassign [value $spine func $corner $tile $kind] setup hold
      if {$setup eq "none" || $hold eq "none"} {
        lappend faults "no $kind path to $tile in func at $corner"
        continue
      }
      lappend rows [list $tile $setup $hold]
    }
    if {[llength $rows]} {
      set worst_setup [lindex [lsort -real -index 1 $rows] 0]
      set worst_hold [lindex [lsort -real -index 2 $rows] 0]
      puts "$kind paths, func at $corner: worst setup [lindex $worst_setup 1] ps ([lindex $worst_setup 0]),\
        worst hold [lindex $worst_hold 2] ps ([lindex $worst_hold 0])"
    }
  }
}

# VERDICT
# A trial on placed or unplaced netlists is never a sign-off result.
foreach note [lsort -unique [lmap note $notes { lrange $note 3 end }]] {
  lappend faults "trial only: $note"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "flat_timing: $fault"
  }
  puts "flat_timing: FAIL, [llength $faults] faults"
  exit 1
}
puts "flat_timing: PASS"
