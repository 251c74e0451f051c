include = ["signoff/ncs_top.limits.toml", "signoff/ncs_top_power.toml"]
design = "designs/ncs_top_revb.json"

# The second stepping changes only the lane, so the top's netlist and routed
# database are the first stepping's. Its GDS holds the revision-B lane.
[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/revb_top/final.gds"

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
lef = "build/revb_lane/ncs_lane.lef"
gds = "build/revb_lane/final.gds"
lib = { slow = "build/revb_lane/ncs_lane_slow.lib", typical = "build/revb_lane/ncs_lane_typical.lib", fast = "build/revb_lane/ncs_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer on every clock that it reaches, on assertion and on release"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the tester drives both resets straight to the registers and holds them steady while the chains shift; the bypass is the design's test access, covered in func mode by the reset entry above"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_level", "u_reg_block.acknowledge_level"]
reason = "the register port's request and acknowledge levels, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_we", "u_reg_front.request_addr", "u_reg_front.request_wdata"]
to = ["u_reg_block.access_we", "u_reg_block.access_addr", "u_reg_block.access_wdata"]
reason = "the request words are held stable while the request level is high, and the core takes them once its synchronized copy of that level rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.response_data"]
to = ["u_reg_front.reg_rdata"]
reason = "the response word is held stable while the acknowledge level is high, and the register port takes it once its synchronized copy of that level rises"

# Scan ports outside shift: chain 7 on reg_clk, the others on clk
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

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
reason = "the top's own flops join the ends of the chains, stitched by location after global placement"
