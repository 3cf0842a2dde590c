Release 2.1
===========

Release 2.1 is commit 3b124d8 on main: the power recovery base, one layout signed off at both
grades (Bunting-HCE specification, Power). Its RTL, constraints, flow and layout are those of
commit 1ca05ad, which the ninth whole run judged (``2026-12-23-signoff-9.rst``); the commits
between add that run's records, the documents, the pictures, the CI lanes and the equivalence of
the placed netlist with the memory clock gates bypassed on both sides, none of which changes the
layout. It was built and judged from a clean clone of 3b124d8, with an empty ``build`` folder, in
three steps, one at a time:

::

   make signoff
   signoff run signoff/bunting_hce_1100.toml --release -j 14
   signoff run signoff/bunting_hce.toml --release -j 14

``make signoff`` (layout on 8 cores with 8 threads, each sign-off run with ``-j 14``) took
28 min 38 s on this machine (15 cores, 48 GB), alone on it, 729 s and 714 s of it in the two
sign-off runs and 132 s in the gate proof, and ended:

::

   bunting_hce_1100 SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 729 s)
   bunting_hce      SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 714 s)
   scan-shift       PASS 2 s: SCAN PASS
   xcheck-netlist   PASS 3 s: XCHECK PASS
   gds-layers       PASS 6 s: gds_layers: PASS, 24,607,494 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 7 s: track_share: PASS, 0 items missed
   clock-report     PASS 6 s
   floorplan-final  PASS 13 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 3 s: slvt_share: PASS 19.6% SLVT of 57356 cells (limit 35%; L 18805, R 27288, SL 11263)
   gate-proof       PASS 132 s: gate_proof: 10 memory clock gates proved open whenever their memory is enabled
   make signoff: 0 failed

Both record checks of ``make signoff`` passed 19 of 19 items. Its final DEF has the SHA-256 of the
ninth run's layout (b19ec8f06b2a6350...), so the release is that layout. The release runs ended:

::

   bunting_hce_1100: PASS  record       19 of 19 items passed
                     SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (722 s)
   bunting_hce:      PASS  record       19 of 19 items passed
                     SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (744 s)

The 1.1 GHz release run's figures: power 50.922 mW, setup +25.86 ps, hold +7.69 ps, cell area
8,269.8 um2, 47,130 synthesized cells, period 0.909 ns. Both record checks passed against
``runs/signoff.csv``, the figures of the ninth run. Release 2.1 is signed off at 1.1 GHz
(``bunting_hce_1100``) and at 1.0 GHz (``bunting_hce``), at 50.92 and 46.44 mW in the workload
against release 2.0's 68.98 and 62.87 mW.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 3b124d8 with an empty ``HOME``, alone on this machine (15 cores,
48 GB), passed all eleven steps in 1,094 s (18 min 14 s; 18 min 18 s with the package step), its
three lanes side by side:

::

   === ci-flow passed in 65 s
   === ci-bench passed in 223 s
   === ci-equiv passed in 275 s
   === ci-eco passed in 412 s
   === ci-gates passed in 264 s
   === ci-release20 passed in 98 s
   === ci-early passed in 258 s
   === ci-floorplan passed in 6 s
   === ci-checks passed in 6 s
   === ci-selftest passed in 263 s
   === ci-change passed in 221 s
   ci: 11 passed, 0 failed in 1094 s

The layout lane (ci-flow, ci-equiv, ci-early, ci-floorplan, ci-checks, ci-selftest, ci-change)
took 1,094 s, the releases lane (release 1.3 rebuilt and compared with its record, then release
2.0 rebuilt and held to its DEF's hash) 510 s and the bench lane (lock, bench, coverage and
mutants, then the memory gate proofs) 487 s. Release 2.0's rebuild therefore runs in CI, within
the aim of 20 minutes. The CI run before it, on commit 2b20461, failed two steps: the equivalence
of the placed netlist with the memory clock gates in place ended undecided (exit 2 at 780 s of
900) and the self-test that depends on it failed with it; commit 47b5646 takes the gates out of
both sides of that check and keeps the undecided one as ``make equiv-placed-gated``, a listed
miss (``tools/README.rst``, Equivalence). That run took 35 min 52 s.

The run times are those of these runs on this machine. They are not a property of the release.
