include = "signoff/ncs_lane.limits.toml"
design = "designs/ncs_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ncs_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Partition port budgets: a quarter of the period inside each partition
# and half for the top's wire; the record input passes the top unregistered.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.882]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
