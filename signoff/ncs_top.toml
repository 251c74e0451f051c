include = ["signoff/ncs_top.limits.toml", "signoff/ncs_top_power.toml"]
design = "designs/ncs_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "ncs_walker"
lef = "build/walker/ncs_walker.lef"
gds = "build/walker/final.gds"
lib = { slow = "build/walker/ncs_walker_slow.lib", typical = "build/walker/ncs_walker_typical.lib", fast = "build/walker/ncs_walker_fast.lib" }

[[macro]]
name = "ncs_lane"
lef = "build/lane/ncs_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/ncs_lane_slow.lib", typical = "build/lane/ncs_lane_typical.lib", fast = "build/lane/ncs_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ncs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
