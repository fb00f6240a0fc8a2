# The flat tile timed as the ECO stage times it, which is the sign-off's
# timing, with the port delays resolved to plain numbers for this corner.
source [file join [file dirname [info script]] .. flow eco time.tcl]

# PORT SLACKS
# The worst setup and hold slack of the paths that start or end at each port,
# in ps, or INF where no constrained path meets the port.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    return INF
  }
  format %.2f $slack
}

set top [[ord::get_db_block] getName]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set table [open $folder/flat_$corner.tsv w]
set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  $bterm getName
}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $supplies} {
    continue
  }
  puts $table [join [list port $name [port_slack $port max] [port_slack $port min]] \t]
}

# MINIMUM PERIOD
# The period less the worst setup slack of the register-to-register paths
# that launch and capture on the same edge of a clock, uncertainty included.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins -rise_clock $name] \
    -to [all_registers -data_pins -rise_clock $name] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "tile view: no register path on $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  set period [get_property $clock period]
  puts $table [join [list period $name [format %.2f [expr {$period - $slack}]] [format %.2f $slack]] \t]
}
close $table

# ONE-CELL NETLIST
# The view is timed alone as the only instance of a top with the tile's
# ports, each bus kept whole.
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in $supplies} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set file [open $folder/one_cell.v w]
puts $file "module ${top}_alone ([join [lsort [dict keys $buses]] {, }]);"
foreach name [lsort [dict keys $buses]] {
  set bits [dict get $buses $name]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [lsort [dict keys $buses]] { string cat ".$name" "($name)" }]
puts $file "  $top u_tile ([join $connections {, }]);"
puts $file "endmodule"
close $file
puts "tile view: flat timing of $top at $corner written"
