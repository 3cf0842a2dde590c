# Bunting-HCE at the 1.1 GHz grade: the grade's limits and the layout's common part
include = ["signoff/bunting_hce_1100.limits.toml", "signoff/layout.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# modes; the core clock's period in ps is the grade's (constraints/func.sdc reads CLK_PERIOD_PS)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power, with the bench's workload run at the grade's clock, in the header-text mix on which the
# power target was set (the run's own mix adds fields of equal lengths on a full table)
[power]
workload = "test=workload +header_text +period_ns=0.909"
