# SIGN-OFF LIBRARIES
# The clock gate's falling arc loses its condition, as at sign-off, so that
# a gate held open by scan_en passes the rising edge. The copies are kept in
# the repair folder and made once.
proc signoff_libraries {libraries} {
  set folder $::env(REPORTS_DIR)/repair/liberty
  file mkdir $folder
  set found {}
  foreach lib $libraries {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend found $lib
      continue
    }
    set copy $folder/[file tail $lib]
    if {![file exists $copy]} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(timing_type : combinational_fall;[^\n]*\n)[^\n]*when : "\(ENA\) \+ \(!ENA \* SE\)";[^\n]*\n} \
        $text {\1} text
      set file [open $copy.new w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.new $copy
    }
    lappend found $copy
  }
  return $found
}

# TIMING AS SIGN-OFF
# The layout and the estimated wires of this session go to OpenROAD, which
# times SS and FF side by side, each in a session of its own, as the sign-off
# does. Each session leaves REPORTS_DIR/repair/STEP_CORNER.row with its figures and
# REPORTS_DIR/repair/STEP_CORNER.sdc with every port delay resolved to a plain number
# for that corner, against the sign-off's own reference register.
proc time_as_signoff {estimate step} {
  set folder $::env(REPORTS_DIR)/repair
  file mkdir $folder
  write_def $folder/$step.def
  estimate_parasitics $estimate -spef_file $folder/$step.spef
  foreach scene [sta::scenes] {
    if {[string match signoff_* [$scene name]]} {
      puts [format "repair: %s router %s setup %.1f hold %.1f" $step [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
  }
  set sessions {}
  foreach {corner scene libraries} [list SS slow $::env(SLOW_LIB_FILES) FF fast $::env(FAST_LIB_FILES)] {
    set name $folder/${step}_$corner
    file delete $name.row
    set ::env(RESOLVE_CORNER) $corner
    set ::env(RESOLVE_NAME) $name
    set ::env(RESOLVE_LIBS) [signoff_libraries $libraries]
    set ::env(RESOLVE_LEFS) [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
    set ::env(RESOLVE_DEF) $folder/$step.def
    set ::env(RESOLVE_SPEF) $folder/${step}_$scene.spef
    set ::env(RESOLVE_SDC) $::env(REPAIR_SDC)
    lappend sessions $name [open "|$::env(REPAIR_TIMER) [file dirname $::env(REPAIR_SCENES)]/resolve.tcl >& $name.log" w]
  }
  foreach {name session} $sessions {
    if {[catch {close $session} message] || ![file exists $name.row]} {
      error "repair: timing session $name failed: $message (see $name.log)"
    }
    set file [open $name.row]
    puts "repair: $step [string trim [read $file]]"
    close $file
  }
}

# SCENES OF THE REPAIR
# SS and FF each take their own resolved constraints as a mode of their own.
# The flow's corner scenes cannot be removed, so their mode is left empty and
# they time nothing. The flow's constraints come back into it after the
# repair, for the stage's SDC and the steps behind.
proc load_resolved_scenes {step} {
  set folder $::env(REPORTS_DIR)/repair
  set_mode flow
  read_sdc -mode signoff_ss $folder/${step}_SS.sdc
  read_sdc -mode signoff_ff $folder/${step}_FF.sdc
  define_scene signoff_ss -mode signoff_ss -liberty $::env(SLOW_LIB_FILES)
  define_scene signoff_ff -mode signoff_ff -liberty $::env(FAST_LIB_FILES)
}

proc restore_flow_constraints {} {
  set_mode flow
  read_sdc $::env(REPAIR_SDC)
}
