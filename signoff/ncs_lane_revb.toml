include = "signoff/ncs_lane.limits.toml"
design = "designs/ncs_lane_revb.json"

[files]
synth = "build/revb_lane/synth.v"
def = "build/revb_lane/final.def"
gds = "build/revb_lane/final.gds"

# The second stepping is placed and routed anew inside the base lane's
# outline, and the top takes it in place of the base lane unchanged.
[frozen]
start = "build/lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top, its channels and the walker stay as the first stepping built them, so the lane keeps its die, core and every pin"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SRAM power for the IR analysis: the statement of work's 2.5 mW per 256x64
# macro. The kit's Liberty gives every macro size the same 2.42 mW of clock
# and leakage power at 850 MHz, so each 256x64 instance gets the difference.
# The 128x64 macro keeps the Liberty's 2.42 mW, above the 1.5 mW assumed,
# because an added power must be above zero.
[power]
macro_mw.fakeram_256x64 = 0.076

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "a lane's column settings are 10 bits wide, and the configuration bus is shared with the 32-bit top registers"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane takes its reset already synchronized from the top and opens its clock gates on scan_en, so test_mode only keeps the partitions' test ports alike"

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

# Port budgets as in the base lane: a quarter of the period inside each
# partition and half for the top's wire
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
