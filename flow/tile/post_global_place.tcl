source [file join [file dirname [info script]] .. scan stitch.tcl]
source [file join [file dirname [info script]] .. spares spares.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
