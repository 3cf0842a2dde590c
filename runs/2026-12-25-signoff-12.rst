Twelfth whole sign-off run: the mended RTL in release 3.0's outline
===================================================================

The twelfth run judges the layout of the mended RTL (``runs/2026-12-25-mends.rst``) in release
3.0's outline, pins, stack and port budgets, with the clock tree built from named buffers. A clean
clone of commit eb6055d was built from an empty ``build`` folder with ``make signoff
SIGNOFF_FLAGS=--record``: the layout on cores 0 to 7 with eight threads, each configuration's
sign-off run with ``-j 14``, then the project's own checks. The power and drop runs of release
3.0's table ran beside it on cores 8 to 14. The whole run took about 31 minutes on this machine.

::

   bunting_hce_1100       SIGNOFF PASS bunting_hce_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 644 s)
   bunting_hce            SIGNOFF PASS bunting_hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, 686 s)
   scan-shift             PASS 1 s: SCAN PASS
   xcheck-netlist         PASS 2 s: XCHECK PASS
   gds-layers             PASS 4 s: gds_layers: PASS, 19,176,915 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final      PASS 6 s: track_share: PASS, 0 items missed
   floorplan-final        PASS 11 s: check_floorplan: PASS, 0 items missed
   slvt-final             PASS 3 s: slvt_share: PASS 18.9% SLVT of 58957 cells (limit 35%; L 18376, R 29465, SL 11116)
   gate-proof             PASS 111 s: gate_proof: 10 memory clock gates proved open whenever their memory is enabled
   gate-proof-8k          PASS 156 s: gate_proof: 12 memory clock gates proved open whenever their memory is enabled
   make signoff: 0 failed

The record check wrote 19 figures of each level to ``runs/signoff.csv``. The final DEF has SHA-256
cf64bed24bda804e...; ``make final`` of the same commit in the working tree gave the same file.
The first reset cycle's requirement stands in ``signoff/pending`` under a key of the project's
own, which the sign-off command does not run (``runs/2026-12-24-first-reset-cycle.rst``).

The mutant draw caught 29 of 30 and 20 of 20 in control logic. Mutant 27 of the first draw on the
mended RTL is caught by the capacity run's new case. Survivor 21, ``l_extra_evict_q`` stuck at 1,
changes only the metadata memory's reads (``runs/2026-12-25-mends.rst``).

======================================  ================================  ================================
figure                                  release 3.0 (signoff-11)          release 3.1 (signoff-12)
======================================  ================================  ================================
synthesized cells                       47,130                            47,832
final cells, no fill or taps            57,697                            58,957
cell area                               8,278.7 um2                       8,375.7 um2
SLVT share of the final cells           16.9%                             18.9%
utilization at floorplan                62.02%                            62.18% (reference 62.02%)
wire length                             439,536 um                        451,365 um
clock tree buffers                      553                               577
``clk`` insertion SS / TT / FF          293.4 / 212.3 / 166.1 ps          364.5 / 261.8 / 203.4 ps
skew, port skew                         29.8, 13.2 ps                     29.0, 13.1 ps
setup, func SS / TT / FF, 909 ps        +26.2 / +128.3 / +179.9 ps        +24.2 / +134.3 / +183.3 ps
setup, func SS / TT / FF, 1.0 ns        +117.2 / +219.3 / +270.9 ps       +115.2 / +225.3 / +274.3 ps
hold, func and shift, FF                +6.3 ps                           +8.0 ps
setup, shift SS                         +7.31 ns                          +7.35 ns
power, workload, 909 ps / 1.0 ns        50.47 / 46.02 mW                  50.90 / 46.41 mW
power by group at 909 ps: clock,        \-                                4.19, 4.81, 5.61, 36.29 mW
registers, logic, memories
drop, workload, 909 ps, VDD / VSS       14.3 / 11.7 mV                    14.5 / 12.0 mV
drop, workload, 1.0 ns, VDD / VSS       13.1 / 10.7 mV                    13.2 / 11.0 mV
grid share over logic, M6 / M7          19.5% / 17.7%                     19.5% / 17.7%
scan chains                             16 of 535 and 536 (8,564)         16 of 535 and 536 (8,563)
DRC, LVS, router violations             none                              none
======================================  ================================  ================================

The power is that of the workload's header-text mix, on which the target was set. The slacks,
power and drop are estimates, since the memories have typical-only Liberty views. The clock tree
is deeper than release 3.0's (nine levels against eight, latency +71 ps at SS), and the final
netlist has 1,260 more cells. The power target is met by 0.02 mW at 909 ps and 0.03 mW at 1.0 ns.

Not checked in this run: the derivative's layout with the mends (``make signoff-8k``), the
metal change stage (its test change needs M6 on this layout), and the views.
