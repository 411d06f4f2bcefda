proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { error "synth.tcl: $name is not set" }
  return [string trim $::env($name)]
}

set top [need DESIGN_NAME]
set out_dir [need SYNTH_DIR]
file mkdir $out_dir
set_thread_count [need NUM_CORES]

# LIBRARIES
# The slow corner's LVT cells come first and set the units. The RVT views only serve the instantiated clock gates
# and revision tie cells, and the SRAM view comes last because it is in ns and pF.
read_liberty {*}[need SYNTH_LIBS]
read_liberty {*}[need SYNTH_RVT_LIBS]
read_liberty {*}[need SYNTH_MACRO_LIBS]

# Every RVT cell is barred, and so is every flop without an SDFHx1 scan twin.
set_dont_use [list \
  *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*]
unset_dont_use ICGx1_ASAP7_75t_R

# DESIGN
read_rtl -top $top -ignore_assertions {*}[need SYNTH_RTL]

# Registers keep their names and stay even where constant or equal, so that the RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir [need SIGNOFF_SDC_DIR] [need SYNTH_SDC]

# Clock gates whose enable is constant would go without this.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if { [llength $clock_gates] } { set_dont_touch $clock_gates }

# Each revision bit keeps its tie-high and its tie-low cell, and the bit's net stays, so that a metal-only change
# can move the bit from one cell to the other.
set revision_cells [get_cells -quiet -hierarchical {*u_tie_high *u_tie_low}]
if { [llength $revision_cells] != 16 } { error "synth.tcl: [llength $revision_cells] revision tie cells, not 16" }
set_dont_touch $revision_cells
set_dont_touch [get_nets -hierarchical *g_revision*value]

# The layout flow clones the flag broadcast registers and finds them by these nets.
set flag_nets [get_nets [need SYNTH_KEEP_NETS]]
set_dont_touch $flag_nets

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_delay max -group_path_count 5 > $out_dir/synth_setup.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/synth_hold.txt
report_wns -max > $out_dir/synth_wns.txt
report_tns -max > $out_dir/synth_tns.txt
write_register_record -flat $out_dir/synth_registers.txt

write_netlist -flat $out_dir/$top.v
