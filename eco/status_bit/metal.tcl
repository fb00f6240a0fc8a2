set source $::env(ECO_DB_IN)
set target $::env(ECO_DB_OUT)
set folder $::env(ECO_DIR)
set prefix $::env(ECO_SPARE_PREFIX)

read_db $source
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc microns {value} {
  format %.2f [expr {$value / double([$::block getDefUnits])}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# LAYOUT BEFORE
# Every cell, fill included, must keep its master, place and orientation.
# Each signal net's wire is summed up, so that the nets that the router
# touched can be counted afterwards.
proc cell_record {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  list [$wire getLength] [$wire length] [$wire count]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_record $inst]
}
set wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wires [$net getName] [wire_record $net]
}

# REGISTERS
# Bit 11 of the ring snapshot (active) becomes active OR overflow. Both bits
# take their value with the same synchronous reset, so the new D of bit 11
# is the OR of the old D nets of bits 11 and 10: NOR2 then INV.
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [plain_name $inst]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  lindex $found 0
}

set active [find_register {u_ring.snapshot[11]}]
set overflow [find_register {u_ring.snapshot[10]}]
set active_pin [$active findITerm D]
set active_net [$active_pin getNet]
set overflow_net [[$overflow findITerm D] getNet]
puts "eco: [plain_name $active] D on [$active_net getName], [plain_name $overflow] D on [$overflow_net getName]"

# SPARES
# Spares are named PREFIX<column>_<row>_<kind>_<index>. A spare is free while
# each input is on a tie net and its output drives nothing. The NOR2 nearest
# to the register is taken, and the INV nearest to that NOR2, which puts
# both in the nearest island. The island's mux select inverter is left to
# its mux.
proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    if {![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind pattern anchor} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match "$::prefix*_${kind}_*" [$inst getName]]} continue
    if {![string match $pattern [[$inst getMaster] getName]] || ![is_free $inst]} continue
    set length [distance $inst $anchor]
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list $inst $length]
    }
  }
  if {$best eq {}} {
    error "eco: no free $kind spare ($pattern) named $::prefix*"
  }
  return [lindex $best 0]
}

set nor [nearest_spare nor2 NOR2x* $active]
set inv [nearest_spare inv INVx* $nor]
foreach spare [list $nor $inv] anchor [list $active $nor] {
  lassign [$spare getLocation] x y
  puts "eco: spare [$spare getName] [[$spare getMaster] getName] at ([microns $x], [microns $y]),\
    [microns [distance $spare $anchor]] um from [plain_name $anchor]"
}

# ROUTING SETTINGS
# The flow's layers and global-route capacities, as for the full route.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# CONNECTIONS
# Spares and tie nets are dont_touch, which stops any change of their
# connections. It is lifted for the change and set again after it.
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# An output net that the spare leaves empty is removed with its wires.
set touched [list $active_net $overflow_net]
foreach spare [list $nor $inv] {
  release $spare
  foreach iterm [concat [signal_iterms $spare INPUT] [signal_iterms $spare OUTPUT]] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    release $net
    $iterm disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      lappend touched $net
    } else {
      odb::dbNet_destroy $net
    }
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

set active_n_net [new_net eco_status_active_n]
set active_or_net [new_net eco_status_active_or_overflow]
lappend touched $active_n_net $active_or_net
$active_pin disconnect
[$nor findITerm A] connect $active_net
[$nor findITerm B] connect $overflow_net
[$nor findITerm Y] connect $active_n_net
[$inv findITerm A] connect $active_n_net
[$inv findITerm Y] connect $active_or_net
$active_pin connect $active_or_net
foreach object $held {
  $object setDoNotTouch 1
}

# WIRES
# Only the touched nets lose their wires. The router may still move the
# wires of neighbours, which are counted below.
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets touched: [join $names {, }]"
global_route -end_incremental
detailed_route -output_drc $folder/route_drc.rpt -verbose 1
if {[file exists $folder/route_drc.rpt] && [file size $folder/route_drc.rpt] > 0} {
  error "eco: the router left violations, see $folder/route_drc.rpt"
}
check_antennas -report_file $folder/antennas.rpt

# LAYOUT AFTER
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts "eco: cell $name was added"
    incr faults
  } elseif {[dict get $cells $name] ne [cell_record $inst]} {
    puts "eco: cell $name changed from [dict get $cells $name] to [cell_record $inst]"
    incr faults
  }
  dict unset cells $name
}
foreach name [dict keys $cells] {
  puts "eco: cell $name was removed"
  incr faults
}
if {$faults > 0} {
  error "eco: $faults cells differ, so the change is not metal-only"
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_record $net]} {
    lappend rerouted $name
  }
}
set file [open $folder/changes.txt w]
foreach spare [list $nor $inv] {
  puts $file "spare [$spare getName] [[$spare getMaster] getName] [$spare getLocation]"
}
foreach name $names {
  puts $file "touched $name"
}
foreach name $rerouted {
  puts $file "rerouted $name"
}
close $file
puts "eco: no cell added, removed, moved or resized"
puts "eco: [llength $rerouted] nets with other wires, [llength $names] of them touched"

write_db $target
