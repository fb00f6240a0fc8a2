set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
set folder $::env(ECO_DIR)
set spef $folder/$stage.spef
set name $folder/${stage}_${mode}_$corner

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $folder/$stage.odb
read_spef $spef

# CONSTRAINTS
# As the sign-off reads them: the helper first, the mode by name, the tree
# built and the clocks propagated. The parasitics are read again, so that the
# port loads reach the reduced nets.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# FIGURES
# One row of the stage's table, in ps and counts.
proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# OpenROAD's own counters crash on a design without fanout limits, so the
# violators are counted in the reports, as the sign-off reads them.
proc violations {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators -no_line_splits]
  regexp -all {\(VIOLATED\)} $text
}

set row [list $stage $mode $corner \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] \
  [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min] \
  [violations max_slew] [violations max_capacitance] [violations max_fanout]]
puts "eco: [join $row { }]"

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1

# RESOLVED CONSTRAINTS
source [file join [file dirname [info script]] .. repair resolved_sdc.tcl]
set count [write_resolved_sdc $name.sdc "[file tail $::env(ECO_SDC)] in $mode mode at $corner"]
puts "eco: $name.sdc, $count port delays resolved"

# The row goes last, so that it stands only for a complete session.
set file [open $name.row w]
puts $file [join $row \t]
close $file
