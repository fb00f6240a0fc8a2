# CLOCKS OF THE SPARE FLOPS
# A spare flop on the free-running clock is a sink that the tree builder must
# reach, wherever its island lies. At the tile that grew the tree ahead of the
# clock gates, and the flops' clock pins switched in every cycle. Here the
# flops leave the clock net before the tree is built, and once it is built
# each joins the nearest leaf net behind a clock gate: a net that a gate or a
# buffer behind one drives, and that clocks registers. The flop then switches
# only in the gate's enabled cycles, and the tree is built as if the spares
# were not there. A change that uses a spare flop moves its clock pin, in
# metal, to the leaf net of the registers it joins.
#
# spare_clocks_detach PREFIX CLOCK_PORT   before clock_tree_synthesis
# spare_clocks_attach PREFIX BOUND_UM     after it, ahead of timing repair

proc spare_clock_flops {prefix} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc spare_clocks_detach {prefix clock_port} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spare clocks: no clock net on port $clock_port"
  }
  set root [$port getNet]
  set flops [spare_clock_flops $prefix]
  if {![llength $flops]} {
    error "spare clocks: no spare flop named ${prefix}*"
  }
  foreach inst $flops {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne $root} {
      error "spare clocks: [$inst getName] is not on the clock net [$root getName]"
    }
    $clock disconnect
  }
  puts "spare clocks: [llength $flops] spare flops taken off [$root getName] before the tree"
}

# A leaf net behind a gate is found from each gate's output through the
# buffers and inverters of the tree below it.
proc spare_gated_leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set queue {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks]} {
        dict set leaves [$net getName] [list $net [$gate getName] $sinks]
      }
    }
  }
  return $leaves
}

proc spare_clocks_attach {prefix bound_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [spare_gated_leaf_nets]
  if {![dict size $leaves]} {
    error "spare clocks: no leaf net behind a clock gate"
  }
  set flops [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [spare_clock_flops $prefix]]
  set worst 0
  foreach inst $flops {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      error "spare clocks: [$inst getName] already has the clock net [[$clock getNet] getName]"
    }
    lassign [$clock getAvgXY] found x y
    if {!$found} {
      error "spare clocks: no location for the clock pin of [$inst getName]"
    }
    set best {}
    set best_distance {}
    dict for {name leaf} $leaves {
      lassign $leaf net gate sinks
      foreach sink $sinks {
        lassign [$sink getAvgXY] sink_found sx sy
        if {!$sink_found} continue
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best [list $net $gate]
        }
      }
    }
    if {$best eq ""} {
      error "spare clocks: no leaf net for [$inst getName]"
    }
    lassign $best net gate
    set distance_um [expr {double($best_distance) / $dbu}]
    if {$distance_um > $bound_um} {
      error "spare clocks: [$inst getName] lies [format %.1f $distance_um] um from the nearest gated register, above $bound_um um"
    }
    $clock connect $net
    set worst [expr {max($worst, $distance_um)}]
    puts [format "spare clocks: %s on %s behind %s, %.1f um from its nearest register" \
      [$inst getName] [$net getName] $gate $distance_um]
  }
  puts [format "spare clocks: %d spare flops on leaf nets behind clock gates, at most %.1f um from a register of the net" \
    [llength $flops] $worst]
}
