Power and static drop of release 3.1 at both grades
===================================================

The layout is that of commit eb6055d and of the twelfth whole run (final DEF SHA-256
cf64bed24bda804e...), which ``make final`` built in the working tree. ``make power-measure
drop-runs FLOW_CPUS=8-14 POWER_JOBS=6`` then ran six ``signoff run CONFIG --only power,ir``, one
after the other on cores 8 to 14, beside the twelfth run (about 45 minutes in all). The loads are
those of release 3.0's record (``2026-12-24-drop-3.0.rst``): the workload's header-text mix with
each grade's configuration, the throttled mixed run ``+test=random_mixed +seed=3``, and the
workload with every memory clock gate held open. The drop is static, at TT, with ideal supplies at
the feed points of ``signoff/power_sources.toml``. The limit is 17.5 mV.

``scripts/drop_table`` wrote this table from the runs' reports. The macro columns are the worst
terminals of the staging macro ``u_huffman.u_literal_ram.u_macro``.

==============================  ========  ======  =====  ======  =====  ============  ============  ========
run                             power mW  VDD mV  VDD %  VSS mV  VSS %  macro VDD mV  macro VSS mV  ir check
==============================  ========  ======  =====  ======  =====  ============  ============  ========
bunting_hce_1100-workload         50.897   14.51  2.072   12.04  1.720         14.51          9.59      pass
bunting_hce_1100-random_mixed     47.623   13.38  1.911   11.76  1.680         13.38          8.88      pass
bunting_hce_1100-memories_open    69.364   18.25  2.607   13.70  1.957         18.25         11.88      fail
bunting_hce-workload              46.414   13.22  1.889   10.98  1.568         13.22          8.74      pass
bunting_hce-random_mixed          43.434   12.19  1.742   10.72  1.531         12.19          8.10      pass
bunting_hce-memories_open         63.219   16.63  2.376   12.48  1.783         16.63         10.82      pass
==============================  ========  ======  =====  ======  =====  ============  ============  ========

The worst VDD point of every run is the staging macro's terminal at (200, 40.128) um, and the
worst VSS point a clock buffer at (152.01, 5.94) um. Against release 3.0 the workload draws
0.43 mW more at 909 ps, and each figure moves by 0.2 to 0.4 mV. The bound at 909 ps exceeds the
limit by 0.75 mV on VDD (18.08 mV in release 3.0). ``scripts/power_table`` held the power groups
of the four workload and mixed runs to the sign-off figures within 0.05%: at 909 ps on the
workload, memories 36.29 mW (23.65 fixed, 11.23 clock pins), clock tree and gates 4.19 mW,
registers 4.79 mW, logic 5.47 mW; on the mixed run 47.62 mW at 909 ps and 43.43 mW at 1.0 ns,
235.4 and 235.9 pJ a field.
