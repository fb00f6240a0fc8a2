foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# EXTRACTION
# The extraction takes the via resistances from the cut layers, which the
# level's wire values set, as the sign-off sets them before its own.
foreach script $::env(ECO_RC) {
  source $script
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $::env(ECO_SPEF)
write_db $::env(ECO_ODB)
