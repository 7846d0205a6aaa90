name,figure,value
event_select,bench_decision_latency_cycles,20
event_select,bench_throughput_mhits_per_s,200
event_select,cell_area_um2,988570
event_select,core_area_um2,3.97868e+06
event_select,die_area_um2,3.98989e+06
event_select,excepted_endpoints,14
event_select,exceptions,7
event_select,hold_slack_ns,0.048754
event_select,max_delays_ns,6.6665
event_select,period_ns,6.6665
event_select,power_mw,70.5877
event_select,setup_slack_ns,0.251797
event_select,synth_cells,43893
event_select,timed_endpoints,64624
event_select,wire_length_um,4.72638e+06
event_select_eco,bench_decision_latency_cycles,20
event_select_eco,bench_throughput_mhits_per_s,200
event_select_eco,cell_area_um2,1.00568e+06
event_select_eco,core_area_um2,3.97868e+06
event_select_eco,die_area_um2,3.98989e+06
event_select_eco,excepted_endpoints,14
event_select_eco,exceptions,7
event_select_eco,hold_slack_ns,0.050379
event_select_eco,max_delays_ns,6.6665
event_select_eco,period_ns,6.6665
event_select_eco,power_mw,71.3263
event_select_eco,setup_slack_ns,0.181386
event_select_eco,synth_cells,44498
event_select_eco,timed_endpoints,65454
event_select_eco,wire_length_um,4.95864e+06
lane_partition,bench_decision_latency_cycles,20
lane_partition,bench_throughput_mhits_per_s,200
lane_partition,cell_area_um2,250471
lane_partition,core_area_um2,572748
lane_partition,die_area_um2,575450
lane_partition,excepted_endpoints,218
lane_partition,exceptions,9
lane_partition,hold_slack_ns,0.035539
lane_partition,max_delays_ns,6.6665
lane_partition,period_ns,6.6665
lane_partition,power_mw,9.05122
lane_partition,setup_slack_ns,0.122248
lane_partition,synth_cells,8806
lane_partition,timed_endpoints,18152
lane_partition,wire_length_um,1.08007e+06
