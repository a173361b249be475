name,figure,value
lane_group,bench_bridge_latency_cycles,3
lane_group,bench_cycles,11464
lane_group,bench_lane_group_gbps,129.84
lane_group,bench_line_rate_gbps,98.46
lane_group,bench_narrow_port_gbps,96.74
lane_group,bench_short_packet_gbps,68
lane_group,bench_uniform_random_gbps,73.55
lane_group,bench_xbar_latency_cycles,4
lane_group,cell_area_um2,7217.54
lane_group,core_area_um2,26948.5
lane_group,die_area_um2,27662.3
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.007838
lane_group,period_ns,0.94117
lane_group,power_mw,74.4295
lane_group,setup_slack_ns,0.040798
lane_group,synth_cells,36458
lane_group,timed_endpoints,41034
lane_group,wire_length_um,465421
