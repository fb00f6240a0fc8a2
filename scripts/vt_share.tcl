read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells by threshold flavour from the master's suffix (_SL, _L, _R). Taps,
# fill and decap serve no logic and are left out of the count, and so are the
# tiles and SRAMs of the top, which are counted on their own.
set counts {SLVT 0 LVT 0 RVT 0}
set areas {SLVT 0.0 LVT 0.0 RVT 0.0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -regexp -matchvar flavour $name {
    {_SL$} { set vt SLVT }
    {_L$} { set vt LVT }
    {_R$} { set vt RVT }
    default { error "vt share: no threshold flavour in $name" }
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "vt share: no standard cells in $::env(CHECK_DB)"
}
foreach vt {SLVT LVT RVT} {
  puts [format "%-4s %6d cells %5.1f%%  %7.1f um2 %5.1f%%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
    [expr {100.0 * [dict get $areas $vt] / $cell_area}]]
}
puts [format "cells %d, area %.1f um2" $total $cell_area]

# A lower limit can be set to see the check fail, never a higher one.
set limit 32.0
if {[info exists ::env(VT_SHARE_LIMIT)]} {
  set limit [expr {min($limit, double($::env(VT_SHARE_LIMIT)))}]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "SLVT share %.1f%% of cells, limit %g%%" $share $limit]
if {$share > $limit} {
  puts "vt share: over the limit"
  exit 1
}
