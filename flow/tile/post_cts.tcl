source $::env(REPAIR_SCENES)

# CONSTRAINTS
# Each corner takes the port delays that the sign-off resolves on this
# placement, each against its own reference register.
set ::clock_tree_built 1
time_as_signoff -placement cts_before
load_resolved_scenes cts_before

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
time_as_signoff -placement cts_after
restore_flow_constraints
estimate_parasitics -placement
