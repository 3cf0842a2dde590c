# Bunting-HCE 8K: the derivative's limits, its own layout and feed points
include = ["signoff/bunting_hce_8k.limits.toml", "signoff/power_sources_8k.toml"]
design = "designs/bunting_hce_8k.json"
patience = 3

[files]
synth = "build/8k/synth/bunting_hce.v"
def = "build/8k/flow/final.def"
gds = "build/8k/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload +header_text"

# the reduced stack, derived from the kit at build time
[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# memories, with models of their own
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ports that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 19, so these bits and the strobe of the top byte are never stored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access, to a register or to an empty address, is answered with OKAY"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after the first global placement"
