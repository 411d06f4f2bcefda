read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells [concat {*}$::env(STAGE_REMOVED_CELLS)] $::env(STAGE_NETLIST)
