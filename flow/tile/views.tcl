set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set top [[ord::get_db_block] getName]

# TIMING VIEW OF THE PLACED TILE
# CI's views of the placed tile have ideal clocks and wires estimated from
# the placement. The constraints measure the mean clock arrival as they are
# read. The routed tile's Liberty is written elsewhere, so a routed session
# writes the abstract alone.
if {$::env(VIEW_STAGE) eq "placed"} {
  set ::SIGNOFF_MODE func
  source $::env(VIEW_RC)
  set ::clock_tree_built 0
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
  write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top \
    $folder/${top}_[string tolower $corner].lib
}

# ABSTRACT
# The tile's layers are closed over the whole die, but M6 opens over the
# reserved band, where the top routes its spine.
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] plan.tcl]
  set lef $folder/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set file [open $lef]
  set text [read $file]
  close $file
  set obstructions [string first "\n  OBS" $text]
  set pins [string range $text 0 $obstructions]
  set closed [string range $text [expr {$obstructions + 1}] end]
  set band [format %.3f $::tile::band_top]
  set opened [regsub {(LAYER M6 ;\s+RECT\s+\S+\s+)(\S+)(\s+\S+\s+\S+\s+;)} $closed "\\1$band\\3" closed]
  if {$obstructions < 0 || $opened != 1} {
    error "views: no M6 obstruction to open over the band in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $pins$closed
  close $file
}
