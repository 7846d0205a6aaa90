name,figure,value
lane_partition,bench_decision_latency_cycles,20
lane_partition,bench_throughput_mhits_per_s,200
lane_partition,cell_area_um2,251853
lane_partition,core_area_um2,575056
lane_partition,die_area_um2,577556
lane_partition,excepted_endpoints,218
lane_partition,exceptions,9
lane_partition,hold_slack_ns,0.087166
lane_partition,max_delays_ns,6.6665
lane_partition,period_ns,6.6665
lane_partition,power_mw,9.55501
lane_partition,setup_slack_ns,0.731303
lane_partition,synth_cells,8885
lane_partition,timed_endpoints,18147
lane_partition,wire_length_um,933007
