set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set spef $::env(VIEW_SPEF)
set lower [string tolower $corner]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $spef

# CONSTRAINTS
# Read as the sign-off reads them, in the functional mode: the sign-off's SDC
# procedures first, the tree built, the clocks propagated, and the parasitics
# read again so that the port loads reach the reduced nets. The SDC leaves out
# its drivers here, because the top counts its own.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
source $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# TIMING VIEW
# These views are written in OpenROAD because the router's writer timed the
# tile otherwise than the sign-off, and stated a minimum period 34 ps longer
# than the tile's own worst register path at SS.
set view $::env(VIEW_LIB)
write_timing_model -library_name ${top}_$lower -cell_name $top $view.written

# The writer times the tile without the port loads, and the reduced port nets
# keep that timing once it returns, which put the outputs up to 11 ps early
# and the input checks up to 5 ps off.
# The parasitics are read again so that every measurement below sees the
# constraint's loads.
read_spef $spef

# MINIMUM PERIOD
# OpenROAD's writer states none, and the top checks one at every tile clock
# pin. It is the period less the worst setup slack of the register paths
# that launch and capture on the same edge, uncertainty included.
set periods [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins -rise_clock $name] \
    -to [all_registers -data_pins -rise_clock $name] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "timing view: no register path on $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  dict set periods $name [expr {[get_property $clock period] - $slack}]
  puts [format "timing view: %s minimum period %.2f ps" $name [dict get $periods $name]]
}

# DERATED CHECKS
# The writer sets the derates aside while it measures, so its setup and hold
# values hold no OCV, and the top derates only cell delays, never checks. The
# values are measured again here with the derates, from each input port's own
# slack with its delay set to zero against the ideal edge of its clock and no
# uncertainty: setup is the period less the slack, hold the negated slack.
# Each value becomes a table over the slew at the input port, because the
# writer's scalar holds only the zero slew of a session without drivers.
set file [open $view.written]
set lines [split [read $file] \n]
close $file

set related [dict create]
set launched [dict create]
set capacitances [dict create]
set tables [dict create]
set pin ""
set clock ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
  regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance
  if {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $line]} {
    dict set related $pin $clock
  }
  if {[regexp {timing_type\s*:\s*rising_edge\s*;} $line]} {
    dict set launched $pin $clock
    dict set capacitances $pin $capacitance
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\(} $line -> table
  if {[dict exists $launched $pin] && $table in {cell_rise cell_fall} && ![dict exists $tables "$pin $table values"]
      && [regexp {(index_1|values)\("([^"]+)"\)} $line -> kind numbers]} {
    dict set tables "$pin $table $kind" [lmap value [split $numbers ,] { string trim $value }]
  }
}

set_clock_uncertainty 0 [all_clocks]
foreach port [all_inputs -no_clocks] {
  unset_input_delay $port
}
dict for {pin clock} $related {
  set_input_delay 0 -clock $clock [get_ports $pin]
}

proc port_slack {port side rf} {
  set slack [get_property $port slack_${side}_$rf]
  if {$slack eq "" || abs($slack) > 1e6} {
    error "timing view: no $side path at [get_full_name $port] ($rf)"
  }
  return $slack
}

set slews {0 10 20 40 80 160}
set checked [get_ports [dict keys $related]]
set checks [dict create]
foreach slew $slews {
  set_input_transition $slew $checked
  dict for {pin clock} $related {
    set port [get_ports $pin]
    set period [get_property [get_clocks $clock] period]
    foreach rf {rise fall} {
      dict lappend checks "$pin setup_rising $rf" [format %.5f [expr {$period - [port_slack $port max $rf]}]]
      dict lappend checks "$pin hold_rising $rf" [format %.5f [expr {-[port_slack $port min $rf]}]]
    }
  }
}
set_input_transition 0 $checked

# CLOCK TO OUTPUT AT THE PIN
# The writer builds each output's table from the driving cell's own table and
# states the wire inside the tile as the pin's capacitance, so the delay of
# that wire from the driver to the pin is lost (6.2 ps at ring_sdo at FF).
# Each table is shifted instead by the arrival measured at the pin, with the
# constraint's load, less the table's value at the load that the top will
# see there, which is that load plus the pin's capacitance. The writer's arc
# gets the latest arrival. A second arc marked by an sdf_cond gets the
# earliest, which the top would otherwise also take from the latest for hold.
# Both are measured without derates, as the writer's are, and the transition
# tables stay the driver's.
unset_timing_derate
foreach port [all_outputs] {
  unset_output_delay $port
}
dict for {pin clock} $launched {
  set_output_delay 0 -clock $clock [get_ports $pin]
}

# Loads from the constraints
write_sdc -no_timestamp $view.sdc
set file [open $view.sdc]
set loads [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^set_load -pin_load ([-0-9.eE]+) \[get_ports \{([^\}]+)\}\]} $line -> load names]
      || [regexp {^set_load -pin_load ([-0-9.eE]+) \[get_ports (\S+)\]} $line -> load names]} {
    foreach name $names {
      dict set loads $name $load
    }
  }
}
close $file
file delete $view.sdc

proc lookup {axis values load} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $axis $i+1]} {incr i} {}
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Shift of each output
set shifts [dict create]
dict for {pin clock} $launched {
  set port [get_ports $pin]
  set period [get_property [get_clocks $clock] period]
  set load [expr {[dict get $capacitances $pin] + ([dict exists $loads $pin] ? [dict get $loads $pin] : 0)}]
  foreach rf {rise fall} {
    set written [lookup [dict get $tables "$pin cell_$rf index_1"] [dict get $tables "$pin cell_$rf values"] $load]
    dict set shifts "$pin late $rf" [expr {$period - [port_slack $port max $rf] - $written}]
    dict set shifts "$pin early $rf" [expr {[port_slack $port min $rf] - $written}]
  }
}
set wire [lrange [lsort -real -stride 2 -index 1 [concat {*}[lmap key [dict keys $shifts "* late rise"] {
  list [lindex $key 0] [dict get $shifts $key] }]]] end-1 end]
puts [format "timing view: largest late shift %.2f ps at %s, %d output loads read" \
  [lindex $wire 1] [lindex $wire 0] [dict size $loads]]

# WRITTEN VIEW
# The measured values replace the writer's. Each clock pin gets its minimum
# period after its capacitance, and the supply pins become pg_pins as in a
# cell library.
proc measured {line values} {
  if {![regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> before after]} {
    return $line
  }
  return $before[join $values ,]$after
}

proc shifted {line offset} {
  if {![regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> before numbers after]} {
    return $line
  }
  measured $line [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $offset}] }]
}

regexp {nom_voltage\s*:\s*([0-9.]+)} [join $lines \n] -> voltage
set slew_axis [join [lmap slew $slews { format %.5f $slew }] {, }]
set output {}
set pin ""
set type ""
set group {}
set replaced 0
set added 0
foreach line $lines {
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{} $line -> indent supply]} {
    set kind [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
    lappend output "${indent}pg_pin(\"$supply\") \{" "$indent  pg_type : $kind;" "$indent  voltage_name : \"$supply\";"
    set skip_supply 1
    continue
  }
  if {[info exists skip_supply]} {
    if {[regexp {^\s*\}} $line]} {
      lappend output $line
      unset skip_supply
    }
    continue
  }
  if {[regexp {^\s*nom_voltage\s*:} $line]} {
    lappend output $line "  voltage_map(\"VDD\", $voltage);" "  voltage_map(\"VSS\", 0.0);"
    continue
  }
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend output "${indent}lu_table_template(constraint_slew) \{" \
      "$indent  variable_1 : constrained_pin_transition;" \
      "$indent  index_1(\"$slew_axis\");" \
      "$indent\}"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf] && [dict exists $checks "$pin $type $rf"]} {
    set line "${indent}${rf}_constraint(constraint_slew) \{\n$indent  index_1(\"$slew_axis\");"
    set constraint $rf
  } elseif {[info exists constraint] && [string match *values(* $line]} {
    set line [measured $line [dict get $checks "$pin $type $constraint"]]
    incr replaced
    unset constraint
  }

  # A timing group of an output is held until it closes, then copied.
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    continue
  }
  if {[llength $group]} {
    lappend group $line
    if {![regexp {^      \}$} $line]} {
      continue
    }
    if {$type ne "rising_edge" || ![dict exists $shifts "$pin late rise"]} {
      lappend output {*}$group
      set group {}
      continue
    }
    foreach edge {late early} {
      set table ""
      foreach grouped $group {
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $grouped -> table
        if {$table in {cell_rise cell_fall} && [string match *values(* $grouped]} {
          set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
          set grouped [shifted $grouped [dict get $shifts "$pin $edge $rf"]]
        }
        lappend output $grouped
        if {$edge eq "early" && [regexp {^(\s*)timing_type\s*:} $grouped -> indent]} {
          lappend output "${indent}sdf_cond : \"1'b1\";"
        }
      }
    }
    incr added
    set group {}
    continue
  }

  lappend output $line
  if {[regexp {^(\s*)capacitance\s*:} $line -> indent] && [dict exists $periods $pin]} {
    set value [format %.5f [dict get $periods $pin]]
    lappend output "${indent}timing() {" \
      "$indent  related_pin : \"$pin\";" \
      "$indent  timing_type : minimum_period;" \
      "$indent  rise_constraint(scalar) {" \
      "$indent    values(\"$value\");" \
      "$indent  }" \
      "$indent  fall_constraint(scalar) {" \
      "$indent    values(\"$value\");" \
      "$indent  }" \
      "$indent}"
  }
}
if {$replaced != [dict size $checks] || $added != [dict size $launched]} {
  error "timing view: $replaced of [dict size $checks] checks measured, $added of [dict size $launched] outputs shifted to the pin"
}
puts "timing view: $replaced setup and hold tables over [llength $slews] input slews, $added outputs shifted to the pin"

set file [open $view w]
puts $file [join $output \n]
close $file
file delete $view.written
