name,figure,value
event_select,bench_decision_latency_cycles,20
event_select,bench_throughput_mhits_per_s,200
event_select,cell_area_um2,1.02038e+06
event_select,core_area_um2,4.05713e+06
event_select,die_area_um2,4.06834e+06
event_select,excepted_endpoints,16
event_select,exceptions,7
event_select,hold_slack_ns,0.084589
event_select,max_delays_ns,6.6665
event_select,period_ns,6.6665
event_select,power_mw,71.1484
event_select,setup_slack_ns,0.122114
event_select,synth_cells,45777
event_select,timed_endpoints,65446
event_select,wire_length_um,4.89403e+06
lane_partition,bench_decision_latency_cycles,20
lane_partition,bench_throughput_mhits_per_s,200
lane_partition,cell_area_um2,255324
lane_partition,core_area_um2,577364
lane_partition,die_area_um2,580087
lane_partition,excepted_endpoints,218
lane_partition,exceptions,9
lane_partition,hold_slack_ns,0.051303
lane_partition,max_delays_ns,6.6665
lane_partition,period_ns,6.6665
lane_partition,power_mw,8.95176
lane_partition,setup_slack_ns,0.28705
lane_partition,synth_cells,8806
lane_partition,timed_endpoints,18152
lane_partition,wire_length_um,1.0058e+06
