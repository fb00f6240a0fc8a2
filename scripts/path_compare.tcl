# PATH REPORTS
# The text after each "path:" line of a report from timer_paths.tcl.
proc paths {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  lrange [split [string map [list "\npath: " \x01] "\n$text"] \x01] 1 end
}

# {section edge point} {delay time cap slew}, in the order of the report. The
# section is launch up to the data arrival time and capture after it.
proc rows {chunk} {
  set section launch
  set rows {}
  foreach line [split $chunk \n] {
    set line [string trimright $line]
    if {[string match "*data arrival time" $line] && $section eq "launch"} {
      set section capture
      continue
    }
    if {[regexp {^\s*(?:\d+\s+([-0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([\^v])\s+(\S+)\s+\(\S+\)$} \
        $line -> cap slew delay time edge pin]} {
      lappend rows [list $section $edge $pin] [list $delay $time $cap $slew]
    } elseif {[regexp {^\s*(?:([-0-9.]+)\s+)?([-0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time|(?:input|output) external delay|clock \S+ \((?:rise|fall) edge\)|slack \(\S+\))$} \
        $line -> delay time what]} {
      lappend rows [list $section = $what] [list [expr {$delay eq "" ? $time : $delay}] $time {} {}]
    }
  }
  return $rows
}

# Clock at the launching register, data path, clock at the capturing register
# or reference pin (from the edge), pessimism credit, check, port delay, slack.
proc summary {rows} {
  lassign {0 0 0 0 0 0 0 0} launch arrival capture credit check external slack edge
  foreach {key value} $rows {
    lassign $key section mark what
    set time [lindex $value 1]
    if {$mark ne "="} {
      if {$section eq "launch" && [string match */CLK $what]} { set launch $time }
      if {$section eq "launch"} { set arrival $time } else { set capture $time }
      continue
    }
    switch -glob -- $what {
      "clock reconvergence pessimism" { set credit [lindex $value 0] }
      "library*" { set check [lindex $value 0] }
      "*external delay" { set external [lindex $value 0] }
      "slack*" { set slack [lindex $value 0] }
      "clock * edge)" { if {$section eq "capture"} { set edge $time } }
    }
  }
  list $launch [expr {$arrival - $launch}] [expr {$capture - $edge}] $credit $check $external $slack
}

if {[llength $argv] < 2} {
  puts "usage: tclsh path_compare.tcl REPORT_A REPORT_B \[PATH_INDEX\]"
  exit 1
}
lassign $argv first second index
if {$index eq ""} {
  set index 0
}
foreach name {a b} file [list $first $second] {
  set chunk [lindex [paths $file] $index]
  set rows_$name [rows $chunk]
  if {![llength [set rows_$name]] || ![string match "*slack (*" $chunk]} {
    puts "Error: no path $index with a slack in $file"
    exit 1
  }
}

puts [format "%-34s %8s %8s %8s %8s %8s %9s %8s" report launch data capture credit check external slack]
foreach name {a b} file [list $first $second] {
  puts [format "%-34s %8.2f %8.2f %8.2f %8.2f %8.2f %9.2f %8.2f" [file tail $file] {*}[summary [set rows_$name]]]
}
puts ""
puts [format "%-60s %8s %8s %7s %7s %7s %7s %7s" point delay_a delay_b diff cap_a cap_b slew_a slew_b]
set keys {}
foreach {key value} [concat $rows_a $rows_b] {
  if {$key ni $keys} { lappend keys $key }
}
foreach key $keys {
  set left [expr {[dict exists $rows_a $key] ? [dict get $rows_a $key] : {- - - -}}]
  set right [expr {[dict exists $rows_b $key] ? [dict get $rows_b $key] : {- - - -}}]
  set diff -
  if {[string is double -strict [lindex $left 0]] && [string is double -strict [lindex $right 0]]} {
    set diff [format %.2f [expr {[lindex $left 0] - [lindex $right 0]}]]
  }
  puts [format "%-60s %8s %8s %7s %7s %7s %7s %7s" [string range [join $key] 0 59] [lindex $left 0] \
    [lindex $right 0] $diff [lindex $left 2] [lindex $right 2] [lindex $left 3] [lindex $right 3]]
}
