Power of the new base (release 2.1) by group, unit and field
============================================================

The layout of the ninth whole run (commit 1ca05ad, final DEF SHA-256 b19ec8f06b2a..., built by
``make final`` in the working tree and byte for byte that of the run's clean checkout) was
measured as release 2.0's was (``runs/2026-12-23-power-2.0.rst``): ``make power-measure
POWER_JOBS=7`` on cores 8 to 14, four ``signoff run CONFIG --only power`` runs one after the other
(the 909 ps workload 422 s, the 909 ps mixed run 404 s, the 1.0 ns workload 385 s, the 1.0 ns mixed
run 372 s, while the ninth whole run ran beside them), and ``make memory-shares`` on the RTL of the
same commit. The workload is each grade's ``test=workload`` (context 0 alone, 2,000 fields), the
mixed run ``+test=random_mixed +seed=3`` (every context, 20% input gaps, the outputs ready 70% and
40% of cycles, 1,208 fields). The tables below are those that ``make power-measure`` wrote to
``build/power/power_measure.rst`` (generated, copied here), with release 2.0's beside the totals.

Power by group
--------------

Power in mW at TT.

=========================================  ===============  =============  ===============  =============
group                                      909 ps workload  909 ps mixed   1.0 ns workload  1.0 ns mixed
=========================================  ===============  =============  ===============  =============
memories, the specification's fixed power           23.650         23.650           21.500         21.500
memories, clock pins                                11.222          8.902           10.212          8.101
memories, other pins and leakage                     1.371          1.319            1.352          1.305
clock tree, buffers and clock gates                  4.334          4.244            3.944          3.862
registers, clock pins (estimate)                     3.665          3.541            3.335          3.222
registers, other internal and output nets            1.155          1.022            1.051          0.930
combinational logic                                  5.363          4.847            4.880          4.411
standard cell leakage                                0.162          0.157            0.162          0.157
total                                               50.922         47.682           46.437         43.488
release 2.0                                         68.977         68.041           62.865         62.013
change                                              -26.2%         -29.9%           -26.1%         -29.9%
=========================================  ===============  =============  ===============  =============

The memory clock pins fell from 29.560 to 11.222 mW at 909 ps on the workload (-18.34 mW) and to
8.902 mW on the mixed run (-20.66 mW). The clock tree row rose by 0.23 mW: it holds the ten new
gates (about 0.01 mW each) and a tree whose insertion delay grew from 303 to 325 ps at SS. The
registers' and the logic's rows moved by under 0.1 mW, and cell leakage by 0.018 mW with the SLVT
share (16.2% to 19.6%). Of the 13.8 mW that the target takes at 909 ps, the gates give 18.06 mW.

Per field
---------

=============================  ======  ======  ======  ==============  =========  ==========  ====================
run                            run ns  cycles  fields  cycles a field  energy nJ  pJ a field  release 2.0 pJ a field
=============================  ======  ======  ======  ==============  =========  ==========  ====================
909 ps workload                7621.7    8375    2000            4.19      388.1       194.1                 262.9
909 ps mixed                   5974.6    6565    1208            5.44      284.9       235.8                 336.5
1.0 ns workload                8375.5    8376    2000            4.19      388.9       194.5                 263.3
1.0 ns mixed                   6565.5    6566    1208            5.44      285.5       236.4                 337.0
=============================  ======  ======  ======  ==============  =========  ==========  ====================

Energy is the sign-off command's ``workload_energy_nj``, the fixed memory power included. Supply
current at 0.7 V: 72.7 mA (909 ps workload), 68.1 mA (909 ps mixed), 66.3 mA (1.0 ns workload) and
62.1 mA (1.0 ns mixed), against 98.5, 97.2, 89.8 and 88.6 mA for release 2.0.

Power by unit
-------------

At 909 ps on the workload, mW:

==================  ========  ==========  =========  =============  =======  ======
unit                memories  clock tree  registers  combinational  leakage   total
==================  ========  ==========  =========  =============  =======  ======
u_dynamic             30.506       0.299      1.033          0.618    0.030  32.487
u_huffman              5.737       0.125      1.433          1.193    0.021   8.508
u_ingest               0.000       0.086      1.277          0.637    0.011   2.011
u_regs                 0.000       0.010      0.015          0.000    0.001   0.026
u_repr                 0.000       0.211      0.896          0.535    0.043   1.685
u_static               0.000       0.008      0.096          0.110    0.007   0.221
top and clock tree     0.000       3.595      0.000          2.271    0.050   5.915
spares                 0.000       0.000      0.069          0.000    0.000   0.069
==================  ========  ==========  =========  =============  =======  ======

Release 2.0 had u_dynamic at 48.833 mW and u_huffman at 10.400 mW.

Memory shares and gates
-----------------------

Share of the core clock cycles, in %, in which each memory is enabled and in which its gated
clock pin sees a rising edge (the gate's open share), counted on the RTL of commit 1ca05ad. For
the staging memory the clock column is the read clock; its write clock is open exactly when it
writes (68.1% and 56.2%). Both grades give the same counts.

===========================  ================  =============  =============  ==========
memory                       workload enabled  workload open  mixed enabled  mixed open
===========================  ================  =============  =============  ==========
u_dynamic.u_name_bucket_ram  46.7              46.7           35.9           35.9
u_dynamic.u_pair_bucket_ram  46.7              46.7           35.9           35.9
u_dynamic.u_meta_ram_0       76.4              93.6           21.0           33.3
u_dynamic.u_meta_ram_1       0.0               0.0            26.1           34.0
u_dynamic.u_table_ram_0      46.0              59.8           3.8            7.6
u_dynamic.u_table_ram_1      0.0               0.0            6.8            10.6
u_dynamic.u_table_ram_2      0.0               0.0            9.4            13.9
u_dynamic.u_table_ram_3      0.0               0.0            9.3            14.3
u_huffman.u_literal_ram      92.4              64.8           78.6           59.4
===========================  ================  =============  =============  ==========

The gates' enables, timed by ``flow/grade_timing.tcl`` on the final database with the ninth run's
1.1 GHz parasitics: setup slack at SS from +123.7 ps (table memory 0) to +483.2 ps (the staging
write gate), hold slack at FF from +104.4 to +161.9 ps.

Not measured
------------

As in release 2.0's record: no glitch power, TT alone, no drop analysis of the mixed run, the
register clock pin row an estimate, and the shares counted on the RTL.
