name,figure,value
lane_partition,bench_decision_latency_cycles,20
lane_partition,bench_throughput_mhits_per_s,200
lane_partition,cell_area_um2,252314
lane_partition,core_area_um2,575056
lane_partition,die_area_um2,577556
lane_partition,excepted_endpoints,218
lane_partition,exceptions,9
lane_partition,hold_slack_ns,0.089046
lane_partition,max_delays_ns,6.6665
lane_partition,period_ns,6.6665
lane_partition,power_mw,9.57902
lane_partition,setup_slack_ns,0.76588
lane_partition,synth_cells,8883
lane_partition,timed_endpoints,18152
lane_partition,wire_length_um,969103
