Release 1.0
===========

Release 1.0 is commit fa865b5 on main. The repository carries no tag for it. It was built and
judged from a clean checkout of that commit, with an empty ``build`` folder, in two steps:

::

   make signoff SIGNOFF_CORES=14 FLOW_CPUS=0-7
   signoff run signoff/bunting_hce.toml --release -j 14 --out build/signoff_release

``make signoff`` took 26 min 7 s (1,312 s of it in the sign-off command) and ended:

::

   signoff          SIGNOFF OPEN bunting_hce (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 1312 s)
   scan-shift       PASS 3 s: SCAN PASS
   xcheck-netlist   PASS 2 s: XCHECK PASS
   gds-layers       PASS 8 s: gds_layers: PASS, 24,558,464 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 8 s: track_share: PASS, 0 items missed
   clock-report     PASS 9 s
   floorplan-final  PASS 23 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 3 s: slvt_share: PASS 7.7% SLVT of 55071 cells (limit 35%; L 17011, R 33796, SL 4264)
   make signoff: 0 failed

The layout is the same as that of the fourth whole run (``2026-12-22-signoff-4.rst``): the
flow gave the same figures, and the record check held all 18 figures of ``runs/signoff.csv``
to it and passed. Every figure of the README's table therefore stands for the release.

The release run:

::

   SIGNOFF FAIL bunting_hce (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_field_latency_cycles: 20 (at most 19) [open: 20 cycles (limit 19) for the HPACK 39 + 25-byte field ...]
   PASS  record       18 of 18 items passed, 0 s

It took 23 min 27 s and exited with 1. Every other check passed, with the same figures as the
first step. The equivalence of the RTL with the synthesized netlist (``rtl``) notes that 114
of 26,539 compare points rest on 20,000 random cycles and not on a full proof.

The release bars allow no open row, so the latency goal, which the pending list carries at 20
cycles against 19, fails the release. Release 1.0 is therefore **not signed off**. It is handed
over with that row open and every other check passed.

Not run at the release: ``make views`` (run on a clean checkout of 2deb5b5, whose layout is
the same, in 93 s with the self-test passing), and CI, which ran on the commits before it.
