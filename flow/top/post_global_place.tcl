source [file join $::env(TOP_HOME) scan_stitch.tcl]
source [file join $::env(TOP_HOME) .. spares spares.tcl]
