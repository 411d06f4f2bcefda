name,figure,value
jawfish_ind,bench_alignment_error_samples,1
jawfish_ind,bench_latency_cycles,20
jawfish_ind,bench_samples_per_cycle,4
jawfish_ind,cell_area_um2,5202.61
jawfish_ind,core_area_um2,26094.7
jawfish_ind,die_area_um2,27549.9
jawfish_ind,excepted_endpoints,1505
jawfish_ind,exceptions,17
jawfish_ind,hold_slack_ns,0.01178
jawfish_ind,max_delays_ns,3.882
jawfish_ind,period_ns,0.941
jawfish_ind,power_mw,37.2942
jawfish_ind,setup_slack_ns,0.051114
jawfish_ind,synth_cells,26729
jawfish_ind,timed_endpoints,33988
jawfish_ind,wire_length_um,188617
