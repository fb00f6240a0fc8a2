foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMER_LEFS) {
  read_lef $lef
}
read_def $::env(TIMER_DEF)
read_spef $::env(TIMER_SPEF)

# CONSTRAINTS
# Read as the sign-off reads them, in either timer: the sign-off's sdc.tcl first, the
# tree built, the clocks propagated and the parasitics read again.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(TIMER_MODE)
set ::SIGNOFF_CORNER $::env(TIMER_CORNER)
source $::env(TIMER_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(TIMER_SPEF)

# REFERENCE REGISTERS
# The register that each port budget counts from, and its clock arrival.
foreach name {core_clock ring_clock} {
  if {![info exists ::$name]} continue
  set words [set ::$name]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    puts "reference $name none"
    continue
  }
  set pin [lindex $words $at+1]
  puts "reference $name [get_full_name $pin]"
  report_arrival -digits 3 $pin
}

# SUMMARY
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_clock_min_period

# PATHS
# Each line of TIMER_PATHS holds the options of one report_checks.
set file [open $::env(TIMER_PATHS)]
set specs [split [string trim [read $file]] \n]
close $file
foreach spec $specs {
  if {[string trim $spec] eq "" || [string match #* $spec]} continue
  puts "path: $spec"
  report_checks {*}[subst $spec] -format full_clock_expanded -fields {capacitance slew fanout input_pin} \
    -digits 2 -no_line_splits
}
