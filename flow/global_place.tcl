# AFTER GLOBAL PLACEMENT
# Port registers move first, so that the spare clusters cover them where they stand. The spares come before the
# clones, so that the stitch at the end of the flag clones puts their flops on the chains.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] clone_flags.tcl]
