source $::env(REPAIR_SCENES)

# SPARE FLOPS
# Each joins the nearest leaf net behind a clock gate, before the timing
# repair sees the loads. Every register lies within 12.5 um of an island, so
# a flop more than 15 um from every gated register means a fault.
source [file join [file dirname [info script]] .. spares spare_clocks.tcl]
spare_clocks_attach spare_ 15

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
