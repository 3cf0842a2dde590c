Eleventh whole sign-off run: release 3.0's base in an outline 15.6% smaller
============================================================================

The eleventh run judges the base of the area recovery (Bunting-HCE specification, Floorplan and
Area recovery): release 2.1's RTL in an outline of 470 rows, die 255.960 x 129.060 um
(33,034.2 um2 against 39,121.1 um2), laid out for 909 ps with release 2.1's pins, stack and port
budgets. One layout is judged by ``signoff/bunting_hce_1100.toml`` (909 ps) and
``signoff/bunting_hce.toml`` (1.0 ns). A clean clone of commit d1d9563 was built from an empty
``build`` folder with ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 FLOW_CPUS=0-7``: the
layout on cores 0 to 7 with eight threads, each configuration's sign-off run with ``-j 8``, one
after the other, then the project's own checks. Layout trials and drop runs used cores 8 to 14
beside it. The whole run took 38 min 57 s on this machine (15 cores, 48 GB): 97 s of layout stages
(synthesis 12.4 s), 995 s for the 1.1 GHz sign-off run, 1,034 s for the 1.0 GHz one and about
190 s for the own checks, of which the gate proof took 147 s. These are the times of one run; they
vary with the machine's load.

::

   bunting_hce_1100 SIGNOFF PASS bunting_hce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 995 s)
   bunting_hce      SIGNOFF PASS bunting_hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 1034 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 2 s: XCHECK PASS
   gds-layers       PASS 6 s: gds_layers: PASS, 19,134,480 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 6 s: track_share: PASS, 0 items missed
   clock-report     PASS 8 s
   floorplan-final  PASS 13 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 3 s: slvt_share: PASS 16.9% SLVT of 57697 cells (limit 35%; L 18318, R 29616, SL 9763)
   gate-proof       PASS 147 s: gate_proof: 10 memory clock gates proved open whenever their memory is enabled
   power-sources-check PASS 2 s: power-sources-check: PASS, signoff/power_sources.toml holds the grid's feed points
   make signoff: 0 failed

The record check wrote 17 figures of each level to ``runs/signoff.csv``. The final DEF has SHA-256
d4caaee3083e1965a301bf95370c190af74c907de3ef0ca6bfaa0573246f0998; ``make final`` of the same
commit in the working tree gave the same file.

Trials before the run
---------------------

Each trial was judged at placement and global route first, and routed only with no overflow.

* Outline of 470 rows with the staging macro at (200, 40) um (commit 67e69dc's first grid): the
  macro row's M6 straps ran across the register unit's column and took the grid's share of M6
  over logic to 20.2%. They now end at the row's halo (19.5%).
* The same with the spares' grid at 34 um: 22 islands, 462 gates, 0.90% of the cell area. At
  30 um the grid holds 18 islands as before, 26 in all, 546 gates, 1.02%.
* Commit 59aa555, the tenth whole run (``make signoff SIGNOFF_FLAGS=--record`` on its clean clone):
  SIGNOFF PASS at both grades with every own check passing, global route without overflow,
  setup +7.3 ps at 909 ps SS (``rst_n`` to a context's clock gate) and +17.7 ps on the read cycle,
  hold +7.6 ps at FF. Its workload drew 51.17 mW at 909 ps and 46.66 mW at 1.0 ns, 0.5% over
  release 2.1, with 58,448 final cells against 57,356: the repairs of the denser placement added
  about 1,100 more cells (hold buffers +913, repair buffers and rebuilt logic most of the rest).
* Repairs that give slack beyond their margins back for area and power (commit d1d9563, this
  run): 57,697 cells, 50.47 mW and 46.02 mW, flow setup +19.8 ps at SS.
* Not taken: a narrower enable of the table memories' gates (two layouts, 51.29 and 51.05 mW at
  909 ps, specification, Area recovery), a tree with 30 ps of useful skew under skew limits of
  30 and 62 ps (the builder spent none), and the staging macro centred on VDD column 220 with VSS
  straps across it (14 straps took M6 over logic to 20.3%; with 7 straps, 19.7%, its drop is in
  ``runs/2026-12-24-drop-3.0.rst``).

Before and after
----------------

Release 2.1 is the ninth run (commit 1ca05ad, the layout of release commit 3b124d8,
``runs/2026-12-23-signoff-9.rst``); its mixed-run power and power by group come from
``runs/2026-12-23-power-2.1.rst``. Release 3.0's mixed run, power by group and drop per load come
from ``make power-measure drop-runs`` on this run's layout (``runs/2026-12-24-drop-3.0.rst``).
Region figures are ``scripts/region_budget`` on each final DEF (placed in brackets). Figures at
909 ps unless named.

=========================================  ==============================  ============================================
figure                                     release 2.1 (signoff-9)         release 3.0 (signoff-11)
=========================================  ==============================  ============================================
die bounding box                           278.640 x 140.400 um, 39,121.1  255.960 x 129.060 um, 33,034.2 um2 (-15.6%)
                                           um2
core L (bounding box)                      30,576.5 um2 (38,220.6 um2)     25,765.8 um2 (32,207.2 um2)
utilization at floorplan, scan flops       52.26% (reference 51.80%)       62.02% (reference 62.02%)
logic placeable area                       19,423.5 um2                    14,614.3 um2
density, final (placed): band              50.6% (46.7%)                   59.6% (54.9%)
density: channels                          48.2% (43.9%)                   68.6% (60.8%)
density: register column                   10.8% (9.9%)                    26.3% (24.4%)
density: arm                               40.4% (39.3%)                   54.8% (53.2%)
density: all logic                         42.6% (40.0%)                   56.6% (53.1%)
synthesized cells                          47,130                          47,130 (the same netlist)
placed cells, no fill or taps              57,356                          57,697
cell area                                  8,269.8 um2                     8,278.7 um2
SLVT share of the final cells              19.6%                           16.9%
power, workload, 909 ps / 1.0 ns           50.92 / 46.44 mW                50.47 / 46.02 mW (-0.9%)
power, mixed run, 909 ps / 1.0 ns          47.68 / 43.49 mW                47.22 / 43.07 mW (-1.0%)
of which the fixed memory power            23.65 / 21.50 mW                23.65 / 21.50 mW
memory clock pins, workload / mixed        11.22 / 8.90 mW                 11.22 / 8.90 mW
memory other pins and leakage              1.37 / 1.32 mW                  1.39 / 1.33 mW
clock tree, buffers and gates              4.33 / 4.24 mW                  3.89 / 3.80 mW
registers, clock pins                      3.67 / 3.54 mW                  3.63 / 3.51 mW
registers, other                           1.16 / 1.02 mW                  1.16 / 1.03 mW
combinational logic                        5.36 / 4.85 mW                  5.38 / 4.86 mW
cell leakage                               0.162 / 0.157 mW                0.148 / 0.143 mW
groups at 1.0 ns, workload                 clock tree 3.94, registers      clock tree 3.54, registers 3.30 + 1.05,
                                           3.34 + 1.05, logic 4.88 mW      logic 4.90 mW
energy a field, workload / mixed           194.1 / 235.8 pJ                192.3 / 233.5 pJ
setup, func SS / TT / FF, 909 ps           +25.9 / +123.6 / +172.4 ps      +26.2 / +128.3 / +179.9 ps
setup, func SS / TT / FF, 1.0 ns           +116.9 / +214.6 / +263.4 ps     +117.2 / +219.3 / +270.9 ps
hold, func and shift, SS / TT / FF         +19.8 / +13.5 / +7.7 ps         +17.4 / +12.3 / +6.3 ps
setup, shift SS                            +7.37 ns                        +7.31 ns
classes at 909 ps SS (flow timing)         read cycle +25.9, lanes +27.9,  read cycle +26.0, packer +28.9, reader
                                           reader +28.0, packer +30.3      +31.8, lanes +32.4
drop, workload, 909 ps, VDD / VSS          12.7 / 11.3 mV                  14.3 / 11.7 mV
drop, workload, 1.0 ns, VDD / VSS          11.6 / 10.3 mV                  13.1 / 10.7 mV
drop, mixed run, 909 ps / 1.0 ns           not measured                    VDD 13.2 / 12.0, VSS 11.3 / 10.3 mV
drop, every memory clocked, 909 ps         not measured                    VDD 18.1 mV (2.58%, over), VSS 13.5 mV
drop, every memory clocked, 1.0 ns         not measured                    VDD / VSS 16.5 / 12.3 mV
feed points, VDD / VSS                     19 / 17                         16 / 17
grid share over logic, M6 / M7             20.0% / 17.7%                   19.5% / 17.7%
clock insertion, clk, SS / TT / FF         325.5 / 236.1 / 184.9 ps        293.4 / 212.3 / 166.1 ps
clock skew, port skew                      21.3 ps, 8.7 ps                 29.8 ps, 13.2 ps
memory gates' enables, setup SS / hold FF  +123.7 / +104.4 ps or more      +143.5 / +92.7 ps or more
wire length, vias                          433,678 um, 631,740             439,536 um, 642,929
global route overflow                      0                               0
DRC and router markers                     0, 0                            0, 0
spares                                     546 gates, 50 flops, 170 ties,  546 gates, 51 flops, 171 ties, 26 islands
                                           26 islands
scan chains                                16 of 535 to 536 (8,564)        the same
=========================================  ==============================  ============================================

Worst paths
-----------

``scripts/path_summary`` on the flow's timing of the final layout with the run's 1.1 GHz
parasitics (``flow/grade_timing.tcl``, one corner a session; times in ps), and the classes of
``--classes``:

::

   slack  levels clk_q  logic  launch capture  start -> end
    26.0      23 239.8  556.5   326.4   269.4  u_dynamic.u_table_ram_2.u_macro -> u_dynamic.l_taken_q[27]
    28.9      29  72.1  728.2   317.9   268.4  u_huffman.u_packer.head_count[1] -> u_repr.u_sec_stream.residual[114]
   class         worst  levels   release 2.1
   read_cycle     26.0      23          25.9
   packer         28.9      29          30.3
   reader         31.8      28          28.0
   lanes          32.4      20          27.9
   dynamic        36.5      27          37.1
   ports          39.1       6          35.3  (m_enc_tready -> the encoder stream's clock gate)
   static         53.6      29          51.0
   ingest         59.3      20          35.1
   other          94.5      21          47.7
   hold, FF:
     6.3       1  32.4    0.1   152.3   187.5  u_regs.s_axil_rdata[1] -> u_regs.w_data_held[17] (scan hop)

The read cycle is a table memory's read into the dynamic table's compare and hit select, 240 ps of
memory and 23 levels; its clocks are discussed in the specification, Area recovery. No class is a
long wire: the largest stages are 40 to 90 ps cells. The memory gates' enables keep +143.5 ps or
more of setup at SS and +92.7 ps of hold at FF. The sign-off's own setup report at 909 ps SS gives
+26.2 ps on the same read path.

Congestion and picture
----------------------

The first global route reported six single gcells one track over capacity, four at the band's top
(y = 33 to 40 um) under the metadata and bucket column pair and two in the channel between them
(y = 86 um); the repair's incremental route ended without overflow, and the router left no marker.
The units picture (``doc/images/place_units.png``) shows the arm filled by the Huffman unit around
the staging macro and the representation builder's stream end west of it, ingest in the first
channel, the dynamic-table control in the other two, and the register unit in its column. The
routed picture (``doc/images/route.png``) shows the row's M6 straps ending at the row's east halo,
the five VDD straps across the staging macro, and no signal wiring in the notch.

Not checked
-----------

Power and drop are at TT without glitches. The drop with every memory clocked is a bound from a
forced workload, not a sign-off load. The sign-off runs ran with ``-j 8`` where earlier records
used 14, so the times are not comparable with them.
