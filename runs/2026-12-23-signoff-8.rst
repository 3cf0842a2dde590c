Eighth whole sign-off run: the new base at 1.1 GHz and at 1.0 GHz
=================================================================

The eighth run judges the new base of release 2.0: the RTL of release 1.3 (the framing check now
in the RTL) laid out for the 1.1 GHz grade, ``clk`` at 909 ps, in the outline, pins and stack of
release 1.2 (Bunting-HCE specification, The 1.1 GHz grade). One layout is judged by both
configurations, ``signoff/bunting_hce_1100.toml`` (909 ps) and ``signoff/bunting_hce.toml``
(1.0 ns). A clean checkout of commit 9ea1631 was built from an empty ``build`` folder with
``make signoff SIGNOFF_FLAGS=--record``: the layout on eight cores with eight threads, each
configuration's sign-off run with ``-j 14``, one after the other, then the project's own checks.
The whole run took 26 min 23 s on this machine (15 cores, 48 GB), alone on it: 1 min 35 s to the
merged GDS, 714 s for the 1.1 GHz sign-off run, 734 s for the 1.0 GHz one and 35 s for the own
checks. These are the times of one run; they vary with the machine's load.

::

   bunting_hce_1100 SIGNOFF PASS bunting_hce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 714 s)
   bunting_hce      SIGNOFF PASS bunting_hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 734 s)
   scan-shift       PASS 1 s: SCAN PASS
   xcheck-netlist   PASS 2 s: XCHECK PASS
   gds-layers       PASS 4 s: gds_layers: PASS, 24,562,497 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 6 s: track_share: PASS, 0 items missed
   clock-report     PASS 5 s
   floorplan-final  PASS 13 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 3 s: slvt_share: PASS 16.2% SLVT of 57380 cells (limit 35%; L 18324, R 29743, SL 9313)
   make signoff: 0 failed

The record check wrote 17 figures of each level to ``runs/signoff.csv``. The whole run before it,
on commit ce44208, failed the DRC of both levels on rule M6.W.2 (M6 at most 0.64 um across) at
the two 2 um VDD straps over the staging memory, and passed every other check of the 1.1 GHz
level. It was stopped, and commit 9ea1631 gives the straps the grid's 0.544 um, five of them
in the same two gaps; ``--only drc,power,ir`` then passed with the same 16.4 mV of VDD drop.

Before and after
----------------

Release 1.2 at 1.0 GHz is the sixth run (commit 8ca5c9e, runs/2026-12-23-signoff-6.rst). Release
1.2 at 909 ps is ``signoff run signoff/bunting_hce_1100.toml --only timing,power,ir`` on that
layout. The new base's figures at 1.0 GHz and 909 ps come from the eighth run; its slacks per
corner and power parts come from the two levels' ``report.json`` of the release run of commit
2b5b4b6 (runs/2026-12-23-release-2.0.rst), whose final DEF is byte for byte that of the eighth
run, and agree with the eighth run's record figures.

=========================================  ========================  ========================  ========================
figure                                     release 1.2, 1.0 GHz      release 1.2 at 909 ps     new base, 909 ps
                                           (signoff-6)               (measurement)             (signoff-8)
=========================================  ========================  ========================  ========================
setup, func SS / TT / FF (ps)              +48.0 / +206.3 / +264.1   -43.0 / +115.3 / +173.1   +35.2 / +128.6 / +179.3
hold, func SS / TT / FF (ps)               +20.9 / +12.0 / +6.5      +20.9 / +12.0 / +6.5      +20.1 / +11.8 / +5.4
setup, shift SS / TT / FF (ns)             +7.38 / +7.57 / +7.67     +7.38 / +7.57 / +7.67     +7.36 / +7.56 / +7.67
hold, shift SS / TT / FF (ps)              +20.9 / +12.0 / +6.5      +20.9 / +12.0 / +6.5      +20.1 / +11.8 / +3.8
endpoints missing setup                    0                         684 of 18,403             0
synthesized cells                          47,690                    47,690                    46,935
placed cells, no fill or taps              56,391                    56,391                    57,380
cell area (um2)                            8,124.4                   8,124.4                   8,278.5
SLVT share of the final cells              10.6%                     10.6%                     16.2%
utilization at floorplan, scan flops       52.29% (freeze 51.80%)    52.29%                    52.29%
placed, taps, repairs and spares           53.88%                    53.88%                    54.07%                  
drop VDD                                   2.29%, 16.0 mV            2.51%, 17.6 mV (fails)    2.35%, 16.4 mV
drop VSS                                   1.67%, 11.7 mV            1.83%, 12.8 mV            1.91%, 13.4 mV
power, workload at TT                      62.69 mW at 1.0 ns        68.79 mW at 909 ps        68.98 mW at 909 ps
leakage at TT                              1.27 mW                   1.27 mW                   1.30 mW
clock insertion, clk at SS / TT / FF (ps)  322.3 / 234.1 / 183.5     322.3 / 234.1 / 183.5     303.4 / 217.7 / 168.6
clock skew over the registers, port skew   22.6 ps, 9.9 ps           22.6 ps, 9.9 ps           33.4 ps, 13.8 ps
clock slew at TT                           25.8 ps                   25.8 ps                   26.9 ps
spares                                     546 gates, 50 flops,      as left                   546 gates, 50 flops,
                                           170 ties, 26 islands                                170 ties, 26 islands
scan chains                                16 of 534 to 535 (8,547)  as left                   16 of 535 to 536 (8,564)
=========================================  ========================  ========================  ========================

At 1.0 GHz the new base has setup +126.2 / +219.6 / +270.3 ps at SS / TT / FF, the same hold
(+3.8 ps at worst, shift FF), 62.87 mW with 1.30 mW of leakage, and a drop of 15.0 mV (2.14%) on
VDD and 12.2 mV (1.74%) on VSS (the ``make signoff`` of the release run, same layout). The power of
``bunting_hce_1100`` runs the workload at 909 ps: its ``workload_ns`` is 7,621.7 ns, against 8,375.5 ns
for the same bench run at 1.0 ns on release 1.2, and its ``period_ns`` is 0.909. The drop analysis of that
level takes the grade's macro power (3.3, 2.2 and 1.65 mW) with that workload.

Failing classes at the start and their fixes
--------------------------------------------

Release 1.2's layout at 909 ps missed in six classes of path and at one port path (specification,
The 1.1 GHz grade, Measurements): the packer to the stream residuals (391 endpoints, -45.2 ps),
the memory read cycle (266, -39.6 ps), the dynamic table's context select (15, -33.2 ps), the
Huffman reader (18, -32.0 ps), the static search (4, -22.8 ps), the lanes (6, -10.7 ps) and
``rst_n`` to a context's clock gate (-0.7 ps). Every miss was at most 5% of the period, on 22 to
28 levels of ordinary cells or after a memory's 240 ps read, with no long wire, so the fix of each
was the layout's own repair at 909 ps: threshold voltage and size. The new base meets every class
with 31.9 ps or more (the table of the specification), with 16.2% SLVT against the limit of 35%.
No RTL change, useful skew, macro move or pipeline stage was made. The drop on VDD, 17.6 mV at
the staging memory, is fixed by five VDD straps across it.

Worst paths
-----------

``scripts/path_summary`` on the flow's timing of the final layout with the run's parasitics
(``flow/grade_timing.tcl``, one corner a session; times in ps):

::

   slack  levels clk_q  logic  launch capture  start -> end
    31.9      28  62.0  751.0   322.0   275.7  u_huffman.u_packer.head_count[1] -> u_repr.u_enc_stream.residual[66]
    32.8       9     0  220.9       -       -  m_enc_tready -> u_repr.u_enc_stream.spare_valid
    39.8      23  62.2  707.8       -       -  u_dynamic.l_table_context_q[1] -> u_dynamic.u_meta_ram_0 (write)
    44.4      22 239.8  499.4       -       -  u_dynamic.u_meta_ram_1 -> u_dynamic.u_table_ram_3 (write)
   hold, FF:
     5.4       1  32.3    0.1   153.0   184.3  u_regs.g_context[0].peer_maximum_q[2] -> u_regs.g_context[1].capacity_q[6] (scan hop)

The setup paths are limited by their logic depth: 28 levels on the packer's head count, whose
largest stage is an 83 ps AO33, and a memory's 240 ps clock-to-output plus 22 levels on the read
cycle. Launch and capture both pass through the tree, 322 and 276 ps at SS on the packer path.
The hold paths are the scan hops of one level, padded by the routed stage's hold repair; the
sign-off's worst hold is +3.8 ps on such a hop in the shift mode at FF, where release 1.2 had
+6.5 ps.

The routed picture (``doc/images/route.png``) shows the macro row along the north edge with its
channels, the register unit's column against the notch, the narrow arm with the staging memory
and the five new VDD straps over it, and the section and encoder stream registers along the south
edge beside their pins. The units picture shows u_huffman and u_repr sharing the arm and u_ingest
and u_static at the west end under the row, as in release 1.2.

Not run or not judged
---------------------

As in the sixth run: DRC judges sampled windows only, LVS traces metal to pins without device
extraction, the memories are black boxes with typical views only, and both SPEF corners come from
the kit's one RC rule set. No implant check ran on the spare islands. The hand-off views were made after this run
(``make views`` at commit d4ed1b8, the same layout). VDD keeps 1.1 mV of drop margin at the staging memory at 909 ps.
