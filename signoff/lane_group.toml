include = "signoff/lane_group.limits.toml"
design = "designs/lane_group.json"

[[mode]]
name = "func"
sdc = ["constraints/lane_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_group.sdc"]

# The build folder of the run under judgement (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/lane_group/synth/synth.v"
def = "$build/lane_group/final.def"
gds = "$build/lane_group/final.gds"

# The layout swaps every flop for its scan twin and stitches the chains, so
# the netlists are compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# The crossbar sideband carries the route's destination port, the source
# ingress port and the detour bit for the crossbar and the maintenance unit.
# Egress takes only its own port, the source port and the flags.
[[allow]]
what = "unread_input"
names = ["xbar_rx_side[11]", "xbar_rx_side[10]", "xbar_rx_side[9]", "xbar_rx_side[3]", "xbar_rx_side[2]", "xbar_rx_side[1]"]
reason = "destination crossbar port, source ingress port and detour bit of the sideband, which only the crossbar and the maintenance unit use"

# Port budgets of the partition, derived in doc/budgets.rst. The first entry
# that matches a port binds it.
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [-0.045, 0.39]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["bridge_outer_*"]
modes = ["func"]
input_ns = [-0.03, 0.525]
output_ns = [0.0, 0.595]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.045, 0.52]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["xbar_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["xbar_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["bridge_spine_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [-0.045, 1.81]
output_ns = [0.0, 1.87]

[[timing.port]]
name = ["bridge_outer_*"]
modes = ["shift"]
input_ns = [-0.03, 1.805]
output_ns = [0.0, 1.875]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.045, 1.94]
output_ns = [0.0, 1.905]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
