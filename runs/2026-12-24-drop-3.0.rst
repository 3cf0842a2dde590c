Static drop of release 3.0's outline at both grades
===================================================

The layout is release 3.0's, that of commit d1d9563 and of the eleventh whole run (release 3.0's
outline of 470 rows, the staging macro between VDD feed columns 180 and 220, 16 VDD and 17 VSS feed
points, final DEF SHA-256 d4caaee3083e1965...). ``make final`` in the working tree built it. The
sign-off command's power and drop checks then judged it at both grades under three loads, with
``make drop-runs FLOW_CPUS=0-7 POWER_JOBS=6`` at commit 1f73821, which ran six ``signoff run
CONFIG --only power,ir`` one after the other on cores 0 to 7 (53 min in all) while CI ran on cores
8 to 14. The three loads are:

* the workload, with each grade's own configuration (context 0, 2,000 fields)
* the throttled mixed run ``+test=random_mixed +seed=3``, with the configurations that
  ``scripts/power_config`` derives
* the workload with every memory clock gate held open, as an upper bound of the memories' clock
  power

The drop is static, at TT, with ideal supplies at the feed points of ``signoff/power_sources.toml``
and the fixed memory power of the limits files. The limit is 2.5% of the 700 mV supply (17.5 mV).

Result
------

``scripts/drop_table`` wrote the table from each run's report and terminal voltages. The macro
columns are the worst terminals of the staging macro ``u_huffman.u_literal_ram.u_macro``.

==============  ==============  ========  ======  =====  ======  =====  ============  ============  ========
grade           load            power mW  VDD mV  VDD %  VSS mV  VSS %  macro VDD mV  macro VSS mV  ir check
==============  ==============  ========  ======  =====  ======  =====  ============  ============  ========
909 ps          workload          50.471   14.33  2.047   11.69  1.670         14.33          9.49  pass
909 ps          mixed run         47.219   13.19  1.884   11.29  1.612         13.19          8.78  pass
909 ps          memories open     68.940   18.08  2.582   13.51  1.930         18.08         11.78  fail
1.0 ns          workload          46.024   13.06  1.866   10.65  1.522         13.06          8.65  pass
1.0 ns          mixed run         43.065   12.02  1.718   10.29  1.469         12.02          8.01  pass
1.0 ns          memories open     62.832   16.47  2.353   12.31  1.759         16.47         10.73  pass
==============  ==============  ========  ======  =====  ======  =====  ============  ============  ========

The same runs on the tenth whole run's layout (commit b1c4f05's build, before the repairs gave
slack back) gave 51.17, 47.88 and 69.64 mW at 909 ps, with 14.53, 13.37 and 18.27 mV on VDD, and
13.24, 12.19 and 16.65 mV at 1.0 ns; the tables below of the open runs' activity and power are
from that layout.

The worst points do not move with the load. On VDD the worst terminal of the block is the staging
macro's own, at (200, 40.128) um, between the two VDD feed columns. On VSS it is the clock buffer
``clkbuf_leaf_100_clk`` at (186.3, 12.42) um, and with every memory open the pair bucket memory at
(85.6, 64.656) um; the macro's worst VSS terminal lies at (200, 39.744) um.

The bound fails the limit at 909 ps alone, on VDD by 0.6 mV::

   bunting_hce_1100-memories_open: PASS power 3 of 3 items passed, 363 s;FAIL ir 1 of 2 items passed, 519 s (521 s)
   drop/VDD: 2.5823 % (at most 2.5), 18.1 mV at u_huffman.u_literal_ram.u_macro (200, 40.128)

The workload and the mixed run keep 3.2 mV and 4.3 mV of margin at 909 ps. The bound is a
load that the gates' enables never give, since each gate opens only in cycles in which its memory
may be enabled (Bunting-HCE specification, Power), so the failure is no violation of the
specification. It shows that without the memory gates the staging macro's corner would be 0.6 mV
over the limit at 909 ps, and that the gates take 3.8 mV off it on the workload. Traffic on every
context that kept the staging memory's clocks open in every cycle would come near that bound.

Two changes of the supply near the staging macro were tried on the workload and not taken: the
macro centred on VDD column 220 with VSS straps across it gave 14.9 mV on VDD and 19.9 mV on VSS
(seven straps; fourteen took the grid's share of M6 over logic to 20.3%), and four gaps of VDD
straps across the macro at (200, 40), nineteen straps, took that share to 20.8%.

Memories open
-------------

The power check simulates a flat copy of the final netlist, in which each cell is an expression on
generated net names. ``scripts/memory_gates_open`` finds the ten memory clock gates there from the
memories' clock pins, in the flat netlist of the same grade's workload run, and writes a testbench
file that forces each gate's enable latch to one. The latch is forced rather than the enable net,
because the staging memory's write gate shares its enable net with the memory's write enable. A
derived design description adds the file to the bench's files, and a derived configuration names
that description. After the run the script checks that the run's own flat netlist has the same
gates, that its bench passed (2,000 fields decoded, ``BENCH PASS``), and that every memory clock pin
toggled with the clock port:

::

   pin                                             toggles/s     high
   clk                                           2.19780e+09  0.49997
   u_dynamic.u_meta_ram_0.u_macro.clk            2.19780e+09  0.49997
   u_dynamic.u_meta_ram_1.u_macro.clk            2.19780e+09  0.49997
   u_dynamic.u_name_bucket_ram.u_macro.clk       2.19780e+09  0.49997
   u_dynamic.u_pair_bucket_ram.u_macro.clk       2.19780e+09  0.49997
   u_dynamic.u_table_ram_0.u_macro.clk           2.19780e+09  0.49997
   u_dynamic.u_table_ram_1.u_macro.clk           2.19780e+09  0.49997
   u_dynamic.u_table_ram_2.u_macro.clk           2.19780e+09  0.49997
   u_dynamic.u_table_ram_3.u_macro.clk           2.19780e+09  0.49997
   u_huffman.u_literal_ram.u_macro.rclk          2.19780e+09  0.49997
   u_huffman.u_literal_ram.u_macro.wclk          2.19780e+09  0.49997
   memory_gates_open: PASS, 10 memory clock pins toggle with clk in build/power/bunting_hce_1100-memories_open

At 1.0 ns every pin gave 2.00000e+09 toggles/s, as the clock did. In the workload run of the
909 ps grade the same pins ranged from 0 (the three idle table memories and meta memory 1) to
2.057e+09 toggles/s (meta memory 0). The power table of the open runs (``make power-table
POWER_TESTS="workload memories_open"``, by hand) puts the whole rise in the memories' clock pins
and their gates:

================================  ===============  =====================  ===============  =====================
group, mW                         909 ps workload  909 ps memories open   1.0 ns workload  1.0 ns memories open
================================  ===============  =====================  ===============  =====================
memories, clock pins                       11.222                 29.560           10.212                 26.900
clock tree, buffers and gates               4.307                  4.439            3.920                  4.039
every other group                          35.638                 35.638           32.529                 32.530
total                                      51.167                 69.637           46.661                 63.469
================================  ===============  =====================  ===============  =====================

The memories' clock pins at 909 ps equal release 2.0's 29.56 mW, which had no memory gates.

Times
-----

Each run's time on cores 0 to 7 of release 3.0's layout, with CI on the other seven. The times
vary with the machine's load.

==============  ============  =============  =================
grade           workload (s)  mixed run (s)  memories open (s)
==============  ============  =============  =================
909 ps          532           483            521
1.0 ns          493           527            606
==============  ============  =============  =================

The six runs and the table took 53 min. The power check took 327 to 438 s of each run and the
drop check the rest. ``make drop-table-selftest`` passed in 7 s on these runs. It saw
``scripts/drop_table`` fail on a run folder without ``ir/VSS.voltage.csv``, on an unparsed
voltage, on a report without ``ir_drop_mv``, on another layout's report and on a missing folder.
It saw ``scripts/memory_gates_open`` fail on a memory clock pin left gated and on a netlist
without the staging memory's read gate.

Not checked
-----------

The drop is static and at TT alone, and the memories draw the fixed power of the limits files
whatever their activity, beside their Liberty clock pin energy. The derived design description
of the open runs was run under the power and drop checks alone, because its bench file reaches
inside the design, which the design check does not allow. The bound was run on the workload and
not on the mixed run.
