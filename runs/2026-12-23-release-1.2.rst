Release 1.2
===========

Release 1.2 is commit 1db935d on main: the base with spare cells and a metal-programmable version
field. Its RTL, bench, constraints and flow are those of commit 8ca5c9e, which the sixth whole
run judged (``2026-12-23-signoff-6.rst``), and the commits between add that run's record and
figures, the pictures and the documents. It was built and judged from a clean checkout of
1db935d, with an empty ``build`` folder, in two steps:

::

   make signoff SIGNOFF_CORES=10
   signoff run signoff/bunting_hce.toml --release -j 10 --out build/signoff_release

``make signoff`` (layout on 8 cores with 8 threads, the sign-off command with ``-j 10``) took
15 min 49 s on this machine (15 cores, 48 GB), 833 s of it in the sign-off command, and ended:

::

   signoff          SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 833 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 1 s: XCHECK PASS
   gds-layers       PASS 4 s: gds_layers: PASS, 24,552,100 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 5 s: track_share: PASS, 0 items missed
   clock-report     PASS 5 s: axil_clk  fast   macros               0        -        -        -        -
   floorplan-final  PASS 12 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 2 s: slvt_share: PASS 10.6% SLVT of 56391 cells (limit 35%; L 18479, R 31939, SL 5973)
   make signoff: 0 failed

The release run took about 15 minutes with ``-j 10`` and ended:

::

   PASS  mutants      2 of 2 items passed, 870 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 19 of 19 items against ``runs/signoff.csv``, the figures of the sixth run,
so the layout of the release is the layout of that run: setup slack +48.0 ps, hold slack +6.5 ps,
47,690 synthesized cells, 62.69 mW, field latency 19 cycles, 4.00 cycles a field at 8 lanes.
Release 1.2 is signed off.

The run times are those of these runs on this machine, which also ran other work on a few of
its cores at the time. They are not a property of the release.
