include = ["signoff/rio_switch.limits.toml", "signoff/rio_switch_power.toml"]
design = "designs/rio_switch.json"

[[mode]]
name = "func"
sdc = ["constraints/rio_switch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rio_switch.sdc"]

# The build folder of the run under judgement (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/rio_switch/synth/synth.v"
def = "$build/rio_switch/final.def"
gds = "$build/rio_switch/final.gds"

# The layout swaps every flop for its scan twin and stitches the chains, so
# the netlists are compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The routed partition's abstract, GDS and functional timing views.
[[macro]]
name = "lane_group"
# The partition's own whole sign-off run, as make signoff writes it.
report = "$build/signoff/lane_group/report.json"
lef = "$build/lane_group/views/lane_group.lef"
gds = "$build/lane_group/final.gds"
lib = { slow = "$build/lane_group/views/lane_group_slow.lib", typical = "$build/lane_group/views/lane_group_typical.lib", fast = "$build/lane_group/views/lane_group_fast.lib" }
