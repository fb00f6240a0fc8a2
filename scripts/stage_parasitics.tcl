foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# PARASITICS
# Estimated as the flow's repair estimated them at this stage, and written
# out so that another timer can read exactly the same values.
foreach script $::env(STAGE_RC) {
  source $script
}
if {$::env(STAGE_KIND) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(STAGE_SPEF)
} elseif {$::env(STAGE_KIND) eq "global_routing"} {
  estimate_parasitics -global_routing -spef_file $::env(STAGE_SPEF)
} else {
  error "stage parasitics: STAGE_KIND is placement or global_routing, not $::env(STAGE_KIND)"
}
write_def $::env(STAGE_DEF)
