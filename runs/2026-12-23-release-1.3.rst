Release 1.3
===========

Release 1.3 is commit a4c212f on main: release 1.2 (commit 1db935d) with the field input's
framing check, made in metal alone. Its RTL, bench, change flow and configuration are those of
commit db16398, which the seventh whole run judged (``2026-12-23-eco-1.3.rst``), with one change
to the make include of the change: the base's sources are now extracted once, so that the own
checks no longer extract and build the base again. It was built and judged from a clean checkout
of a4c212f, with an empty ``build`` folder, in three steps:

::

   make signoff-eco SIGNOFF_CORES=10
   signoff run signoff/bunting_hce_eco.toml --release -j 10 --out build/signoff_release
   make views-eco

``make signoff-eco`` rebuilt release 1.2 from its commit, applied the change to a copy of its
routed database, and judged the result. It took 15 min 34 s on this machine (15 cores, 48 GB),
674 s of it in the sign-off command, and ended:

::

   signoff          SIGNOFF PASS bunting_hce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (exit 0, 674 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 1 s: XCHECK PASS
   gds-layers       PASS 4 s: gds_layers: PASS, 24,562,682 shapes on 39 layers, none on M8, M9, V7, V8
   track-share      PASS 3 s: track_share: PASS, 0 items missed
   check-floorplan  PASS 10 s: check_floorplan: PASS, 0 items missed
   eco-slvt         PASS 2 s: slvt_share: PASS 10.6% SLVT of 56391 cells (limit 35%; L 18479, R 31939, SL 5973)
   eco-clock-report PASS 4 s: axil_clk  fast   macros               0        -        -        -        -
   eco-layers       PASS 22 s: eco_layers: PASS
   make signoff: 0 failed

The release run took 12 min 1 s with ``-j 10`` and ended:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bunting_hce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed 19 of 19 items against the ``bunting_hce_eco`` rows of
``runs/signoff.csv``, the figures of the seventh run, so the layout of the release is the layout of
that run: setup slack +48.0 ps, hold slack +6.5 ps, 47,421 synthesized cells, 62.72 mW, field
latency 19 cycles, 4.00 cycles a field at 8 lanes. The frozen check passed: no cell added, moved
or changed against release 1.2, pins and outline unchanged, M7 and V6 unchanged. Release 1.3 is
signed off.

``make views-eco`` wrote the hand-off views of release 1.3 in 22 s and read them back: the
abstract's 421 pins and the notch, and 18 port arcs of the SS and FF models within 2 ps of flat
timing. The register changes for integration are in ``doc/integration.rst``, Release 1.3.

A first release attempt on commit 73f7acb stopped in ``make signoff-eco``: the own checks' call of
make extracted the base again, because the archive's file times were older than the commit file,
and then looked for the base's netlist before making it. Commit a4c212f extracts with the time of
extraction. The run times are those of these runs on this machine and are not a property of the
release.
