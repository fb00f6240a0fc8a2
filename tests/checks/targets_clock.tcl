proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "targets_clock: $name is not set"
  }
  return $::env($name)
}

proc input_files {name} {
  set files [setting $name]
  foreach file $files {
    if {![file readable $file]} {
      error "targets_clock: $name names $file, which is missing"
    }
  }
  return $files
}

set corner [setting CLOCK_CORNER]
set tiles {x0 x1 x2 x3 z0 z1 z2 z3}
set neighbours {{x0 x1} {x1 x2} {x2 x3} {z0 z1} {z1 z2} {z2 z3}}
set skew_limit 60.0

# FLAT DESIGN
foreach lib [input_files CLOCK_LIBS] {
  read_liberty $lib
}
read_verilog [input_files CLOCK_TOP_NETLIST]
read_verilog [input_files CLOCK_TILE_NETLIST]
link_design -hier ufd_top

read_spef [input_files CLOCK_TOP_SPEF]
set tile_spef [input_files CLOCK_TILE_SPEF]
foreach tile $tiles {
  read_spef -path u_tile_$tile $tile_spef
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [input_files CLOCK_SDC]
set_propagated_clock [all_clocks]

set faults {}

# LINK REGISTERS
# Launching registers are found from a side's output pins back to the clock
# pins, and capturing ones from its input pins forward to the data pins. An
# endpoint that is no register (a clock gate's enable) is passed by.
proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc link_registers {tile side} {
  set launch {}
  foreach pin [get_fanin -to [get_pins u_tile_$tile/link_${side}_out\[*\]] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set launch [get_full_name $pin] $pin
    }
  }
  set capture {}
  foreach pin [get_fanout -from [get_pins u_tile_$tile/link_${side}_in\[*\]] -endpoints_only] {
    set clock [clock_pin [get_property $pin instance]]
    if {$clock ne ""} {
      dict set capture [get_full_name $clock] $clock
    }
  }
  list $launch $capture
}

# Arrival of the rising clock edge, midway between its early and late
# arrivals, so that the derates count for neither side.
proc arrival {pin} {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks ne "clk"} {
    error "targets_clock: [get_full_name $pin] is clocked by {$clocks}, not clk"
  }
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc statistics {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

# The outer sides of the end tiles have their inputs tied and their outputs
# open, so the timer may find no registers there. Every inner side must
# have registers both ways.
set inner_sides {x0 r x1 {l r} x2 {l r} x3 l z0 r z1 {l r} z2 {l r} z3 l}

proc row {tile group counts pins} {
  lassign [statistics [lmap pin [dict values $pins] { arrival $pin }]] low high mean
  puts [format "%-5s %-8s %5s %5s %6d %8.1f %8.1f %8.1f %7.1f" $tile $group {*}$counts [dict size $pins] \
    $low $high $mean [expr {$high - $low}]]
  list $low $high $mean
}

puts "\nclock arrival at the link registers, func $corner, in ps"
puts [format "%-5s %-8s %5s %5s %6s %8s %8s %8s %7s" tile group left right count min max mean spread]
set means {}
set spreads {}
set clock_pins {}
foreach tile $tiles {
  set launch {}
  set capture {}
  set counts {}
  foreach side {l r} {
    lassign [link_registers $tile $side] side_launch side_capture
    if {$side in [dict get $inner_sides $tile] && (![dict size $side_launch] || ![dict size $side_capture])} {
      lappend faults "u_tile_$tile link_$side: [dict size $side_launch] launching and [dict size $side_capture] capturing registers"
    }
    set launch [dict merge $launch $side_launch]
    set capture [dict merge $capture $side_capture]
    dict lappend counts launch [dict size $side_launch]
    dict lappend counts capture [dict size $side_capture]
  }
  set registers [dict merge $launch $capture]
  if {![dict size $launch] || ![dict size $capture]} {
    lappend faults "u_tile_$tile: [dict size $launch] launching and [dict size $capture] capturing link registers"
    continue
  }
  row $tile launch [dict get $counts launch] $launch
  row $tile capture [dict get $counts capture] $capture

  # The tile's constraints count its port budgets from the registers' mean
  # arrival and bound no spread, so the spread is reported and only the
  # skew between tiles is judged.
  lassign [row $tile all {"" ""} $registers] low high mean
  dict set means $tile $mean
  dict set spreads $tile [expr {$high - $low}]
  lappend clock_pins {*}[dict values $registers]
}

# SKEW BETWEEN NEIGHBOURS
puts "\nskew between neighbouring tiles' link registers, limit [format %.0f $skew_limit] ps"
set skews {}
foreach pair $neighbours {
  lassign $pair left right
  if {![dict exists $means $left] || ![dict exists $means $right]} {
    lappend faults "$left-$right: no link registers to compare"
    continue
  }
  set skew [expr {abs([dict get $means $left] - [dict get $means $right])}]
  dict set skews $left-$right $skew
  puts [format "%-6s %6.1f ps" $left-$right $skew]
  if {$skew > $skew_limit} {
    lappend faults [format "%s-%s: link registers' mean arrivals %.1f ps apart" $left $right $skew]
  }
}

# PARASITICS
# One SPEF serves every tile, so a tile that counts more drivers without
# parasitics than another took its SPEF only in part.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set counted ""
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> counted]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {$counted eq "" || $counted != [llength $unannotated]} {
  error "targets_clock: the annotation report lists [llength $unannotated] drivers, not the count it states"
}
set by_level [dict create top 0]
foreach tile $tiles {
  dict set by_level u_tile_$tile 0
}
foreach driver $unannotated {
  set level [lindex [split $driver /] 0]
  if {![dict exists $by_level $level]} {
    set level top
  }
  dict incr by_level $level
}

# A driver without a load has no net in the SPEF and does no harm.
set loaded 0
foreach driver $unannotated {
  if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $driver]]]] > 1} {
    incr loaded
  }
}
puts "\ndrivers without parasitics: [llength $unannotated], $loaded of them with a load"
dict for {level count} $by_level {
  puts [format "%-9s %5d" $level $count]
}
set tile_counts [lsort -unique [lmap tile $tiles { dict get $by_level u_tile_$tile }]]
if {[llength $tile_counts] > 1} {
  lappend faults "tiles differ in their drivers without parasitics ([join $tile_counts {, }])"
}

# A link register's clock must come through wires with parasitics. The
# clock network is walked back from the registers over the pins that carry
# a clock, which leaves out the enables of the clock gates.
set on_tree {}
set pending $clock_pins
while {[llength $pending]} {
  set pending [lassign $pending pin]
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    set name [get_full_name $from]
    if {![dict exists $on_tree $name] && [llength [get_property $from clocks]]} {
      dict set on_tree $name 1
      lappend pending $from
    }
  }
}
set bare 0
foreach driver $unannotated {
  if {[dict exists $on_tree $driver]} {
    lappend faults "clock driver $driver has no parasitics"
    incr bare
  }
}
puts "clock network of the link registers: [dict size $on_tree] pins, $bare drivers without parasitics"
foreach driver $unannotated {
  puts "unannotated $driver"
}

# RESULT
set worst_skew [tcl::mathfunc::max 0 {*}[dict values $skews]]
set worst_spread [tcl::mathfunc::max 0 {*}[dict values $spreads]]
puts ""
foreach fault $faults {
  puts "fault: $fault"
}
puts [format "clock %s: skew between tiles %.1f ps (limit %.0f), widest spread in a tile %.1f ps, %d drivers without parasitics (%d loaded)" \
  $corner $worst_skew $skew_limit $worst_spread [llength $unannotated] $loaded]
if {[llength $faults]} {
  exit 1
}
