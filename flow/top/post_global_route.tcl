# ROUTER SETTINGS
# Settings that only the router knows come from tools/.
source $::env(TOP_ROUTER_SETTINGS)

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
repair_timing_helper {*}$::env(TOP_REPAIR_ARGS)
detailed_placement
check_placement -verbose

# FULL ROUTE
# Every net is routed again from the repaired placement, and detailed routing
# starts only from routes that leave no edge over capacity.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity"
}
puts "global route: no gcell edge over capacity"
time_as_signoff -global_routing grt_after
restore_flow_constraints
estimate_parasitics -global_routing
