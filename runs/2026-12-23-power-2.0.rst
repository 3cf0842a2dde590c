Power of release 2.0 by group, unit and field
=============================================

The layout of release 2.0 (commit 2b5b4b6) was measured at both grades, on the grade's own power
workload and on the bench's throttled mixed run, and the memories' enable and clock shares were
counted in the RTL on the same runs. The tree is that of commit ac9aab8, which adds the scripts of
``make power-measure`` and ``make memory-shares`` to main's 6aeb2f1; its RTL, constraints and
flow are those of the release. ``make final FLOW_CPUS=8-14 FLOW_THREADS=8`` built the layout in
2 min 49 s, and its ``build/flow/final.def`` has the release's SHA-256 (599275e75626dd0f...).
Then, on cores 8 to 14:

::

   make power-measure FLOW_CPUS=8-14
   make memory-shares FLOW_CPUS=8-14
   make power-measure-selftest FLOW_CPUS=8-14

``make power-measure`` runs ``signoff run CONFIG --only power -j 7`` four times, one after the
other, each into its own folder ``build/power/GRADE-RUN``, and took 30 min 8 s. The workload and
the mixed run took 423 s and 464 s at 909 ps and 425 s and 466 s at 1.0 ns, and the tables 28 s.
``make memory-shares`` took 5 s and the self-test 1 min 26 s. Each power check passed with 100% of
the 243,152 pins annotated. These times are those of one run on this machine.

The workload run is the one each grade's configuration names (``test=workload``, 2,000 fields).
The mixed run is the bench's ``+test=random_mixed +seed=3``, with 20% input gaps, the section and
encoder streams ready 70% and 40% of cycles, and 1,208 fields. Its configuration is written at
build time into ``build/power/`` from each grade's own, with the workload line alone replaced
(``test=random_mixed,seed=3 +period_ns=0.909`` at 909 ps, ``test=random_mixed,seed=3`` at 1.0 ns).
The sign-off command accepts a configuration outside ``signoff/``, because its includes are named
from the project's root.

Power by group
--------------

Power in mW at TT. The groups add up to the sign-off command's ``power_mw``, and their parts to
its clock, sequential, combinational and macro figures, within the script's limit of 0.05%.

=========================================  ===============  =============  ===============  =============
group                                      909 ps workload  909 ps mixed   1.0 ns workload  1.0 ns mixed
=========================================  ===============  =============  ===============  =============
memories, the specification's fixed power           23.650         23.650           21.500         21.500
memories, clock pins                                29.560         29.560           26.900         26.900
memories, other pins and leakage                     1.401          1.319            1.379          1.304
clock tree, buffers and clock gates                  4.100          4.026            3.731          3.663
registers, clock pins (estimate)                     3.618          3.493            3.292          3.178
registers, other internal and output nets            1.105          0.979            1.006          0.891
combinational logic                                  5.399          4.876            4.913          4.437
standard cell leakage                                0.144          0.139            0.144          0.139
total                                               68.977         68.041           62.865         62.013
=========================================  ===============  =============  ===============  =============

The fixed memory power and the memory clock pins are 77% of the total at 909 ps. The mixed run
carries 23% fewer fields a cycle than the workload and still draws 98.6% of its power, because the
memory clock pins toggle in every cycle, enabled or not.

Per field
---------

Cycles are the run's length over the simulated clock period. The bench's half period is rounded
to 1 ps, so the 909 ps runs clock ``clk`` at 0.91 ns, as the power check also reports. The count
covers the whole run, reset and drain included, so the workload gives 4.19 cycles a field where
the bench's own figure, from field 200 to the last, is 4.00. Energy is the sign-off command's
``workload_energy_nj``, which holds the fixed memory power too. The memory counters below see
8,376 rising edges in the 909 ps workload run, whose length is 8,375.5 periods.

===============  ======  ======  ======  ==============  =========  ==========
run              run ns  cycles  fields  cycles a field  energy nJ  pJ a field
===============  ======  ======  ======  ==============  =========  ==========
909 ps workload  7621.7    8375    2000            4.19      525.7       262.9
909 ps mixed     5974.6    6565    1208            5.44      406.5       336.5
1.0 ns workload  8375.5    8376    2000            4.19      526.5       263.3
1.0 ns mixed     6565.5    6566    1208            5.44      407.1       337.0
===============  ======  ======  ======  ==============  =========  ==========

Power by unit
-------------

Power in mW, each unit with its memories and their fixed power. The tree's buffers are top-level
instances and count under the top, and the clock gates count in their units.

==================  ===============  =============  ===============  =============
unit                909 ps workload  909 ps mixed   1.0 ns workload  1.0 ns mixed
==================  ===============  =============  ===============  =============
u_dynamic                    48.833         48.656           44.514         44.352
u_huffman                    10.400         10.080            9.475          9.184
u_ingest                      1.931          1.767            1.758          1.609
u_regs                        0.024          0.025            0.022          0.023
u_repr                        1.687          1.699            1.539          1.550
u_static                      0.208          0.192            0.189          0.175
top and clock tree            5.825          5.554            5.305          5.058
spares                        0.069          0.069            0.063          0.063
==================  ===============  =============  ===============  =============

At 909 ps on the workload, u_dynamic holds 46.887 mW of memory power, 0.292 of clock gates, 1.023
of registers and 0.603 of logic, and the top 3.413 mW of clock tree and 2.365 of repair and hold
buffers. ``build/power/power_measure.rst`` has each unit by group for every run.

Memory shares
-------------

Share of the run's core clock cycles, in %, in which each memory is enabled, read and written,
and in which its clock pin sees a rising edge. For the two-port memory the clock column is the
read clock. Both grades give the same counts, since the bench works in cycles: 8,376 cycles on
the workload and 6,566 on the mixed run.

===========================  =======  ====  =======  =====  =======  ====  =======  =====
run                          workload                       mixed
---------------------------  -----------------------------  -----------------------------
memory                       enabled  read  written  clock  enabled  read  written  clock
===========================  =======  ====  =======  =====  =======  ====  =======  =====
u_dynamic.u_name_bucket_ram     46.7  23.9     22.8  100.0     35.9  21.1     14.8  100.0
u_dynamic.u_pair_bucket_ram     46.7  23.9     22.8  100.0     35.9  21.1     14.8  100.0
u_dynamic.u_meta_ram_0          76.4  56.8     19.6  100.0     21.0  16.7      4.3  100.0
u_dynamic.u_meta_ram_1           0.0   0.0      0.0  100.0     26.1  19.7      6.4  100.0
u_dynamic.u_table_ram_0         46.0  12.4     33.6  100.0      3.8   0.8      3.0  100.0
u_dynamic.u_table_ram_1          0.0   0.0      0.0  100.0      6.8   1.9      4.9  100.0
u_dynamic.u_table_ram_2          0.0   0.0      0.0  100.0      9.4   3.1      6.3  100.0
u_dynamic.u_table_ram_3          0.0   0.0      0.0  100.0      9.3   3.8      5.5  100.0
u_huffman.u_literal_ram         92.4  59.0     68.1  100.0     78.6  45.9     56.2  100.0
===========================  =======  ====  =======  =====  =======  ====  =======  =====

The literal memory's write clock also sees an edge in 100% of cycles in both runs. The workload
uses context 0 alone, so three table memories and one meta memory are never enabled in it, yet
each draws its full clock pin power. Clocking each pin only in the cycles in which its port is
enabled would, at these shares and with the kit's energy per edge, leave about 10.1 mW of the
29.56 mW on the workload and 7.4 mW on the mixed run at 909 ps, before the gates' own power.

Method
------

Fixed memory power. The specification's figures stand in ``[power.macro_mw]`` of each grade's
limits file. ``signoff/bunting_hce_1100.limits.toml`` gives 3.3, 2.2 and 1.65 mW for
``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``, and
``signoff/bunting_hce.limits.toml`` gives 3.0, 2.0 and 1.5 mW. ``signoff/power_sources.toml``
holds only the feed points. The sign-off
command adds these figures to each memory in its ``macro_power_mw`` and ``power_mw``, but not in
``power/instances.tsv``, whose memory rows hold the Liberty power alone. In all four runs
``power_mw`` exceeds the sum of ``instances.tsv`` by exactly 23.650 mW at 909 ps and 21.500 mW at
1.0 ns. This power is constant and does not follow the enable shares.

Memory clock pins. ``instances.tsv`` does not split an instance's power by pin. The kit's memory
models draw 1.345 pJ on each transition of a clock pin (``clk``, or ``rclk`` and ``wclk``), with a
table that is flat in slew and no enable condition. The script takes that energy from the
memory's Liberty file and multiplies it by each clock pin's toggle rate in the run's activity:
2.956 mW a clock pin at 909 ps and 2.690 mW at 1.0 ns, for ten clock pins. Table memory 1, never
enabled on the workload, shows 2.963 mW of internal power at 909 ps, the rest being its write
enable's toggles at 0.013 pJ each.

Other memory power is the rest of the memories' rows: their other pins' internal power, the
switching power of their output nets, and 0.129 mW of leakage each (1.160 mW of the nine).

Clock tree. The script follows ``clk`` through the routed netlist and every cell that is neither a
register nor a memory, so the tree's buffers and the 495 clock gates (the register clock's gate
included) are found. Their internal and switching power is this row, and their leakage is in the
leakage row. With the leakage, the row equals the sign-off command's ``clock_power_mw``.

Register clock pins. A flop whose data, scan and output pins never toggle in a run draws internal
power on its clock pin alone. Its internal power over its clock pin's toggle rate is an energy per
clock transition for its cell, at the layout's slews: 0.627 fJ for ``SDFHx1`` and ``SDFHx2``,
0.629 fJ for ``SDFHx3`` and 0.900 fJ for ``SDFHx4``, the medians of 8,298 such samples over the
four runs (2,723 quiet flops of 8,614 on the workload, 1,426 on the mixed run), which lie within
1% of each other for a cell. That energy times each flop's clock toggle rate gives the row. The
rest of the registers' internal and switching power is the next row, and with their leakage the
two rows equal ``sequential_power_mw``.

Combinational logic is every other cell's internal and switching power, the repair, hold and
scan enable buffers and the spare cells included, and equals ``combinational_power_mw`` with its
leakage.

Memory shares. ``tb/measure/`` binds a counter to each memory's macro pins in the design
(``ce_in``, ``we_in`` and ``clk``, or ``ren_in``, ``wen_in``, ``rclk`` and ``wclk``), leaving the
sign-off bench unchanged. At each rising edge of the core clock it counts enabled cycles, reads
(``ce_in`` without ``we_in``) and writes (both), and it counts the rising edges of each clock pin
itself. The two-port memory is enabled when either port is. The bench runs in the simulator with
the power run's own plusargs and period, over the power run's window, the whole run. A renamed
memory instance stops the build of the run, and the table fails on a memory that is missing. The
enable shares agree with the gate-level activity of the power runs (``ce_in`` of the name bucket
memory high 46.66% of the workload at 909 ps).

``make power-measure-selftest`` saw the table fail on an instance file with a line removed, with
a column renamed and with an unreadable value, on an activity file without one memory clock pin,
and on a run without ``report.json``. The shares failed on a log without one memory and on the RTL
with ``u_meta_ram_1`` renamed, and the configuration step failed on a test that the bench lacks.

Not measured
------------

Glitch power is left out, because the activity comes from a run without cell delays. Only the TT
corner was measured, and the drop analysis was not run on the mixed run. The register clock pin
row is an estimate, which takes the energy of the quiet state for every flop. The kit's memory
models draw the same energy on a read, a write and an idle cycle apart from their pins' toggles,
so the split between read and write power is not measured. The specification's fixed memory
power is added on top of the Liberty power of the same memories, and whether that counts the
memories' clock power twice was not checked against the memories' real data. The memory shares
were counted on the RTL and not on the routed netlist.
