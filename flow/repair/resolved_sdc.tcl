# REFERENCE ARRIVALS
# The rising edge of a clock at a reference register, early and late.
proc reference_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "resolve: no rising arrival of $clock at $pin: $text"
  }
  list $early $late
}

# RESOLVED CONSTRAINTS
# The router counts a reference register's clock otherwise than OpenSTA, so
# a router session of one corner must read each port delay as a plain
# number: the budget plus (inputs) or minus (outputs) the arrival at the
# reference register, late for -max and early for -min, at this corner.
# Returns the number of port delays resolved.
proc write_resolved_sdc {file_name title} {
  write_sdc -no_timestamp -digits 6 $file_name.written
  set file [open $file_name.written]
  set lines [split [read $file] \n]
  close $file
  set references {}
  set resolved {}
  set count 0
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  foreach line $lines {
    if {![regexp $pattern $line -> command delay before pin after]} {
      if {[string match *-reference_pin* $line]} {
        error "resolve: unreadable port delay: $line"
      }
      lappend resolved $line
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
      error "resolve: port delay without a clock: $line"
    }
    if {![dict exists $references $clock $pin]} {
      dict set references $clock $pin [reference_arrival $clock $pin]
    }
    lassign [dict get $references $clock $pin] early late
    set words "$before$after"
    set sides [regexp -all -inline -- {-max|-min} $words]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set offset [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      set flags $words
      if {![string match "*$side *" $flags]} {
        set flags "$side $flags"
      }
      lappend resolved [format "%s %.6f %s" $command $value [string trim $flags]]
      incr count
    }
  }

  set file [open $file_name w]
  puts $file "# $title, port delays counted from these registers:"
  dict for {clock pins} $references {
    dict for {pin times} $pins {
      puts $file "#   $clock $pin, early [lindex $times 0], late [lindex $times 1]"
    }
  }
  puts $file [join $resolved \n]
  close $file
  file delete $file_name.written
  return $count
}
