# SPEED GRADE
# Both grades read this file, and the level gives the core period in ps through CORE_PERIOD_PS. Each port budget
# is the same share of the period in both grades, and the scan ports of the core chains get half a period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
switch -- $core_period {
  941 {lassign {425 375 515 470} adc_budget blk_budget ch_budget scan_budget}
  833 {lassign {376 332 456 416} adc_budget blk_budget ch_budget scan_budget}
  default {error "func.sdc: no port budgets for a core period of $core_period ps"}
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds every scan mux on its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes both resets through their synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# CORE_CLK: SAMPLES IN
set_input_delay {*}$core_outside -max $adc_budget [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {adc_valid adc_data[*]}]

# CORE_CLK: BLANKED SAMPLES OUT
set_output_delay {*}$core_outside -max $blk_budget [get_ports {blk_valid blk_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {blk_valid blk_data[*]}]

# CORE_CLK: CHANNEL STROBES AND ERASURES
set_input_delay {*}$core_outside -max $ch_budget [get_ports ch_strobe*]
set_input_delay {*}$core_outside -min 0 [get_ports ch_strobe*]
set_output_delay {*}$core_outside -max $ch_budget [get_ports ch_erasure*]
set_output_delay {*}$core_outside -min 0 [get_ports ch_erasure*]

# CORE_CLK: SCAN CHAINS 0 TO 18
# Scan ports carry no data in this mode. They get half a period each way so that the stitched chain ends stay timed for setup and hold.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# CORE_CLK: RESET
# core_rst_n is asynchronous. The zero delay on its own clock only gives its path a start, and the bound below replaces the period.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# The pin enters a two-flop synchronizer, and its wire there is held to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked on the asynchronous pin, since the synchronizer takes either arrival.
set_false_path -hold -from [get_ports core_rst_n]

# RING_CLK: REGISTER RING
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RING_CLK: SCAN CHAIN 19
# As for the core chains, the ring chain ends get half a ring period each way.
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# RING_CLK: RESET
# ring_rst_n is asynchronous, and its zero delay on ring_clk only gives its path a start.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The pin enters a two-flop synchronizer on ring_clk, and its wire gets the same bound as core_rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is not checked on the asynchronous pin, since the synchronizer takes either arrival.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# Every crossing is a level through a two-flop synchronizer or a setting held by the commit handshake.
# One core period stays below the two core cycles that the request spends in its synchronizer, so the settings are stable when the shadows load.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and the status bits get the same bound, which keeps their skew far below one ring period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold from ring_clk into core_clk, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
