Release 2.0
===========

Release 2.0 is commit 2b5b4b6 on main: the new base of the 1.1 GHz grade, one layout signed off
at both grades (Bunting-HCE specification, The 1.1 GHz grade). Its RTL, constraints, flow and
layout are those of commit 9ea1631, which the eighth whole run judged
(``2026-12-23-signoff-8.rst``), and the commits between add that run's record figures, the
specification's last parts, the pictures and the spare list. It was built and judged from a clean
checkout of 2b5b4b6, with an empty ``build`` folder, in three steps, one at a time:

::

   make signoff
   signoff run signoff/bunting_hce_1100.toml --release -j 14
   signoff run signoff/bunting_hce.toml --release -j 14

``make signoff`` (layout on 8 cores with 8 threads, each sign-off run with ``-j 14``) took
33 min 39 s on this machine (15 cores, 48 GB), 962 s and 901 s of it in the two sign-off runs,
while the hand-off views of the same layout were made on two other cores, and ended:

::

   bunting_hce_1100 SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 962 s)
   bunting_hce      SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 901 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 2 s: XCHECK PASS
   gds-layers       PASS 5 s: gds_layers: PASS, 24,562,497 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 6 s: track_share: PASS, 0 items missed
   clock-report     PASS 7 s
   floorplan-final  PASS 17 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 2 s: slvt_share: PASS 16.2% SLVT of 57380 cells (limit 35%; L 18324, R 29743, SL 9313)
   make signoff: 0 failed

Its final DEF has the same SHA-256 as that of the eighth run's layout, so the release is that
layout. The release runs ended:

::

   bunting_hce_1100: PASS  record       19 of 19 items passed
                     SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (968 s)
   bunting_hce:      PASS  record       19 of 19 items passed
                     SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (966 s)

Both record checks passed 19 of 19 items against ``runs/signoff.csv``, the figures of the eighth
run. Release 2.0 is signed off at 1.1 GHz (``bunting_hce_1100``) and at 1.0 GHz (``bunting_hce``).

At 1.0 GHz the ``make signoff`` above gave setup +126.2 / +219.6 / +270.3 ps at SS / TT / FF,
hold +20.1 / +11.8 / +5.4 ps in the functional mode and +3.8 ps at FF in the shift mode, 62.87 mW
at TT with 1.30 mW of leakage, and a drop of 15.0 mV (2.14%) on VDD and 12.2 mV (1.74%) on VSS.
At 1.1 GHz the figures are those of the eighth run: setup +35.2 ps at SS, hold +3.8 ps, 68.98 mW
with the workload at 909 ps, drop 16.4 mV (2.35%) on VDD and 13.4 mV (1.91%) on VSS.

The run times are those of these runs on this machine. They are not a property of the release.

``.ci/run`` on a clean clone of 2b5b4b6 with an empty ``HOME`` passed 8 of its 9 steps in
19 min 57 s, the rebuild of release 1.3 and its comparison with that release's record included.
The change-stage step failed: its patch step read the layout's final DEF without naming it as a
prerequisite, so a clean build had not made it yet. Commit 5970761 names it, and ``.ci/run`` on a
clean clone of 5970761 passed all nine steps in 21 min 35 s. The layout and the sign-off runs do
not depend on that make rule.
