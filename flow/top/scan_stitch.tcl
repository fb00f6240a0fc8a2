# The top's own chains 32 to 35 are stitched by location after global placement. Their inputs
# sit on the left end of the band and their outputs on the right end, so each chain sweeps the
# band from left to right. Core flops fill chains 32 to 34, one horizontal stripe each, and the
# ring flops chain 35, because the two clocks are asynchronous.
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
# The clock gate behind the flop's CLK pin, or the clock port where there is none. Flops of one
# branch share their clock tree, so a chain that stays on one branch needs fewer hold buffers
# than one that steps between branches, whose trees are balanced only coarsely.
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

# COLUMN ORDER
# Flops are taken in columns about 5 um wide, from left to right, each column in the opposite
# direction to the one before. Within a column the flops of one clock branch follow each other.
proc sweep {flops column_width} {
  set columns {}
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend columns [expr {int($x / $column_width)}] [list [clock_branch $flop] $y $flop]
  }
  set order {}
  set downward 0
  set last ""
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {$downward} {
      set column [lreverse $column]
    }
    set branches [lsort -unique [lmap entry $column { lindex $entry 0 }]]
    if {$last in $branches} {
      set branches [concat [list $last] [lsearch -all -inline -not -exact $branches $last]]
    }
    foreach branch $branches {
      foreach entry $column {
        if {[lindex $entry 0] eq $branch} {
          lappend order [lindex $entry 2]
        }
      }
      set last $branch
    }
    set downward [expr {!$downward}]
  }
  return $order
}

# Nets beside a scan port are named without brackets. A timer that reads a
# tile's SPEF under an instance path can't match an escaped name such as
# scan_in[3]_inner, so that net would be timed with no wire.
proc port_net_name {bterm suffix} {
  regsub -all {\[(\d+)\]} [$bterm getName] {_\1} name
  return ${name}_$suffix
}

# PORT ENDS
# Every scan port gets a buffer of its own, as the other switching ports have. A new buffer
# starts at its pin and is legalized with the rest.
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

# The net that a scan input drives, past a port buffer of its own.
proc inner_input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [port_net_name $bterm port]]
    $bterm connect $net
  }
  if {[llength [$net getITerms]]} {
    error "scan: [$bterm getName] already drives logic"
  }
  set inner [odb::dbNet_create $block [port_net_name $bterm inner]]
  port_buffer $bterm $net $inner
  return $inner
}

# Joins the last flop of a chain to its scan output, in place of the tie that holds the
# output low in the RTL, and removes that tie once it drives nothing.
proc join_output {bterm last} {
  set block [ord::get_db_block]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set outer [odb::dbNet_create $block [port_net_name $bterm port]]
  $bterm connect $outer
  port_buffer $bterm $last $outer
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]]} {
    return
  }
  set driver [$tie_net getFirstOutput]
  if {$driver eq "NULL"} {
    if {![llength [$tie_net getITerms]]} {
      odb::dbNet_destroy $tie_net
    }
  } elseif {[llength [$tie_net getITerms]] == 1 && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
}

# DOMAINS
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { error "scan: [$inst getName] is on no top clock" }
  }
}
if {![llength $core_flops] || ![llength $ring_flops]} {
  error "scan: [llength $core_flops] core and [llength $ring_flops] ring flops"
}

set stripes 3
set by_y [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [centre $flop] 1] $flop }]]
set per_stripe [expr {int(ceil(double([llength $by_y]) / $stripes))}]
set column_width [expr {int(5.0 * $dbu)}]
set chains {}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set members [lrange $by_y [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
  lappend chains [sweep [lmap entry $members { lindex $entry 1 }] $column_width]
}
lappend chains [sweep $ring_flops $column_width]

# STITCHING
set index 32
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
