set view $::env(CHECK_VIEW)
set folder $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT_PS)
set faults 0

# Any error ends the check as a failure, so that a missing file or an
# unreadable view is never taken for a pass.
if {[catch {

proc fault {text} {
  puts "tile view: $text"
  incr ::faults
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# FLAT TIMING
# Rows of the flat session: port NAME SETUP HOLD, and period CLOCK PERIOD SLACK.
set flat_ports [dict create]
set flat_periods [dict create]
foreach line [read_lines $folder/flat_$corner.tsv] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port {
      if {[llength $fields] != 4} {
        error "unreadable row in flat_$corner.tsv: $line"
      }
      dict set flat_ports [lindex $fields 1] [lrange $fields 2 3]
    }
    period {
      if {[llength $fields] != 4} {
        error "unreadable row in flat_$corner.tsv: $line"
      }
      dict set flat_periods [lindex $fields 1] [lindex $fields 2]
    }
    default {
      error "unreadable row in flat_$corner.tsv: $line"
    }
  }
}
if {![dict size $flat_ports] || ![dict size $flat_periods]} {
  error "flat_$corner.tsv holds no ports or no periods"
}

# MINIMUM PERIOD IN THE VIEW
# Read from the text, so that a clock pin without the group is a fault and not
# an unchecked pin at the top.
set file [open $view]
set text [read $file]
close $file
dict for {clock period} $flat_periods {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    set start [string first "pin($clock)" $text]
  }
  set stated ""
  if {$start >= 0} {
    set block [string range $text $start [expr {$start + 20000}]]
    set next [string first "\n    pin(" $block 10]
    if {$next > 0} {
      set block [string range $block 0 $next]
    }
    regexp {timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
      $block -> stated
  }
  if {$stated eq ""} {
    fault "[format %-8s $clock] no minimum_period in the view, flat [format %.1f $period] ps"
    continue
  }
  set difference [expr {$stated - $period}]
  set verdict [expr {abs($difference) > $limit ? "MISS" : "ok"}]
  puts [format "tile view: %-8s min period  view %8.1f  flat %8.1f  difference %+6.1f ps  %s" \
    $clock $stated $period $difference $verdict]
  if {$verdict eq "MISS"} {
    incr faults
  }
}

# VIEW ALONE
# The view is the only cell of a top with the tile's ports, under the flat
# session's constraints with every port delay resolved. Lines on the tile's
# own pins and cells have nothing to refer to here and are left out.
read_liberty $view
read_verilog $folder/one_cell.v
if {![regexp {^module (\S+) } [lindex [read_lines $folder/one_cell.v] 0] -> alone]} {
  error "one_cell.v names no module"
}
link_design $alone

set kept {}
set dropped 0
foreach line [read_lines $folder/final_func_$corner.sdc] {
  if {[regexp {get_pins|get_cells|get_nets} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set file [open $folder/alone_$corner.sdc w]
puts $file [join $kept \n]
close $file
read_sdc $folder/alone_$corner.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
puts "tile view: [llength $kept] constraint lines kept, $dropped on inner pins left out"

# PORT SLACKS
# Each port's worst setup and hold slack alone against the flat tile's.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    return INF
  }
  format %.2f $slack
}

set worst [dict create max {0 -} min {0 -}]
set compared 0
set unconstrained 0
dict for {name flat} $flat_ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fault "$name missing from the one-cell top"
    continue
  }
  foreach side {max min} flat_slack $flat {
    set alone [port_slack $port $side]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$flat_slack eq "INF" && $alone eq "INF"} {
      incr unconstrained
      continue
    }
    if {$flat_slack eq "INF" || $alone eq "INF"} {
      fault "$name $check: flat $flat_slack, view $alone"
      continue
    }
    incr compared
    set difference [expr {$alone - $flat_slack}]
    if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
      dict set worst $side [list $difference $name $flat_slack $alone]
    }
    if {abs($difference) > $limit} {
      fault [format "%s %s: flat %.1f, view %.1f, difference %+.1f ps" $name $check $flat_slack $alone $difference]
    }
  }
}
if {!$compared} {
  fault "no port slack compared"
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  lassign [dict get $worst $side] difference name flat_slack alone
  puts [format "tile view: worst %-5s difference %+6.1f ps at %s (flat %s, view %s)" $check $difference $name $flat_slack $alone]
}
puts "tile view: $compared port slacks compared, $unconstrained without a path in both"

if {$faults} {
  puts "tile view: FAIL, $faults faults in [file tail $view] at $corner (limit $limit ps)"
  exit 1
}
puts "tile view: PASS, [file tail $view] at $corner within $limit ps of the flat tile"

} message]} {
  puts "tile view: FAIL, $message"
  exit 1
}
