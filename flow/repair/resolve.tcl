set corner $::env(RESOLVE_CORNER)
set name $::env(RESOLVE_NAME)

foreach lib $::env(RESOLVE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(RESOLVE_LEFS) {
  read_lef $lef
}
read_def $::env(RESOLVE_DEF)
read_spef $::env(RESOLVE_SPEF)

# CONSTRAINTS
# As the sign-off reads them, in the flow's mode: the helper first, the tree
# built, the clocks propagated and the parasitics read again.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(RESOLVE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(RESOLVE_SPEF)

# FIGURES
proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}
set row [list $corner \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] \
  [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min]]
puts "resolve: [join $row { }]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# RESOLVED CONSTRAINTS
source [file join [file dirname [info script]] resolved_sdc.tcl]
set count [write_resolved_sdc $name.sdc "[file tail $::env(RESOLVE_SDC)] at $corner"]
puts "resolve: $name.sdc, $count port delays resolved"

# The row goes last, so that it stands only for a complete session.
set file [open $name.row w]
puts $file [join $row \t]
close $file
