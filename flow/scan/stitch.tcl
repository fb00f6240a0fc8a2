set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAIN OF A FLOP
# The clock port behind the flop's CLK pin, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK BRANCH OF A FLOP
# The clock gate behind the flop's CLK pin, or the clock port where there is
# none. Flops of one branch share their clock tree, so a chain that stays on
# one branch needs fewer hold buffers than one that steps between branches,
# whose trees are balanced only coarsely.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock branch behind [$inst getName]"
}

# ROW ORDER
# Flops are taken in rows of about three cell rows, each row in the opposite
# direction to the one before. Within a row the flops of one clock branch
# follow each other, starting with the branch the row before ended on.
proc serpentine {flops row_height downward} {
  set rows {}
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend rows [expr {int($y / $row_height)}] [list [clock_branch $flop] $x $flop]
  }
  set order {}
  set leftward 0
  set last ""
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {$leftward} {
      set row [lreverse $row]
    }
    set branches [lsort -unique [lmap entry $row { lindex $entry 0 }]]
    if {$last in $branches} {
      set branches [concat [list $last] [lsearch -all -inline -not -exact $branches $last]]
    }
    foreach branch $branches {
      foreach entry $row {
        if {[lindex $entry 0] eq $branch} {
          lappend order [lindex $entry 2]
        }
      }
      set last $branch
    }
    set leftward [expr {!$leftward}]
  }
  return $order
}

# A chain runs down the left half of its stripe and back up the right half,
# so that it starts and ends near its pins on the far edge.
proc chain_order {flops row_height} {
  set by_x [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]]
  set half [expr {[llength $by_x] / 2}]
  set left [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set right [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  concat [serpentine $left $row_height 1] [serpentine $right $row_height 0]
}

# Nets beside a scan port are named without brackets. A timer that reads a
# tile's SPEF under an instance path can't match an escaped name such as
# scan_in[3]_inner, so that net would be timed with no wire.
proc port_net_name {bterm suffix} {
  regsub -all {\[(\d+)\]} [$bterm getName] {_\1} name
  return ${name}_$suffix
}

# PORT ENDS
# Every scan port gets a buffer of its own, as the other switching ports
# have. A new buffer starts at its pin and is legalized with the rest.
proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
  set buffer [odb::dbInst_create $block $master "scan_port_$stem"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc is_port_buffer {iterm} {
  expr {[string match BUF* [[[$iterm getInst] getMaster] getName]]}
}

# The net that a scan input drives inside the tile, past its port buffer.
proc inner_input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [port_net_name $bterm port]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_port_buffer [lindex $loads 0]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    error "scan: [$bterm getName] already drives logic"
  }
  set inner [odb::dbNet_create $block [port_net_name $bterm inner]]
  port_buffer $bterm $net $inner
  return $inner
}

# Joins the last flop of a chain to its scan output, in place of the tie
# that holds the output low in the RTL.
proc join_output {bterm last} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_port_buffer $driver]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $last
  } else {
    set tie_net $net
    $bterm disconnect
    set outer [odb::dbNet_create $block [port_net_name $bterm port]]
    $bterm connect $outer
    port_buffer $bterm $last $outer
  }
  drop_idle_tie $tie_net
}

# Removes a tie cell, and its net, once they drive nothing.
proc drop_idle_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    return
  }
  if {[llength [$net getITerms]] == 1 && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# DOMAINS
# Core flops fill chains 0 to 2, one vertical stripe each. The ring flops
# form chain 3, since the two clocks are asynchronous and a chain must not
# cross between them.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { error "scan: [$inst getName] is on no tile clock" }
  }
}
if {![llength $core_flops] || ![llength $ring_flops]} {
  error "scan: [llength $core_flops] core and [llength $ring_flops] ring flops"
}

set stripes 3
set by_x [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [centre $flop] 0] $flop }]]
set per_stripe [expr {int(ceil(double([llength $by_x]) / $stripes))}]
set row_height [expr {int(0.81 * $dbu)}]
set chains {}
for {set chain 0} {$chain < $stripes} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $per_stripe}] [expr {($chain + 1) * $per_stripe - 1}]]
  lappend chains [chain_order [lmap entry $stripe { lindex $entry 1 }] $row_height]
}
lappend chains [chain_order $ring_flops $row_height]

# STITCHING
set index 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no ports for chain $index"
  }

  set previous [inner_input_net $scan_in]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  join_output $scan_out $previous

  puts "scan: chain $index holds [llength $flops] flops"
  incr index
}

# New buffers join the supply nets by the rules of the grid.
global_connect
