Seventh whole sign-off run: the framing check as a metal change
===============================================================

The seventh run judges release 1.3: the field input's framing check (Bunting-HCE interface,
Framing check) carried by the spare cells of release 1.2 in metal alone. The configuration is
``signoff/bunting_hce_eco.toml`` (level ``bunting_hce_eco``), whose ``[frozen]`` start is release
1.2's final DEF and whose ``files.synth`` is the netlist of the changed RTL. A clean checkout of
commit db16398 was built from an empty ``build`` folder with ``make signoff-eco
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``. That rebuilt release 1.2 from commit 1db935d (its final
DEF and netlist are byte for byte those of the release run of 1.2), synthesized the changed RTL,
took the patch, mapped it onto the spare kinds, applied it to a copy of the routed base, merged
the GDS, ran the sign-off command with ``-j 10`` and then the project's own checks on the changed
layout. It took 24 min 34 s on this machine (15 cores, 48 GB), 764 s of it in the sign-off command.

::

   signoff          SIGNOFF PASS bunting_hce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (exit 0, 764 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 1 s: XCHECK PASS
   gds-layers       PASS 4 s: gds_layers: PASS, 24,562,682 shapes on 39 layers, none on M8, M9, V7, V8
   track-share      PASS 3 s: track_share: PASS, 0 items missed
   check-floorplan  PASS 90 s: check_floorplan: PASS, 0 items missed
   eco-slvt         PASS 82 s: slvt_share: PASS 10.6% SLVT of 56391 cells (limit 35%; L 18479, R 31939, SL 5973)
   eco-clock-report PASS 87 s: axil_clk  fast   macros               0        -        -        -        -
   eco-layers       PASS 114 s: eco_layers: PASS
   make signoff: 0 failed

The frozen check passed all five items: base layers (the same cells in the same places, fill
included), pins, outline, and no change on M7 and V6. The equivalence check passed against the
netlist of the changed RTL, with the spare flops under their own names.

A first run on commit 1b77b75 failed the electrical check's port-buffer rule: ``s_field_tkeep[2:0]``
and ``s_field_tlast`` met a spare flop or a hold stage with no buffer between, where every input of
the base enters through a buffer. It was stopped. Commit db16398 puts the free spare buffer nearest
each newly read input ahead of its loads, and keeps the new wiring on M2 to M4, since wiring up
to M6 had made the router move one neighbour's M7 jog in a trial.

The patch
---------

The changed points are the ten registers and one clock-gate enable of ``u_regs`` whose function
changed: ``event_pending``, ``event_select[0]``, ``event_data[15:12]``, ``s_axil_rdata[15:12]`` and
the enable of ``u_event_gate``. The two version bits that change moved to their other tie, so
``s_axil_rdata[1:0]`` needed no gate. The new netlist's fan-in of the changed points and of its 17
new registers took 65 of its cells, cut at 101 nets of the base. The SMT solver proved 2,756
equalities, found 2 candidate cuts different and left 2 undecided, none of which was used. The
patch mapped onto 93 spare gates and 17 spare flops, each taken from the spare of its kind
nearest its drivers and loads (18.3 um on average from the place asked, 70.1 um at most).

=====================  =====  ====================================================
spares taken           count  cells
=====================  =====  ====================================================
patch gates            93     AND3 15, INV 16, OR3 10, AO21 10, OR2 7, NOR2 7,
                              AO22 6, AND2 5, XNOR2 5, AOI21 4, OA21 3, XOR2 3,
                              NAND2 1, OAI21 1
patch flops            17     SDFHx1, outside the scan chains
port buffers           9      BUFx2 and BUFx4, one for each newly read input
hold stages            11     buffers, OR and AO21 gates, an inverter pair
total                  130    of 546 spare gates and 50 spare flops
=====================  =====  ====================================================

The counts of the last three rows by cell are BUFx2 6, BUFx4 6, OR2 3, OR3 1, AO21 2, INV 2
(one INVx1 and one INVx3) on top of the patch gates. The 17 flops taken from the spares stay
outside the scan chains, as the plan keeps every spare flop, so they are not scan-tested: 17 of
8,564 registers. 433 spare gates and 33 spare flops are left.

Layout
------

=====================================  ==========================================================
figure                                 value
=====================================  ==========================================================
cells added, moved or changed          0, 0, 0 (the stage's own check, and the frozen check)
nets routed again                      328
router markers, antenna violations     0, 0
layers changed                         M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 (11 masks)
layers held                            M7, V6 (frozen check), and every base layer
nets changed on M5 / M6                24 / 2
=====================================  ==========================================================

New wiring keeps to M2 to M4. M5 and M6 change only where a net that the base wired there was
routed again: 24 nets on M5, and on M6 the register output ``u_regs.register_phase`` (``_2735_``),
which the STATUS clear reads, and the old data net of ``s_axil_rdata[12]``, which lost its load.
The patch avoids nets that the base wires on M6 or M7 wherever another base net or a copied gate
serves, which leaves M7 and V6 as they are.

Timing, drop and power
----------------------

=====================================  ========================  ========================
figure                                 release 1.2 (signoff-6)   release 1.3 (this run)
=====================================  ========================  ========================
setup, func SS / TT / FF (ps)          +48.0 / +206.3 / +264.1   +48.0 / +203.8 / +262.8
hold, func SS / TT / FF (ps)           +20.9 / +12.0 / +6.5      +21.0 / +12.0 / +6.5
setup, shift SS / TT / FF (ns)         +7.38 / +7.57 / +7.67     +7.14 / +7.42 / +7.57
hold, shift SS / TT / FF (ps)          +20.9 / +12.0 / +6.5      +21.0 / +12.0 / +6.5
worst setup through spares (func SS)   none                      +177.5 ps into event_data[13]
drop VDD / VSS                         2.29% / 1.67%             2.29% / 1.67%
power, workload at TT                  62.69 mW                  62.72 mW
synthesized cells                      47,690                    47,421 (changed RTL)
registers                              8,547                     8,564
wire length                            426,155 um                431,426 um
coverage, lines / branches             99.81% / 99.51%           99.88% / 99.64%
mutants, all / control                 96.7% / 100%              96.7% / 100%
=====================================  ========================  ========================

The worst paths are those of release 1.2. The patch's slowest path is the STATUS write's decode
into ``event_data``, an ``axil_clk`` path with +177.5 ps. The shift mode's setup slack at SS falls
from 7.38 to 7.14 ns of its 10 ns period; its paths were not read, since the margin is large. The cells are those of release 1.2, so the leakage moves only
with the used spares' input states: 1.265 mW in both runs, memories included.

Not run or not judged
---------------------

The bench's runs are those of the changed RTL, with the framing run. The protocol models were not
run again, since the change does not touch the slot pipeline that they model. As in the sixth
run, DRC judges sampled windows only, LVS traces metal to pins, the memories are black boxes, and
no implant check ran on the spare islands. The 17 flops taken from the spares are not in the scan
chains. The layer list is the project's own comparison of the two DEFs (``make eco-layers``), which
fails on a moved cell or on a layer outside its list (``make eco-selftest``). In the sign-off
command's configuration, ``[frozen] layers`` names the layers that must not change, M7 and V6,
because the command fails a listed layer on any change.
