name,figure,value
jawfish_ind,bench_alignment_error_samples,1
jawfish_ind,bench_latency_cycles,20
jawfish_ind,bench_samples_per_cycle,4
jawfish_ind,cell_area_um2,5186.15
jawfish_ind,core_area_um2,26094.7
jawfish_ind,die_area_um2,27549.9
jawfish_ind,excepted_endpoints,2251
jawfish_ind,exceptions,19
jawfish_ind,hold_slack_ns,0.011141
jawfish_ind,max_delays_ns,3.882
jawfish_ind,period_ns,0.941
jawfish_ind,power_mw,37.2689
jawfish_ind,setup_slack_ns,0.083757
jawfish_ind,synth_cells,26729
jawfish_ind,timed_endpoints,50985
jawfish_ind,wire_length_um,188637
jawfish_ind_1g2,bench_alignment_error_samples,1
jawfish_ind_1g2,bench_latency_cycles,20
jawfish_ind_1g2,bench_samples_per_cycle,4
jawfish_ind_1g2,cell_area_um2,5242.97
jawfish_ind_1g2,core_area_um2,26094.7
jawfish_ind_1g2,die_area_um2,27549.9
jawfish_ind_1g2,excepted_endpoints,2251
jawfish_ind_1g2,exceptions,19
jawfish_ind_1g2,hold_slack_ns,0.010506
jawfish_ind_1g2,max_delays_ns,3.666
jawfish_ind_1g2,period_ns,0.833
jawfish_ind_1g2,power_mw,42.0629
jawfish_ind_1g2,setup_slack_ns,0.065831
jawfish_ind_1g2,synth_cells,27149
jawfish_ind_1g2,timed_endpoints,50991
jawfish_ind_1g2,wire_length_um,188908
jawfish_ind_6ch,bench_alignment_error_samples,1
jawfish_ind_6ch,bench_latency_cycles,20
jawfish_ind_6ch,bench_samples_per_cycle,4
jawfish_ind_6ch,cell_area_um2,4507.19
jawfish_ind_6ch,core_area_um2,21265.8
jawfish_ind_6ch,die_area_um2,22581.5
jawfish_ind_6ch,excepted_endpoints,1759
jawfish_ind_6ch,exceptions,19
jawfish_ind_6ch,hold_slack_ns,0.010781
jawfish_ind_6ch,max_delays_ns,3.882
jawfish_ind_6ch,period_ns,0.941
jawfish_ind_6ch,power_mw,30.8084
jawfish_ind_6ch,setup_slack_ns,0.083154
jawfish_ind_6ch,synth_cells,23310
jawfish_ind_6ch,timed_endpoints,43345
jawfish_ind_6ch,wire_length_um,170765
