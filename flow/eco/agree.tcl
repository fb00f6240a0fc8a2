package require json

lassign $argv level figures_file report_file limit
if {$limit eq ""} {
  puts stderr "usage: agree.tcl LEVEL FIGURES REPORT LIMIT_PS"
  exit 1
}

# SIGN-OFF
set file [open $report_file]
set report [json::json2dict [read $file]]
close $file
if {![dict exists $report figures]} {
  puts stderr "agree: $report_file has no figures"
  exit 1
}
set signoff [dict get $report figures]

# ECO STAGE
set eco {}
set file [open $figures_file]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 12} {
    puts stderr "agree: unreadable row in $figures_file: $line"
    exit 1
  }
  lassign $line stage mode corner setup_wns - - hold_wns
  if {$stage ne "before"} continue
  dict set eco $mode $corner setup $setup_wns
  dict set eco $mode $corner hold $hold_wns
}
close $file

# COMPARISON
set format "%-6s %-6s %-6s %-6s %10s %10s %8s  %s"
puts [format $format level mode corner check "ECO ps" "sign-off" "diff" verdict]
set misses 0
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${corner}_ns
      if {![dict exists $eco $mode $corner $check] || ![dict exists $signoff $key]} {
        puts stderr "agree: $level has no $check figure for $mode $corner in both runs"
        exit 1
      }
      set ours [dict get $eco $mode $corner $check]
      set theirs [expr {[dict get $signoff $key] * 1000.0}]
      set difference [expr {$ours - $theirs}]
      set verdict [expr {abs($difference) <= $limit ? "ok" : "MISS"}]
      if {$verdict ne "ok"} {
        incr misses
      }
      puts [format $format $level $mode $corner $check $ours [format %.1f $theirs] \
        [format %+.1f $difference] $verdict]
    }
  }
}
if {$misses} {
  puts stderr "agree: $misses of 12 $level figures differ from the sign-off by more than $limit ps"
  exit 1
}
puts "agree: every $level figure within $limit ps of the sign-off"
