name,figure,value
event_select,bench_decision_latency_cycles,20
event_select,bench_throughput_mhits_per_s,200
event_select,cell_area_um2,1.01747e+06
event_select,core_area_um2,4.07955e+06
event_select,die_area_um2,4.09076e+06
event_select,excepted_endpoints,16
event_select,exceptions,7
event_select,hold_slack_ns,0.064885
event_select,max_delays_ns,6.6665
event_select,period_ns,6.6665
event_select,power_mw,71.1459
event_select,setup_slack_ns,0.166085
event_select,synth_cells,45777
event_select,timed_endpoints,65446
event_select,wire_length_um,4.81111e+06
lane_partition,bench_decision_latency_cycles,20
lane_partition,bench_throughput_mhits_per_s,200
lane_partition,cell_area_um2,258113
lane_partition,core_area_um2,582811
lane_partition,die_area_um2,585534
lane_partition,excepted_endpoints,218
lane_partition,exceptions,9
lane_partition,hold_slack_ns,0.062736
lane_partition,max_delays_ns,6.6665
lane_partition,period_ns,6.6665
lane_partition,power_mw,9.04615
lane_partition,setup_slack_ns,0.248249
lane_partition,synth_cells,9195
lane_partition,timed_endpoints,18152
lane_partition,wire_length_um,1.09291e+06
