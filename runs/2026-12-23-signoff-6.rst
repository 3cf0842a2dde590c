Sixth whole sign-off run: the base with spare cells
===================================================

The sixth run judges the base of release 1.2: the RTL of release 1.1 with the ID register's
version field made metal-programmable, laid out again at the frozen outline with 26 islands of
spare cells (Bunting-HCE specification, Spare cells and metal changes). A clean checkout of commit
8ca5c9e was built from an empty ``build`` folder with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10``, which made the layout on eight cores with eight threads, ran the sign-off
command with ``-j 10`` and then the project's own checks. It took 17 min 13 s, 893 s of it in the
sign-off command, on this machine (15 cores, 48 GB), with a testbench run of the sign-off command
on four other cores for part of the time. The verdict is PASS, with no pending row.

::

   SIGNOFF PASS bunting_hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: 0 failed

A first attempt on commit 3b8243a stopped in the spares stage, which wrote its list into a
reports folder that a build from an empty folder does not have yet at that stage. Commit 8ca5c9e
makes the folder first, and changes nothing else.

The sign-off command's equivalence check passed with the 50 spare flops in the final netlist and
no entry for them, and its structure check passed with the spares' open outputs.

Checks
------

=============  ======  ==========================================================================
check          result  figure or note
=============  ======  ==========================================================================
design         pass    14 of 14
bench          pass    15 of 15, 12 runs, 4.00 cycles a field, latency 19 cycles
coverage       pass    99.81% of lines, 99.51% of branches
mutants        pass    96.7% (29 of 30), control 100% (20 of 20), survivor 21 as before
gatesim        pass    24 of 24
size           pass    47,690 synthesized cells
equiv          pass    6 of 6, with scan_en = 0
structure      pass    7 of 7
placement      pass    4 of 4, 56,391 cells placed without fill and taps
routing        pass    no open, short or rule violation, nothing above M7
power          pass    62.69 mW at TT on the workload, 49.76 mW of it in the memories
ir             pass    VDD 16.0 mV (2.29%), VSS 11.7 mV (1.67%)
drc            pass    no marker in the sampled windows
lvs            pass    7 of 7
slack          pass    36 of 36
goals          pass    die area 39,121 um2, 4 cycles a field, latency 19 (at most 19)
record         n/a     17 figures written to ``runs/signoff.csv``, not compared
=============  ======  ==========================================================================

The other sign-off checks passed as in the fifth run. The project's own checks passed: scan
shift of all 16 chains, no unknown control output after reset on the final netlist, 39 GDS
layers with none above M7, grid track share, clock report, floorplan and 10.6% SLVT of 56,391
cells.

Worst paths
-----------

``scripts/path_summary`` on the run's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``
(times in ps):

::

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
       48.0  func   clk          28    880.9     343.7      298.8  u_huffman.u_packer.head_count[1]$_SDFFE_PP0P_ -> u_repr.u_enc_stream.residual[70]$_DFF_P_; AO222x2_ASAP7_75t_R 68.5 ps
       49.7  func   clk          29    878.0     343.7      297.6  u_huffman.u_packer.head_count[1]$_SDFFE_PP0P_ -> u_repr.u_sec_stream.residual[64]$_DFF_P_; SDFHx4_ASAP7_75t_L 65.8 ps
       51.6  func   clk           0      0.0    1232.6      310.5  u_dynamic.u_meta_ram_0.u_macro -> u_dynamic.l_threshold_q[14]$_DFFE_PP_; -

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
        6.5  func   clk           2     29.8     169.6      201.2  u_dynamic.front_field_q[110]$_DFFE_PP_ -> u_ingest.staging_write_data[61]$_DFF_P_; SDFHx1_ASAP7_75t_L 29.7 ps
        6.6  func   axil_clk      2     32.8     164.5      195.8  u_regs.g_context[0].peer_maximum_q[17]$_SDFFE_PP0P_ -> u_regs.w_data_held[16]$_DFF_P_; SDFHx1_ASAP7_75t_L 32.7 ps

The packer to section and encoder stream paths are again the worst setup paths, as in the fourth
run, now with 48 ps of slack. The pair hash paths of the fifth run are no longer among them. The
synthesized netlist differs throughout from the fifth run's, although only the register unit's
RTL changed, because the added tie module changes synthesis's order of work. Hold is limited, as
before, by scan-shift hops with no logic between them. The shift mode's worst hold is now the same
hop (+6.5 ps), where the input hold from ``s_axil_wdata[4]`` was +3.6 ps in the fifth run.

The routed picture is ``doc/images/route.png``, and ``doc/images/spares.png`` shows the islands,
both drawn by ``make doc-pictures`` from this run's layout. No island lies in a channel between
macros, and the register unit's fence keeps its islands beside it.

Spares
------

The spares' stage reported 26 islands (17 of them dense), 546 spare gates, 50 spare flops and
170 tie cells, 77.2 um2 or 1.02% of the standard-cell area, and a largest distance of 105.4 um
from a logic cell to the nearest island, for every kind. The final layout holds every spare of
``doc/spares.csv`` at its place, with open outputs and its flops' clock pins on ``clk``.

===============================  =====  ===============================
kind                             count  cells
===============================  =====  ===============================
inverters                        104    INVx1 78, INVx3 26
buffers                          52     BUFx2 26, BUFx4 26
NAND2, NOR2                      104    52 each
AND2, AND3, OR2, OR3             104    26 each
AO21, OA21, AO22                 78     26 each
AOI21, OAI21                     52     26 each
XOR2, XNOR2                      52     26 each
scan flops (outside the chains)  50     SDFHx1 (LVT)
ties                             170    TIELOx1
===============================  =====  ===============================

The spares' leakage is 0.19 uW at TT (``report_power -instances`` on the 766 cells in the layout
tool, TT Liberty, summed from its leakage column), against 95 uW for all standard cells and
1.26 mW with the memories.

Before and after
----------------

=====================================  ========================  ========================
figure                                 signoff-5, 03b7279        signoff-6, 8ca5c9e
=====================================  ========================  ========================
setup, func SS / TT / FF (ps)          +34.0 / +195.9 / +250.3   +48.0 / +206.3 / +264.1
hold, func SS / TT / FF (ps)           +18.5 / +11.7 / +6.6      +20.9 / +12.0 / +6.5
setup, shift SS / TT / FF (ns)         +7.33 / +7.54 / +7.66     +7.38 / +7.57 / +7.67
hold, shift SS / TT / FF (ps)          +18.5 / +11.7 / +3.6      +20.9 / +12.0 / +6.5
synthesized cells                      47,945                    47,690
placed cells, no fill or taps          55,688                    56,391 (766 of them spares and ties)
cell area (um2)                        8,041.1                   8,124.4
spare cells, by kind                   none                      546 gates, 50 flops, 170 ties
utilization at floorplan, scan flops   52.36%                    52.29% (freeze 51.80%)
placed share of the core's free area   not reported              93.56%, 93.31% without spares
drop VDD / VSS                         2.27% / 1.69%             2.29% / 1.67%
power, workload at TT                  62.20 mW                  62.69 mW
spares' leakage at TT                  none                      0.19 uW
clock insertion, clk at SS             312.6 ps                  322.3 ps
clock skew, registers                  31.2 ps                   22.6 ps
SLVT share of the final cells          7.0%                      10.6%
=====================================  ========================  ========================

Utilization is judged at the floorplan, with scan flops and before spares, against the freeze's
51.80% with a point of allowance, as in earlier runs. The spares come after that point. Their
share of the placed area is the difference of the last two figures of the floorplan check,
0.25 points of the core's free area.

Not run or not judged
---------------------

As in the fifth run: DRC judges sampled windows only, LVS traces metal to pins without device
extraction, the memories are black boxes with typical views only, and both SPEF corners come
from the kit's one RC rule set. No implant check was run on the spare islands, which mix Vt in
their rows as the rest of the layout does. The drop margin at the staging macro on VDD is now
1.5 mV.
