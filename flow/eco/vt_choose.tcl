set step $::env(VT_STEP)
set folder $::env(VT_DIR)
set corner $::env(VT_CORNER)
set swaps_file $::env(VT_SWAPS)

foreach lib $::env(VT_LIBS) {
  read_liberty $lib
}
read_db $folder/vt.odb
read_spef $folder/vt.spef

# CONSTRAINTS
# Read as the ECO stage's timing sessions read them, so that the port
# budgets resolve against this corner's reference register.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VT_MODE)
set ::SIGNOFF_CORNER $corner
source $::env(VT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $folder/vt.spef

set block [ord::get_db_block]

proc threshold {name} {
  if {[regexp {_(SL|L|R)$} $name -> suffix]} {
    return $suffix
  }
  return ""
}

# Names keep the backslashes of their escaped brackets, which a Tcl list
# would take away, so the lists are split on white space.
proc read_list {path fields} {
  set lines {}
  if {![file exists $path]} {
    return $lines
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    if {[llength $words] != $fields} {
      error "vt swap: unreadable line in $path: $line"
    }
    lappend lines $words
  }
  close $file
  return $lines
}

proc write_list {path lines} {
  set file [open $path.new w]
  foreach line $lines {
    puts $file $line
  }
  close $file
  file rename -force $path.new $path
}

proc swap {inst master} {
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "vt swap: [$inst getName] could not take $master"
  }
}

# FRESH TIMING
# After swaps, the timer's incremental update left stale arrivals behind:
# once a batch of 2,783 cells had gone back, the worst setup slack read
# -768.1 ps at the detector's clock gate enable, whose full path report
# gives +573.8 ps and whose input delay counts from a register's clock pin.
# Every batch after it was then refused. So every slack is read only after
# all arrivals are found again, which costs about one full timing.
proc fresh_timing {} {
  sta::arrivals_invalid
}

proc setup_wns {} {
  fresh_timing
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc hold_wns {} {
  fresh_timing
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

# The caller makes the timing fresh before a pass over the cells.
proc cell_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
# Clock tree cells, clock gates and cells that are not to be touched keep
# their masters. A cell on a clock net counts as clock tree, unless it is a
# register taking the clock.
set flops $::env(VT_FLOPS)
set candidates {}
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [threshold $name] eq ""} continue
  if {[$inst isDoNotTouch] || [string match ICG* $name]} continue
  if {[$master isSequential] && !$flops} continue
  set timed {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal] || ![$master isSequential]} {
        set clocked 1
      }
      continue
    }
    lappend timed [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {$clocked || ![llength $timed]} continue
  lappend candidates $inst
  dict set pins $inst $timed
}

# CHOSEN SWAPS
# The hold and leakage steps start from the list that the setup step left,
# and check that each cell still has the master the list names.
set original {}
foreach line [expr {$step eq "setup" ? {} : [read_list $swaps_file 3]}] {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $pins $inst] || [[$inst getMaster] getName] ne $from} {
    error "vt swap: $name is no candidate $from"
  }
  dict set original $inst $from
  swap $inst $to
}

proc swap_list {original} {
  set lines {}
  dict for {inst name} $original {
    set now [[$inst getMaster] getName]
    if {$now ne $name} {
      lappend lines "[$inst getName] $name $now"
    }
  }
  lsort -index 0 $lines
}

# CELLS BESIDE A HOLD PATH
# A swapped cell can take a hold path down without a pin of its own under
# the margin: a lighter load on a net of the path speeds the path's driver,
# and a register on the clock net of the path's start or end moves that
# clock's arrival. A routed tile at 5.99 ps went to 5.82 ps so, through a
# register's output net to the next register's scan input. Every swapped
# cell on such a net of a path under the margin is returned.
proc beside_hold_paths {margin original} {
  set nets {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_nets -quiet -of_objects $pin} net] || ![llength $net] || $net eq "NULL"} continue
      dict set nets [get_full_name $net] $net
    }
    set end [get_property $path endpoint]
    if {![catch {get_cells -quiet -of_objects $end} cell] && [llength $cell]} {
      foreach clock [get_pins -quiet [get_full_name $cell]/CLK] {
        set net [get_nets -quiet -of_objects $clock]
        if {[llength $net] && $net ne "NULL"} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  set found {}
  dict for {name net} $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [dict exists $original $inst] && [[$inst getMaster] getName] ne [dict get $original $inst]} {
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

# HOLD AT THE FAST CORNER
# Every candidate that has a pin under the hold margin is kept from moving in
# later rounds, and a swapped one goes back. A design already under the
# margin before the swap may not get worse by more than 0.05 ps, as for
# setup: a routed tile at 2.31 ps failed on a change below 0.05 ps with no
# swapped cell under the margin.
if {$step eq "hold"} {
  set hold_margin $::env(VT_HOLD_MARGIN)
  set floor_file $folder/hold_floor.txt
  if {![file exists $floor_file]} {
    if {[dict size $original]} {
      error "vt swap: no hold floor in $folder before the first swap"
    }
    set file [open $floor_file w]
    puts $file [hold_wns]
    close $file
  }
  set file [open $floor_file]
  set hold_before [string trim [read $file]]
  close $file
  set hold_floor [expr {$hold_before < $hold_margin ? $hold_before - 0.05 : $hold_margin}]

  set kept {}
  foreach line [read_list $::env(VT_KEEP) 1] {
    dict set kept [lindex $line 0] 1
  }
  set dropped 0
  set vetoed 0
  while 1 {
    fresh_timing
    set offenders {}
    foreach inst $candidates {
      if {[cell_slack [dict get $pins $inst] min] < $hold_margin} {
        lappend offenders $inst
      }
    }
    foreach inst [beside_hold_paths $hold_margin $original] {
      lappend offenders $inst
    }
    set reverted 0
    foreach inst $offenders {
      set name [$inst getName]
      if {![dict exists $kept $name]} {
        dict set kept $name 1
        incr vetoed
      }
      if {[dict exists $original $inst] && [[$inst getMaster] getName] ne [dict get $original $inst]} {
        swap $inst [dict get $original $inst]
        incr reverted
      }
    }
    incr dropped $reverted
    if {!$reverted} break
  }
  set hold_after [hold_wns]
  if {$hold_after < $hold_floor} {
    error "vt swap: hold at $corner is [format %.1f $hold_after] ps after the swaps, under the floor of\
      [format %.1f $hold_floor] ps, with no swapped cell under the margin"
  }
  write_list $::env(VT_KEEP) [lsort [dict keys $kept]]
  write_list $folder/dropped.txt $dropped
  write_list $swaps_file [swap_list $original]
  puts "vt swap: hold at $corner [format %.1f $hold_before] ps before, [format %.1f $hold_after] ps after\
    [dict size $original] swaps, $dropped dropped, $vetoed more cells kept"
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 10 -format end
  exit
}

# SETUP AT THE SLOW CORNER
# A cell is moved only while every path through it keeps the setup margin.
# A design already under the margin may not get worse by more than 0.05 ps.
# A move ends once 16 single cells in a row have gone back. Before the
# timing was made fresh, a tile at 12.5 ps, under its 20 ps margin, sent
# back single cells one by one, 1,900 of them in 23 minutes, every one on a
# stale reading.
if {$step eq "setup"} {
  set kept {}
  foreach line [read_list $::env(VT_KEEP) 1] {
    dict set kept [lindex $line 0] 1
  }
  set setup_margin $::env(VT_SETUP_MARGIN)
  set setup_before [setup_wns]
  set setup_floor [expr {$setup_before < $setup_margin ? $setup_before - 0.05 : $setup_margin}]
  set free {}
  foreach inst $candidates {
    if {![dict exists $kept [$inst getName]]} {
      lappend free $inst
    }
    dict set original $inst [[$inst getMaster] getName]
  }
  puts "vt swap: setup at $corner [format %.1f $setup_before] ps before, [llength $candidates] candidates,\
    [dict size $kept] kept"

  proc to_master {inst to} {
    regsub {_(SL|L|R)$} [[$inst getMaster] getName] _$to
  }

  # GREEDY SWAP
  # Each move runs over the cells with the most setup slack first, in
  # batches that are timed as a whole, because a timing update after a batch
  # costs about as much as a full timing. Cells that then miss the margin go
  # back. A batch that leaves the design under its floor goes back whole and
  # is tried again in halves. Otherwise each batch doubles, up to 16 times
  # the first.
  set batch_min $::env(VT_BATCH)
  set batch_max [expr {16 * $batch_min}]
  foreach move $::env(VT_MOVES) {
    lassign [split $move :] from to
    fresh_timing
    set ranked {}
    foreach inst $free {
      if {[threshold [[$inst getMaster] getName]] ne $from} continue
      set slack [cell_slack [dict get $pins $inst] max]
      if {$slack < $setup_margin} continue
      lappend ranked [list $inst $slack]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set queue [lmap entry $ranked {lindex $entry 0}]
    set size $batch_min
    set moved 0
    set updates 0
    set refused 0
    while {[llength $queue] && $refused < 16} {
      set batch [lrange $queue 0 $size-1]
      set queue [lrange $queue $size end]
      foreach inst $batch {
        swap $inst [to_master $inst $to]
      }
      incr updates
      puts "vt batch: $updates, [llength $batch] cells, [llength $queue] left"
      flush stdout
      fresh_timing
      set missed {}
      foreach inst $batch {
        if {[cell_slack [dict get $pins $inst] max] < $setup_margin} {
          lappend missed $inst
        }
      }
      foreach inst $missed {
        swap $inst [to_master $inst $from]
      }
      if {[llength $batch] && [setup_wns] < $setup_floor} {
        foreach inst $batch {
          swap $inst [to_master $inst $from]
        }
        if {[llength $batch] > 1} {
          set queue [concat $batch $queue]
          set size [expr {max(1, [llength $batch] / 2)}]
        } else {
          incr refused
        }
        continue
      }
      set refused 0
      incr moved [expr {[llength $batch] - [llength $missed]}]
      set size [expr {min($batch_max, 2 * $size)}]
    }
    puts "vt swap: $from to $to, [llength $ranked] cells with slack, $moved moved in $updates batches,\
      [llength $queue] left untried, setup [format %.1f [setup_wns]] ps"
  }

  set lines [swap_list $original]
  write_list $swaps_file $lines
  puts "vt swap: setup at $corner [format %.1f $setup_before] ps before, [format %.1f [setup_wns]] ps after,\
    [llength $lines] swaps"
  report_worst_slack -max -digits 1
  report_checks -path_delay max -group_path_count 10 -format end
  exit
}

if {$step ne "leakage"} {
  error "vt swap: unknown step $step"
}

# LEAKAGE
# Each cell's leakage at this corner, summed by threshold and by kind (flop
# or logic), without the swaps and with them.
proc dict_value {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc leakage_table {block} {
  set table {}
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set vt [threshold [$master getName]]
    if {[$master getType] ne "CORE" || $vt eq ""} continue
    set kind [expr {[$master isSequential] ? "flop" : "logic"}]
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
    dict incr table "$kind $vt count"
    dict set table "$kind $vt leakage" [expr {[dict_value $table "$kind $vt leakage"] + $power}]
  }
  return $table
}

proc leakage_total {table} {
  set total 0.0
  dict for {key value} $table {
    if {[string match "* leakage" $key]} {
      set total [expr {$total + $value}]
    }
  }
  return $total
}

set leakage_after [leakage_table $block]
set setup_after [setup_wns]
set hold_after [hold_wns]
dict for {inst name} $original {
  swap $inst $name
}
set leakage_before [leakage_table $block]
set setup_before [setup_wns]
set hold_before [hold_wns]

set file [open $folder/leakage.txt w]
puts $file [format "%-6s %-3s %8s %8s %12s %12s" kind vt before after "before mW" "after mW"]
foreach kind {logic flop} {
  foreach vt {SL L R} {
    set key "$kind $vt"
    puts $file [format "%-6s %-3s %8d %8d %12.5f %12.5f" $kind $vt \
      [dict_value $leakage_before "$key count"] [dict_value $leakage_after "$key count"] \
      [expr {1e3 * [dict_value $leakage_before "$key leakage"]}] \
      [expr {1e3 * [dict_value $leakage_after "$key leakage"]}]]
  }
}
set total_before [leakage_total $leakage_before]
set total_after [leakage_total $leakage_after]
puts $file [format "total %.5f mW before, %.5f mW after" [expr {1e3 * $total_before}] [expr {1e3 * $total_after}]]
puts $file [format "%s setup %.1f ps before, %.1f ps after, hold %.1f ps before, %.1f ps after" \
  $corner $setup_before $setup_after $hold_before $hold_after]
close $file
puts "vt swap: leakage at $corner [format %.5f [expr {1e3 * $total_before}]] mW before,\
  [format %.5f [expr {1e3 * $total_after}]] mW after [dict size $original] swaps"
