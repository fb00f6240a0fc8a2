read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fault "$name must be $expected"
  }
}

# OUTLINE AND UTILIZATION
# The core is 1.2 times as tall as wide. At the floorplan the netlist, scan
# flops included and taps left out, fills 52% of it. Placement adds port and
# repair buffers, within the placement density.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.2) > 0.01} {
  fault [format "core is %.3f times as tall as wide, not 1.2" $aspect]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [microns [$die dx]] [microns [$die dy]]]
puts [format "utilization: %.1f%% at the %s stage, taps and fillers left out" $utilization $stage]
if {$stage eq "floorplan" && abs($utilization - 52.0) > 0.5} {
  fault [format "starting utilization is %.1f%%, not 52%%" $utilization]
}
if {$stage eq "placed" && $utilization > 100.0 * [dict get $settings PLACE_DENSITY]} {
  fault [format "utilization %.1f%% exceeds the placement density" $utilization]
}

# RESERVED BAND
# An M6 obstruction covers the lowest third, which keeps the router out, and
# no M6 strap or pin of the tile lies in it.
set band_top [expr {[$die yMin] + [$die dy] / 3}]
set m6 [[[ord::get_db] getTech] findLayer M6]
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
      && [$box yMin] <= [$die yMin] && abs([$box yMax] - $band_top) <= 64} {
    set covered 1
  }
}
if {!$covered} {
  fault "no M6 obstruction covers the reserved band"
}

set straps {M5 {} M6 {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M6" && [$box yMin] < $band_top} {
        fault "[$net getName] has an M6 strap in the band"
      }
      if {$layer in {M5 M6}} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Once routed, no signal wire lies on M6 in the band or above M6 anywhere.
if {$stage eq "routed"} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set in_band {}
  set above {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level == [$m6 getRoutingLevel] && [$shape yMin] < $band_top} {
        lappend in_band [$net getName]
      } elseif {$level > [$m6 getRoutingLevel]} {
        lappend above [$net getName]
      }
    }
  }
  set in_band [lsort -unique $in_band]
  set above [lsort -unique $above]
  if {[llength $in_band]} {
    fault "[llength $in_band] nets have M6 wire in the band, such as [lindex $in_band 0]"
  }
  if {[llength $above]} {
    fault "[llength $above] nets have wire above M6, such as [lindex $above 0]"
  }
  puts "routing: [llength $in_band] nets on M6 in the band, [llength $above] above M6"
}

# M5 straps of each rail cover at least 3.5% of the width in the band.
foreach supply {VDD VSS} {
  set width 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < $band_top && [$box yMax] > $band_top} {
        incr width [$box dx]
      }
    }
  }
  set coverage [expr {100.0 * $width / [$core dx]}]
  puts [format "band: %s M5 straps cover %.2f%% of the width" $supply $coverage]
  if {$coverage < 3.5} {
    fault [format "%s M5 straps cover %.2f%% of the band, under 3.5%%" $supply $coverage]
  }
}

# PINS
# Link pins face each other in lattice order on M4 and M6, spine pins and clk
# lie on the bottom edge and the ring and scan pins on the top, all on M5,
# and no pin touches a strap of its layer.
proc pin_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fault "no port $name"
    return {}
  }
  set boxes [$bterm getBPins]
  if {[llength $boxes] != 1 || [llength [[lindex $boxes 0] getBoxes]] != 1} {
    fault "port $name has no single pin shape"
    return {}
  }
  set box [lindex [[lindex $boxes 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc bus_width {name} {
  set width 0
  while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_of $name] layer x0 y0 x1 y1
  if {$layer eq ""} {
    continue
  }
  if {$x0 == [$die xMin]} {
    set side left
  } elseif {$x1 == [$die xMax]} {
    set side right
  } elseif {$y0 == [$die yMin]} {
    set side bottom
  } elseif {$y1 == [$die yMax]} {
    set side top
  } else {
    set side inside
  }
  dict incr sides $side
  switch -glob $name {
    link_l_* { set wanted {left {M4 M6}} }
    link_r_* { set wanted {right {M4 M6}} }
    spine_* - clk { set wanted {bottom M5} }
    ring_* - scan_* - clk_ring { set wanted {top M5} }
    default { set wanted {none none} }
  }
  lassign $wanted wanted_side wanted_layers
  if {$side ne $wanted_side || $layer ni $wanted_layers} {
    fault "pin $name is on the $side edge on $layer"
  }
  if {$layer eq "M6" && $y0 < $band_top} {
    fault "pin $name is on M6 in the band"
  }
  foreach strap [dict get $straps [expr {$layer eq "M5" ? "M5" : "M6"}]] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$layer in {M5 M6} && $x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1} {
      fault "pin $name touches a strap"
    }
  }
}
puts "pins by edge: $sides"

set width [bus_width link_l_in]
if {$width == 0 || [bus_width link_l_out] != $width || [bus_width link_r_in] != $width || [bus_width link_r_out] != $width} {
  fault "link buses are not all $width bits"
}
set left [list link_l_boundary]
set right [list link_r_boundary]
for {set bit 0} {$bit < $width} {incr bit} {
  lappend left "link_l_in\[$bit\]" "link_l_out\[$bit\]"
  lappend right "link_r_out\[$bit\]" "link_r_in\[$bit\]"
}
set last -1
foreach left_name $left right_name $right {
  lassign [pin_of $left_name] left_layer - left_y0
  lassign [pin_of $right_name] right_layer - right_y0
  if {$left_layer ne $right_layer || $left_y0 != $right_y0} {
    fault "$left_name and $right_name do not face each other"
  }
  if {$left_y0 ne "" && $left_y0 <= $last} {
    fault "$left_name is out of lattice order"
  }
  set last $left_y0
}

# SCAN
# Every flop but the synchronizers' first stages is a scan flop, and once
# placed each of the four chains runs from scan_in to scan_out. A chain is
# followed from each QN, through buffers and inverters, to the SI pins and
# scan outputs that it reaches, which must be exactly one.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_successors [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set first_stage [regexp {\.meta(\$|\[|$)} [$inst getName]]
  if {[string match SDFH* $master] && $first_stage} {
    fault "synchronizer first stage [$inst getName] is a scan flop"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && !$first_stage} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fault "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}

set chained 0
for {set chain 0} {$chain < 4 && $stage in {placed routed}} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  set reached [scan_successors [$port getNet]]
  set length 0
  while {[llength $reached] == 1 && ![string match scan_out* [lindex $reached 0]]} {
    incr length
    if {$length > $scan_flops} {
      break
    }
    set reached [scan_successors [[[lindex $reached 0] findITerm QN] getNet]]
  }
  set end [expr {[llength $reached] == 1 ? [lindex $reached 0] : "nothing"}]
  puts "scan: chain $chain holds $length flops and ends at $end"
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr chained $length
}
if {$stage in {placed routed} && $chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops are in chains"
}

# SPARES
# Once placed, every island holds its own tie cells, every spare input but the
# flop's clock sits on one of them, the gates and ties are dont_touch, and
# the flop is not, since the tree builder must reach it.
if {$stage in {placed routed}} {
  set islands {}
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    incr spares
    if {![regexp {^(spare_\d+_\d+)_[a-z0-9]+} $name -> island]} {
      fault "spare $name is not named spare_COLUMN_ROW_KIND"
      continue
    }
    dict incr islands $island
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {$flop == [$inst isDoNotTouch]} {
      fault "spare $name [expr {$flop ? {is} : {is not}}] dont_touch"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      fault "spare $name is not placed"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fault "spare input $name/$pin is open"
      } elseif {$flop && $pin eq "CLK"} {
        set driver [$net getFirstOutput]
        set tied [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
        if {![llength [$net getBTerms]] && ($driver eq "NULL" || $tied)} {
          fault "spare flop $name has no clock on [$net getName]"
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ${island}_tie* [[$driver getInst] getName]]} {
          fault "spare input $name/$pin is not tied in its island"
        }
      }
    }
  }
  puts "spares: $spares cells in [dict size $islands] islands"
  if {!$spares} {
    fault "no spare cells"
  }
}

# RESULT
foreach text $faults {
  puts "FAIL: $text"
}
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed"
