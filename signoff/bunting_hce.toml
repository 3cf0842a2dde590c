include = ["signoff/bunting_hce.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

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

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after the first global placement"

# power
[power]
workload = "test=workload"
