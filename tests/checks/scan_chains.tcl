# NETLIST
foreach lef $::env(CHAIN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CHAIN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHAIN_TOP)

set block [ord::get_db_block]

# CELL ROLES
# Buffers, hold buffers and inverters may stand between two flops of a chain.
proc role {master} {
  switch -glob -- $master {
    SDFH* { return flop }
    BUF* - HB* { return buffer }
    INV* { return inverter }
    default { return other }
  }
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# The flop SI pins and scan outputs that a net reaches through buffers and
# inverters, each as {kind name inversion}.
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversion
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role [[$inst getMaster] getName]] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop [$inst getName] $inversion]
          }
        }
        buffer - inverter {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            set step [expr {[role [[$inst getMaster] getName]] eq "inverter"}]
            lappend queue [list $next [expr {$inversion ^ $step}]]
          }
        }
      }
    }
  }
  return $found
}

# CHAINS
set errors 0
set chained [dict create]
set table {}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$chains == 0} {
  puts "scan_chains: ERROR no scan_in ports"
  exit 1
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops {}
  set inversion 0
  set end ""
  while {$net ne "NULL"} {
    set next [reached $net]
    if {[llength $next] != 1} {
      puts "scan_chains: ERROR chain $chain forks or stops after [llength $flops] flops at [$net getName]: $next"
      incr errors
      break
    }
    lassign [lindex $next 0] kind name step
    set inversion [expr {$inversion ^ $step}]
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $chained $name]} {
      puts "scan_chains: ERROR chain $chain meets $name a second time"
      incr errors
      break
    }
    dict set chained $name $chain
    lappend flops $name
    set inst [$block findInst $name]
    set inversion [expr {$inversion ^ 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan_chains: ERROR chain $chain ends at $end"
    incr errors
    continue
  }
  if {![llength $flops]} {
    puts "scan_chains: ERROR chain $chain holds no flop"
    incr errors
    continue
  }
  puts [format "scan_chains: chain %2d holds %4d flops, %s" $chain [llength $flops] \
    [expr {$inversion ? "inverting" : "not inverting"}]]
  lappend table [list $chain [llength $flops] $inversion [lindex $flops 0] [lindex $flops end]]
}

# FLOPS OUTSIDE THE CHAINS
# Spare flops stand outside the chains until a fix uses them.
set loose {}
set plain 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)spare_} [$inst getName]]} {
    incr spares
  } elseif {[role $master] eq "flop"} {
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
if {[llength $loose]} {
  puts "scan_chains: ERROR [llength $loose] scan flops on no chain, such as [lrange $loose 0 4]"
  incr errors
}
puts "scan_chains: [dict size $chained] scan flops in $chains chains, $plain plain flops and $spares spare cells\
  outside them"

# TABLE
# One line a chain: index, flops, inversion, first and last flop.
set file [open $::env(CHAIN_TABLE) w]
foreach row $table {
  puts $file [join $row " "]
}
close $file

if {$errors} {
  puts "scan_chains: FAIL, $errors errors"
  exit 1
}
puts "scan_chains: PASS"
