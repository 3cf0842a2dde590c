Ninth whole sign-off run: the power recovery base at 1.1 GHz and at 1.0 GHz
===========================================================================

The ninth run judges the base of the power recovery (Bunting-HCE specification, Power): release
2.0's RTL with a clock gate on each of the ten memory clock pins, laid out for 909 ps in release
2.0's outline, pins and stack. One layout is judged by ``signoff/bunting_hce_1100.toml`` (909 ps)
and ``signoff/bunting_hce.toml`` (1.0 ns). A clean clone of commit 1ca05ad was built from an empty
``build`` folder with ``make signoff SIGNOFF_FLAGS=--record``: the layout on eight cores with eight
threads, each configuration's sign-off run with ``-j 14``, one after the other, then the project's
own checks. The whole run took 29 min 49 s on this machine (15 cores, 48 GB), with the power
measurement of the same layout (``runs/2026-12-23-power-2.1.rst``) on cores 8 to 14 beside it:
about 2 min to the merged GDS (synthesis 15.7 s), 785 s for the 1.1 GHz sign-off run, 723 s for
the 1.0 GHz one and 153 s for the own checks, of which the gate proof took 117 s. These are the
times of one run; they vary with the machine's load.

::

   bunting_hce_1100 SIGNOFF PASS bunting_hce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 785 s)
   bunting_hce      SIGNOFF PASS bunting_hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 723 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 2 s: XCHECK PASS
   gds-layers       PASS 5 s: gds_layers: PASS, 24,607,494 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 6 s: track_share: PASS, 0 items missed
   clock-report     PASS 5 s
   floorplan-final  PASS 13 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 3 s: slvt_share: PASS 19.6% SLVT of 57356 cells (limit 35%; L 18805, R 27288, SL 11263)
   gate-proof       PASS 117 s: gate_proof: 10 memory clock gates proved open whenever their memory is enabled
   make signoff: 0 failed

The record check wrote 17 figures of each level to ``runs/signoff.csv``. The final DEF has SHA-256
b19ec8f06b2a6350...; ``make final`` of the same commit in another tree gave the same file.

Before the run, a trial of the first layout of the gates (commit 912cf82, in which the layout
upsized the gates and placed them by their enable logic) passed every check of both levels but
the record, which then still held release 2.0's power and slack: 51.07 mW at 909 ps and 46.57 mW
at 1.0 ns, setup +10.8 ps at SS at 909 ps. Holding the gates at ``ICGx1`` beside their memories
(commit 89ada2f) gave 50.91 mW and +25.9 ps.

Before and after
----------------

Release 2.0 is the eighth run (commit 9ea1631, the layout of release commit 2b5b4b6,
``runs/2026-12-23-signoff-8.rst``), its slacks per corner and power parts from the release run of
2b5b4b6. The mixed run's power and the power by group come from ``make power-measure`` on each
layout (``runs/2026-12-23-power-2.0.rst`` and ``runs/2026-12-23-power-2.1.rst``). Figures at
909 ps unless named.

=========================================  ============================  ============================
figure                                     release 2.0 (signoff-8)       new base (signoff-9)
=========================================  ============================  ============================
power, workload at TT, 909 ps              68.98 mW                      50.92 mW (-26.2%)
power, workload at TT, 1.0 ns              62.87 mW                      46.44 mW (-26.1%)
power, mixed run at TT, 909 / 1.0 ns       68.04 / 62.01 mW              47.68 / 43.49 mW (-29.9%)
of which the fixed memory power            23.65 / 21.50 mW              23.65 / 21.50 mW
memory clock pins, workload 909 ps         29.56 mW                      11.22 mW
memory other pins and leakage              1.40 mW                       1.37 mW
clock tree, buffers and gates              4.10 mW                       4.33 mW
registers (clock pins, other)              3.62, 1.11 mW                 3.67, 1.16 mW
combinational logic                        5.40 mW                       5.36 mW
cell leakage                               0.144 mW                      0.162 mW
leakage at TT, memories included           1.30 mW                       1.32 mW
energy a field, workload / mixed, 909 ps   262.9 / 336.5 pJ              194.1 / 235.8 pJ
cycles a field, workload / mixed           4.19 / 5.44                   4.19 / 5.44
memory gates, open share in the workload   none (every pin every cycle)  buckets 46.7%, metadata 0
                                                                         93.6%, table 0 59.8%,
                                                                         staging read 64.8% and
                                                                         write 68.1%, the rest 0
setup, func SS / TT / FF at 909 ps (ps)    +35.2 / +128.6 / +179.3       +25.9 / +123.6 / +172.4
setup, func SS / TT / FF at 1.0 ns (ps)    +126.2 / +219.6 / +270.3      +116.9 / +214.6 / +263.4
hold, func SS / TT / FF (ps)               +20.1 / +11.8 / +5.4          +19.8 / +13.5 / +7.7
hold, shift SS / TT / FF (ps)              +20.1 / +11.8 / +3.8          +19.8 / +13.5 / +7.7
setup, shift SS (ns)                       +7.36                         +7.37
synthesized cells                          46,935                        47,130
placed cells, no fill or taps              57,380                        57,356
cell area (um2)                            8,278.5                       8,269.8
SLVT share of the final cells              16.2%                         19.6%
utilization at floorplan, scan flops       52.29% (freeze 51.80%)        52.26%
drop VDD, 909 ps / 1.0 ns                  2.35%, 16.4 mV / 2.14%,       1.82%, 12.7 mV / 1.66%,
                                           15.0 mV                       11.6 mV
drop VSS, 909 ps / 1.0 ns                  1.91%, 13.4 mV / 1.74%,       1.61%, 11.3 mV / 1.47%,
                                           12.2 mV                       10.3 mV
clock insertion, clk at SS / TT / FF (ps)  303.4 / 217.7 / 168.6         325.5 / 236.1 / 184.9
clock skew over the registers, port skew   33.4 ps, 13.8 ps              21.3 ps, 8.7 ps
clock slew at TT                           26.9 ps                       34.8 ps
memories behind a gate, at SS              -                             gates 274 to 288 ps, memories
                                                                         344 to 358 ps, registers 339
                                                                         to 358 ps (flow's report)
flops behind a clock gate                  7,151 of 8,564, 495 gates     7,155 of 8,564, 505 gates
grid share over logic, M6 / M7             20.0% / 17.7%                 20.0% / 17.7%
spares                                     546 gates, 50 flops, 170      the same
                                           ties, 26 islands
scan chains                                16 of 535 to 536 (8,564)      the same
coverage, mutants                          99.88/99.64%; 96.7/100%       the same
=========================================  ============================  ============================

The drop fell at both grades with the memories' current in the workload, which is one context's
traffic; the grid, the staging memory's five VDD straps and the landings are release 2.0's, and
none was given up on that margin. The grid's share of M6 over logic stays at its limit of 20.0%.

Clock and skew. The tree's target is 30 ps of skew on the builder's estimates. The sign-off's
skew figure reads the routed clock wires with extraction and the constraints' 5% derates, and
release 2.0's was 33.4 ps where the flow's report on estimates gave 25.4 ps at SS: the 8 ps came
from the routed tree and the derates, not from a tree built over its target. In the new base the
flow's report gives 18.6 ps at SS and the sign-off 21.3 ps. The memory gates do not widen it: the
tree reaches each gate 60 to 70 ps ahead of the registers, and the memories behind the gates
arrive within the registers' range. The deeper tree (325 against 303 ps at SS) is the cost of the
small gates: the builder reached the gates at 274 to 288 ps at SS, and each gate adds about
69 ps before its memory.

Hold. The worst hold is +7.7 ps at FF in both modes, a scan hop of the register unit
(``u_regs.s_axil_rdata[2]`` to a peer maximum register's scan input in the flow's timing of the same
layout); release 2.0 had +3.8 ps on a shift-mode hop. The routed stage now repairs hold with a
margin of 3 ps, set from the measured spread of the hops: 1.8 ps between the functional and the
shift mode and 0.5 ps between the flow's and the sign-off's timing (the trial layout: hops
+8.0 ps functional and +6.2 ps shift in the sign-off, flow 6.7 ps against sign-off 6.2 ps for the
worst functional hold).

Worst paths
-----------

``scripts/path_summary`` on the flow's timing of the final layout with the run's 1.1 GHz
parasitics (``flow/grade_timing.tcl``, one corner a session; times in ps), and the classes of
``--classes``:

::

   slack  levels clk_q  logic  launch capture  start -> end
    25.9      25 239.8  541.3   358.9   297.3  u_dynamic.u_table_ram_2.u_macro -> u_dynamic.g_context[0].u_context.state[122]
   class         worst  levels
   read_cycle     25.9      25
   lanes          27.9      22
   reader         28.0      31
   packer         30.3      28
   ingest         35.1      26
   ports          35.3      11  (rst_n -> a context's clock gate)
   dynamic        37.1      27
   other          47.7      27
   static         51.0      28
   hold, FF:
     7.6       1  33.6    0.2   174.5   207.4  u_regs.s_axil_rdata[2] -> u_regs.g_context[0].peer_maximum_q[7] (scan hop)

The worst setup path is now the memory read cycle: a table memory's clock arrives at 359 ps behind
its gate, and the context register that captures the read arrives at 297 ps behind its own gate,
so 62 ps of the period go to the clocks' difference, on top of the memory's 240 ps read and 25
levels. It has 25.9 ps; release 2.0's worst class, the packer, had 31.9 ps and has 30.3 ps. The
hold paths are the scan hops of one level.

The routed picture (``doc/images/route.png``) shows the layout of release 2.0 with the ten memory
gates beside their memories' clock pins: the macro row along the north edge with its channels, the
register unit's column against the notch, the narrow arm with the staging memory and its five VDD
straps, and the stream registers along the south edge beside their pins.

Not run or not judged
---------------------

As in the eighth run: DRC judges sampled windows only, LVS traces metal to pins without device
extraction, the memories are black boxes with typical views only, and both SPEF corners come from
the kit's one RC rule set. No implant check ran on the spare islands. The drop of the mixed run
was not analysed. The hand-off views were made on this layout by ``make views`` at commit 1ca05ad
(``doc/views.rst``).
