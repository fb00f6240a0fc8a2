# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc input_files {name} {
  set files [setting $name]
  foreach file $files {
    if {![file readable $file]} {
      error "flat_timing: $name names $file, which is missing"
    }
  }
  return $files
}

set view [setting FLAT_VIEW]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report_file [setting FLAT_REPORT]
if {$view ni {tile top flat}} {
  error "flat_timing: unknown view $view"
}

# LIBRARIES
# The LEF views are needed only where the timer links into a layout database.
if {[info exists ::env(FLAT_LEFS)] && [llength [info commands read_lef]]} {
  foreach lef [input_files FLAT_LEFS] {
    read_lef $lef
  }
  if {$view eq "top"} {
    read_lef [input_files FLAT_TILE_LEF]
  }
}
foreach lib [input_files FLAT_LIBS] {
  read_liberty $lib
}
if {$view eq "top"} {
  read_liberty [input_files FLAT_TILE_LIB]
}

# NETLISTS
if {$view eq "tile"} {
  read_verilog [input_files FLAT_TILE_NETLIST]
  link_design ufd_tile
} else {
  read_verilog [input_files FLAT_TOP_NETLIST]
  if {$view eq "flat"} {
    read_verilog [input_files FLAT_TILE_NETLIST]
  }
  # A layout database keeps the tiles' pins, which read_spef -path and the
  # edge reports need, only when linked by hierarchy.
  if {[llength [info commands ord::get_db]]} {
    link_design -hier ufd_top
  } else {
    link_design ufd_top
  }
}

set tiles {x0 x1 x2 x3 z0 z1 z2 z3}
set notes {}

# PARASITICS
# An empty FLAT_TOP_SPEF leaves the top's nets without parasitics, which only
# a trial before the top is placed may do.
if {$view eq "tile"} {
  read_spef [input_files FLAT_TILE_SPEF]
} else {
  if {[setting FLAT_TOP_SPEF] ne ""} {
    read_spef [input_files FLAT_TOP_SPEF]
  } else {
    lappend notes "top nets without parasitics"
  }
  if {$view eq "flat"} {
    set tile_spef [input_files FLAT_TILE_SPEF]
    foreach tile $tiles {
      read_spef -path u_tile_$tile $tile_spef
    }
  }
}

# Drivers without parasitics, by name. The summary holds the flat view's list
# against each level's own, because a SPEF read under an instance path can
# miss single nets (escaped names) as well as a whole instance.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated_drivers {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    lappend unannotated_drivers [string trim $line]
  }
}
if {![info exists unannotated] || [llength $unannotated_drivers] != $unannotated} {
  error "flat_timing: the annotation report lists [llength $unannotated_drivers] drivers, not the count it states"
}

# CONSTRAINTS
# The top's constraints serve the flat view. Before the clock tree is built
# the clocks stay ideal and the port budgets count from the clock edge.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {[setting FLAT_PROPAGATED] ? 1 : 0}]
if {!$::clock_tree_built} {
  lappend notes "ideal clocks"
}
if {$view eq "tile"} {
  read_sdc [input_files FLAT_TILE_SDC]
} else {
  read_sdc [input_files FLAT_TOP_SDC]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# WORST SLACK
set output [open $report_file w]
proc emit {line} {
  puts $::output $line
  puts $line
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slack ""
  foreach path_end $ends {
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc shown {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

set setup [worst max]
set hold [worst min]
emit "slack $view $mode $corner setup [shown $setup] hold [shown $hold]"
emit "unannotated $view $mode $corner $unannotated"
foreach driver $unannotated_drivers {
  puts $output "unannotated_driver $view $mode $corner $driver"
}
foreach note $notes {
  emit "note $view $mode $corner $note"
}

if {$view ne "flat"} {
  close $output
  exit
}

# SLACK BY LEVEL
# Endpoints inside the tiles are held against the tile alone, and the rest
# (registers, macro inputs and ports of the top) against the top alone.
set tile_ends {}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} {
    lappend tile_ends $pin
  } else {
    lappend top_ends $pin
  }
}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    lappend top_ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
foreach {level ends} [list tiles $tile_ends top $top_ends] {
  emit "level $mode $corner $level setup [shown [worst max -to $ends]] hold [shown [worst min -to $ends]]"
}

# MERGE PATHS
# Each tile edge is crossed both ways, and a link input is driven only by the
# neighbour's link output. The paths are picked by the receiving pins alone,
# because a second -through on the same net finds no path.
set edges {{x0 x1} {x1 x2} {x2 x3} {z0 z1} {z1 z2} {z2 z3}}
set merge_paths {}
foreach edge $edges {
  lassign $edge left right
  foreach {from to target} [list $left $right link_l_in $right $left link_r_in] {
    set through [list -through [get_pins u_tile_$to/$target\[*\]]]
    set setup [worst max {*}$through]
    set hold [worst min {*}$through]
    emit "merge $mode $corner $from-$to setup [shown $setup] hold [shown $hold]"
    lappend merge_paths [list $setup $hold $through]
  }
}

# SPINE PATHS
# Commands leave the top's spine register for the tile's spine input
# register, and the flags return from the tile's OR register.
set spine_paths {}
foreach tile $tiles {
  foreach {kind pins} [list command "spine_cmd\[*\]" flags "spine_changed spine_active"] {
    set through [list -through [get_pins [lmap pin $pins { string cat u_tile_$tile/ $pin }]]]
    set setup [worst max {*}$through]
    set hold [worst min {*}$through]
    emit "spine $mode $corner $tile $kind setup [shown $setup] hold [shown $hold]"
    dict lappend spine_paths $kind [list $setup $hold $through]
  }
}

# PATH DETAIL
# The worst merge path and the worst command and flag paths, in full.
proc worst_of {paths index} {
  set timed {}
  foreach entry $paths {
    if {[lindex $entry $index] ne ""} {
      lappend timed $entry
    }
  }
  lindex [lsort -real -index $index $timed] 0
}

close $output
set detail [open $report_file a]
foreach {title paths} [list merge $merge_paths command [dict get $spine_paths command] flags [dict get $spine_paths flags]] {
  foreach {side label index} {max setup 0 min hold 1} {
    set entry [worst_of $paths $index]
    if {$entry eq ""} {
      continue
    }
    with_output_to_variable text [list report_checks -path_delay $side -fields {cap slew fanout} -digits 1 {*}[lindex $entry end]]
    puts $detail "\nworst $title path, $label"
    puts $detail $text
  }
}
close $detail
