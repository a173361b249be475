name,figure,value
lane_group,bench_bridge_latency_cycles,3
lane_group,bench_cycles,11439
lane_group,bench_lane_group_gbps,129.84
lane_group,bench_line_rate_gbps,98.46
lane_group,bench_narrow_port_gbps,97.78
lane_group,bench_short_packet_gbps,68
lane_group,bench_uniform_random_gbps,79.45
lane_group,bench_xbar_latency_cycles,4
lane_group,cell_area_um2,8683.35
lane_group,core_area_um2,26948.5
lane_group,die_area_um2,27662.3
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.007724
lane_group,period_ns,0.94117
lane_group,power_mw,62.2551
lane_group,setup_slack_ns,0.031875
lane_group,synth_cells,42002
lane_group,timed_endpoints,46206
lane_group,wire_length_um,583387
rio_switch,bench_bridge_latency_cycles,3
rio_switch,bench_cycles,11439
rio_switch,bench_lane_group_gbps,129.84
rio_switch,bench_line_rate_gbps,98.46
rio_switch,bench_narrow_port_gbps,97.78
rio_switch,bench_short_packet_gbps,68
rio_switch,bench_uniform_random_gbps,79.45
rio_switch,bench_xbar_latency_cycles,4
rio_switch,cell_area_um2,5399.95
rio_switch,core_area_um2,211585
rio_switch,die_area_um2,211585
rio_switch,excepted_endpoints,0
rio_switch,exceptions,2
rio_switch,hold_slack_ns,0.014474
rio_switch,period_ns,0.94117
rio_switch,power_mw,395.62
rio_switch,setup_slack_ns,0.022723
rio_switch,synth_cells,21982
rio_switch,timed_endpoints,34048
rio_switch,wire_length_um,617669
