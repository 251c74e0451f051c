include = "signoff/ncs_walker.limits.toml"
design = "designs/ncs_walker.json"

[files]
synth = "build/walker/synth.v"
def = "build/walker/final.def"
gds = "build/walker/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SRAM power for the IR analysis: the statement of work's 4 mW per 256x128
# macro. The kit's Liberty gives every macro size the same 2.427 mW of clock
# and leakage power at 850 MHz, so each instance gets the difference.
[power]
macro_mw.fakeram_256x128 = 1.573

[[allow]]
what = "unread_input"
names = ["rec_tdata[80]", "rec_tdata[81]", "rec_tdata[82]", "rec_tdata[83]", "rec_tdata[84]", "rec_tdata[85]", "rec_tdata[86]", "rec_tdata[87]", "rec_tdata[88]", "rec_tdata[89]", "rec_tdata[90]", "rec_tdata[91]", "rec_tdata[92]", "rec_tdata[93]", "rec_tdata[94]", "rec_tdata[95]", "rec_tdata[96]", "rec_tdata[97]", "rec_tdata[98]", "rec_tdata[99]", "rec_tdata[100]", "rec_tdata[101]", "rec_tdata[102]", "rec_tdata[103]", "rec_tdata[104]", "rec_tdata[105]", "rec_tdata[106]", "rec_tdata[107]", "rec_tdata[108]", "rec_tdata[109]", "rec_tdata[110]", "rec_tdata[111]", "rec_tdata[112]", "rec_tdata[113]", "rec_tdata[114]", "rec_tdata[115]", "rec_tdata[116]", "rec_tdata[117]", "rec_tdata[118]", "rec_tdata[119]", "rec_tdata[120]", "rec_tdata[121]", "rec_tdata[122]", "rec_tdata[123]", "rec_tdata[124]", "rec_tdata[125]", "rec_tdata[126]", "rec_tdata[127]", "rec_tdata[208]", "rec_tdata[209]", "rec_tdata[210]", "rec_tdata[211]", "rec_tdata[212]", "rec_tdata[213]", "rec_tdata[214]", "rec_tdata[215]", "rec_tdata[216]", "rec_tdata[217]", "rec_tdata[218]", "rec_tdata[219]", "rec_tdata[220]", "rec_tdata[221]", "rec_tdata[222]", "rec_tdata[223]", "rec_tdata[224]", "rec_tdata[225]", "rec_tdata[226]", "rec_tdata[227]", "rec_tdata[228]", "rec_tdata[229]", "rec_tdata[230]", "rec_tdata[231]", "rec_tdata[232]", "rec_tdata[233]", "rec_tdata[234]", "rec_tdata[235]", "rec_tdata[236]", "rec_tdata[237]", "rec_tdata[238]", "rec_tdata[239]", "rec_tdata[240]", "rec_tdata[241]", "rec_tdata[242]", "rec_tdata[243]", "rec_tdata[244]", "rec_tdata[245]", "rec_tdata[246]", "rec_tdata[247]", "rec_tdata[248]", "rec_tdata[249]", "rec_tdata[250]", "rec_tdata[251]", "rec_tdata[252]", "rec_tdata[253]", "rec_tdata[254]", "rec_tdata[255]"]
reason = "bits 127:80 of each token slot are reserved in the record format, and the walker ignores them"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits 31:30 of a schema node are reserved and read back as 0, so they are never stored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the walker takes its reset already synchronized from the top and opens its clock gates on scan_en, so test_mode only keeps the partitions' test ports alike"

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
