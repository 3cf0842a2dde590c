Release 1.1
===========

Release 1.1 is commit f607f3c on main. Its RTL, bench, constraints and flow are those of commit
03b7279, which the fifth whole run judged (``2026-12-23-signoff-5.rst``), and the commits between
change only records and documents. It was built and judged from a clean checkout of f607f3c,
with an empty ``build`` folder, in two steps:

::

   make signoff
   signoff run signoff/bunting_hce.toml --release -j 14 --out build/signoff_release

A first build and release run of the same commit ended when the machine was shut down during the
release run, whose verdict was never written. Its build folder did not survive, so both steps
were made again from an empty folder. ``make signoff`` (layout on 8 cores with 8 threads, the
sign-off command with ``-j 14``) took 24 min 51 s, 1,372 s of it in the sign-off command, and
ended:

::

   signoff          SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 1372 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 2 s: XCHECK PASS
   gds-layers       PASS 5 s: gds_layers: PASS, 24,536,923 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 7 s: track_share: PASS, 0 items missed
   clock-report     PASS 6 s: axil_clk  fast   macros               0        -        -        -        -
   floorplan-final  PASS 14 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 2 s: slvt_share: PASS 7.0% SLVT of 55688 cells (limit 35%; L 17597, R 34207, SL 3884)
   make signoff: 0 failed

Its record check passed 19 of 19 items against ``runs/signoff.csv``, the figures of the fifth
run, so the layout of the release is the layout of that run.

The release run took 1,546 s with ``-j 14`` and ended:

::

   PASS  mutants      2 of 2 items passed, 1488 s
           note: survivor 21 (all): rtl/hce_dynamic_table.sv:861: u_dynamic.l_extra_evict_q stuck at 1
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the fifth run's: setup slack +34.0 ps, hold slack +3.6 ps, 47,945 synthesized
cells, 62.2 mW, field latency 19 cycles, 4.00 cycles a field at 8 lanes. Release 1.1 is signed
off.

Checks that the release does not settle are those that every run leaves to the integrator: the
memories are black boxes in LVS, DRC and drop, the kit has no LVS deck or antenna rules, and the
deck ran on 84 of the die's 420 windows.
