include = "signoff/rio_switch.limits.toml"
design = "designs/rio_switch.json"

[[mode]]
name = "func"
sdc = ["constraints/rio_switch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rio_switch.sdc"]

[files]
synth = "build/rio_switch/synth/synth.v"
def = "build/rio_switch/final.def"
gds = "build/rio_switch/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "lane_group"
lef = "build/lane_group/lane_group.lef"
gds = "build/lane_group/final.gds"
lib = { slow = "build/lane_group/lane_group_slow.lib", typical = "build/lane_group/lane_group_typical.lib", fast = "build/lane_group/lane_group_fast.lib" }
