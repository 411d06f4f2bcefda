# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] clone_flags.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
