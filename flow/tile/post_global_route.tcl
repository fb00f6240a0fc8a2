source $::env(REPAIR_SCENES)

# CONSTRAINTS
# The clock nets now have routes, which move the mean clock arrival, so the
# port delays are resolved again for each corner before the repair.
set ::clock_tree_built 1
time_as_signoff -global_routing grt_before
load_resolved_scenes grt_before
estimate_parasitics -global_routing

# REPAIR
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# FULL ROUTE
# Every net is routed again from the repaired placement. Where timed routes
# still pass a full edge over the spine logic, the nets are routed once more
# without timing. Each route leaves a marker on every edge over the reserve
# that pre_global_route.tcl keeps for detailed routing.
set block [ord::get_db_block]
foreach critical {10 0} {
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_iterations 30 -critical_nets_percentage $critical \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
  set markers [$block findMarkerCategory "Global route"]
  set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  if {$overflow == 0} {
    break
  }
}

# OVERFLOW
# Detailed routing starts only where no edge needs more tracks than it has.
# An edge that uses part of the reserve but still has a free track is named
# and let through, and detailed routing and the sign-off's routing checks
# judge it. A marker whose figures can't be read stops the flow.
set short 0
if {$overflow > 0} {
  foreach category [$markers getMarkerCategories] {
    foreach marker [$category getMarkers] {
      set comment [$marker getComment]
      if {![regexp {capacity:(\d+) usage:(\d+)} $comment -> capacity usage]} {
        error "global route: unreadable marker in [$category getName]: $comment"
      }
      set box [$marker getBBox]
      puts [format "global route: %s at (%.2f, %.2f) um, %d of %d tracks" [$category getName] \
        [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}] \
        $usage $capacity]
      if {$usage > $capacity} {
        incr short
      }
    }
  }
}
if {$short > 0} {
  error "global route: $short gcell edges short of tracks"
}
puts "global route: no gcell edge short of tracks, $overflow into the reserve"
time_as_signoff -global_routing grt_after
restore_flow_constraints
estimate_parasitics -global_routing
