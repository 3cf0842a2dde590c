# Bunting-HCE: what both grades' configurations share, since both judge the one layout: its files,
# the reduced stack, the memories' models, the allowances and the scan ports. Each grade's
# configuration adds its limits, its modes with the period, and its power workload.

[files]
synth = "build/synth/bunting_hce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
