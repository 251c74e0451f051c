include = "signoff/ncs_walker.limits.toml"
design = "designs/ncs_walker.json"

[files]
synth = "build/walker/synth.v"
def = "build/walker/final.def"
gds = "build/walker/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ncs_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_walker.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
