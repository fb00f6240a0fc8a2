# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree that grew from the
# net it left, at the input of the buffer two levels above the leaf buffer nearest to the pin.
# The SRAM is then clocked a
# little ahead of the registers, which spares hold buffers on its inputs (they need about 50 ps
# of hold) and costs setup where there is plenty.
proc tree_leaves {root} {
  set nets [list $root]
  set leaves {}
  set parents {}
  set feeds {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
      set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
      if {[$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
      dict set feeds [$output getNet] [expr {[dict exists $parents $net] ? [dict get $parents $net] : $net}]
      dict set parents [$output getNet] $net
      set registers 0
      foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst [expr {[dict exists $feeds $net] ? [dict get $feeds $net] : $net}]
      }
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [[ord::get_db_block] getDefUnits]
foreach {pin root} $::sram_clocks {
  set sram [[$pin getInst] getName]
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach {leaf net} [tree_leaves $root] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set feed $net
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf buffer for $sram behind [$root getName]"
  }
  $pin connect $feed
  regsub -all {[^A-Za-z0-9]+} $sram _ stem
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $sram/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_$stem -net_name clknet_$stem
  puts "clock: $sram behind a buffer of its own on [$feed getName], near leaf [$best getName]"
}

# STREAM INPUT GATES
# The syndrome inputs may change right at the mean clock arrival, and the word
# and offset registers behind the stream's clock gates take their clock about
# 25 ps after it, so each input bit needed five or six hold buffers on a path
# that is also the top's worst for setup. Each of these gates is fed from the
# tree TOP_STREAM_CLOCK_LEVELS levels above its leaf buffer, so its registers
# are clocked ahead of the mean and their inputs need no hold buffers.
proc tree_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "clock: [$net getName] has no tree buffer $levels levels up"
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set net [$input getNet]
  }
  return $net
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_stream_in.* [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  set net [tree_above [$pin getNet] $::env(TOP_STREAM_CLOCK_LEVELS)]
  $pin connect $net
  puts "clock: [$inst getName] fed from [$net getName]"
}

# The offset registers of each stream sit on the ungated tree, so they get a
# buffer of their own, fed from the same level as the gates. One level higher
# took them 72.6 ps ahead of the mean arrival at SS, past the 62.5 ps that
# port registers may stand from it.
set offsets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_stream_in\.g_stream\\?\[(\d)\\?\]\.offset_held} [$inst getName] -> stream]} {
    dict lappend offsets $stream [$inst findITerm CLK]
  }
}
if {[dict size $offsets] != 4} {
  error "clock: offset registers found in [dict size $offsets] streams, not 4"
}
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
dict for {stream pins} $offsets {
  set net [tree_above [[lindex $pins 0] getNet] $::env(TOP_STREAM_CLOCK_LEVELS)]
  set buffer [odb::dbInst_create $block $master clkbuf_offset_$stream]
  set branch [odb::dbNet_create $block clknet_offset_$stream]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign {0 0} x y
  foreach pin $pins {
    $pin connect $branch
    lassign [centre [[$pin getInst] getBBox]] pin_x pin_y
    set x [expr {$x + double($pin_x) / [llength $pins]}]
    set y [expr {$y + double($pin_y) / [llength $pins]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock: [llength $pins] offset registers of stream $stream fed from [$net getName]"
}
global_connect

source $::env(REPAIR_SCENES)

# CONSTRAINTS
# Each corner takes the port delays that the sign-off resolves on this placement, each against
# its own reference register.
set ::clock_tree_built 1
time_as_signoff -placement cts_before
load_resolved_scenes cts_before

# REPAIR
estimate_parasitics -placement
repair_timing_helper {*}$::env(TOP_REPAIR_ARGS)

# RESET PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The reset ports have no input delay and
# their buffers nothing to gain, so setup repair takes them out. Each gets one back where it
# lacks it, and both are kept from later repairs.
foreach port {rst_n rst_ring_n} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_$port -net_name port_${port}_net]
    set buffer [[ord::get_db_block] findInst [get_name $buffer]]
  }
  $buffer setDoNotTouch 1
}
detailed_placement
check_placement -verbose
time_as_signoff -placement cts_after
restore_flow_constraints
estimate_parasitics -placement
