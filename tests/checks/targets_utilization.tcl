read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AREA
# Taps, fill and decap are left out. At the floorplan the cells are not yet
# placed, but they are all in the database.
set cells 0
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$cells == 0} {
  error "utilization: no standard cells in $::env(CHECK_DB)"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "%s: %d cells (%d placed), %.1f um2 in %.2f x %.2f um of core (%.1f um2)" $stage $cells $placed \
  $cell_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]

# Only the starting utilization is a target. Placement and repair add cells
# after it.
if {$stage eq "floorplan"} {
  puts [format "utilization %s %.2f%%, target 52%% within 0.5" $stage $utilization]
  if {abs($utilization - 52.0) > 0.5} {
    puts "utilization: off the target"
    exit 1
  }
} else {
  puts [format "utilization %s %.2f%%, not judged" $stage $utilization]
}
