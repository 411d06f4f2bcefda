# SPEED GRADE
# The crossing bounds follow the level's core period, which the level gives in ps through CORE_PERIOD_PS.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "shift.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes both resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The map SRAM has a single typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports ch_erasure*]

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE_CLK: SCAN CHAINS 0 TO 18
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# CORE_CLK: RESET
# The tester drives core_rst_n on core_clk while test_mode bypasses the synchronizer, so it is timed like a scan input.
set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# CORE_CLK: FUNCTIONAL PORTS
# These ports are idle during shift and keep their functional budgets.
set_input_delay {*}$core_outside -max 425 [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {adc_valid adc_data[*]}]
set_output_delay {*}$core_outside -max 375 [get_ports {blk_valid blk_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {blk_valid blk_data[*]}]
set_input_delay {*}$core_outside -max 515 [get_ports ch_strobe*]
set_input_delay {*}$core_outside -min 0 [get_ports ch_strobe*]
set_output_delay {*}$core_outside -max 515 [get_ports ch_erasure*]
set_output_delay {*}$core_outside -min 0 [get_ports ch_erasure*]

# RING_CLK: SCAN CHAIN 19
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# RING_CLK: RESET
# As for core_rst_n, the tester drives ring_rst_n on ring_clk past the synchronizer.
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# RING_CLK: REGISTER RING
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# The tester runs both clocks at one period but not in phase. The crossings keep the grade's functional bound of one
# core period, which the layout meets for the functional mode anyway, so that shift asks nothing new of them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound from the core side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the two tester clocks has no meaning, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold from ring_clk into core_clk, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Through the test bypass the tester's core_rst_n also reaches the ring side's core-reset synchronizer.
# Its bound is the 2 ns input budget plus one core period of the grade, in place of the register bound above.
set_max_delay [expr {2000 + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ring_clk]
