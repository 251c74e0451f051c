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

# Partition port budgets: a quarter of the period inside each partition
# and half for the top's wire; the record input passes the top unregistered.
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 4.15]
output_ns = [0.0, 4.15]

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
