kind = "block"
kit = "asap7"
cells = 36000                 # twice the 18,000-cell estimate of the top alone

[limits]
ir_drop_pct = 1.8             # of 3% a rail; each partition has the other 1.2%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.94117            # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["bridge_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[goal]]                       # lowest delivered rate of a lane group, sustained workload
figure = "bench_lane_group_gbps"
min = 98.5

[[goal]]                       # farthest pair, output port register to input port register
figure = "bench_xbar_latency_cycles"
max = 4

[[goal]]                       # bridge bus, launch to capture
figure = "bench_bridge_latency_cycles"
max = 4

[[goal]]                       # die from the partition outline, 12 um channels and the spine, set at RTL freeze
figure = "die_area_um2"
max = 212000
