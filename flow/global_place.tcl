# AFTER GLOBAL PLACEMENT
# The spares come first, so that the stitch at the end of the flag clones puts their flops on the chains.
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] clone_flags.tcl]
