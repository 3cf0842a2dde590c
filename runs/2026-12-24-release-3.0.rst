Release 3.0
===========

Release 3.0 is commit abad331 on main: the area recovery base, release 2.1's RTL in an outline
15.6% smaller, one layout signed off at both grades (Bunting-HCE specification, Floorplan and Area
recovery). Its RTL, constraints, flow and layout are those of commit d1d9563, which the eleventh
whole run judged (``2026-12-24-signoff-11.rst``); the commits between add that run's records, the
drop runs and their scripts, the documents, the pictures, the pin table's check and CI's rebuild
of release 2.1, none of which changes the layout. It was built and judged from a clean clone of
abad331, with an empty ``build`` folder, in three steps, one at a time:

::

   make signoff
   signoff run signoff/bunting_hce_1100.toml --release -j 14
   signoff run signoff/bunting_hce.toml --release -j 14

``make signoff`` (layout on 8 cores with 8 threads, each sign-off run with ``-j 14``) took
34 min 34 s on this machine (15 cores, 48 GB), alone on it, 824 s and 890 s of it in the two
sign-off runs and 173 s in the gate proof, and ended:

::

   bunting_hce_1100 SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 824 s)
   bunting_hce      SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 890 s)
   scan-shift       PASS 4 s: SCAN PASS
   xcheck-netlist   PASS 3 s: XCHECK PASS
   gds-layers       PASS 8 s: gds_layers: PASS, 19,134,480 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 8 s: track_share: PASS, 0 items missed
   clock-report     PASS 9 s
   floorplan-final  PASS 17 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 4 s: slvt_share: PASS 16.9% SLVT of 57697 cells (limit 35%; L 18318, R 29616, SL 9763)
   gate-proof       PASS 173 s: gate_proof: 10 memory clock gates proved open whenever their memory is enabled
   power-sources-check PASS 2 s: power-sources-check: PASS, signoff/power_sources.toml holds the grid's feed points
   make signoff: 0 failed

Both record checks of ``make signoff`` passed 19 of 19 items. Its final DEF has the SHA-256 of the
eleventh run's layout (d4caaee3083e1965...), so the release is that layout. The release runs
ended:

::

   bunting_hce_1100: PASS  record       19 of 19 items passed
                     SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (824 s)
   bunting_hce:      PASS  record       19 of 19 items passed
                     SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (942 s)

The 1.1 GHz release run's figures: die 33,034 um2, power 50.471 mW, setup +26.17 ps, hold
+6.34 ps, cell area 8,278.7 um2, 47,130 synthesized cells, period 0.909 ns. Both record checks
passed against ``runs/signoff.csv``, the figures of the eleventh run. Release 3.0 is signed off at
1.1 GHz (``bunting_hce_1100``) and at 1.0 GHz (``bunting_hce``), in a die of 33,034.2 um2 against
release 2.1's 39,121.1 um2, at 50.47 and 46.02 mW in the workload against release 2.1's 50.92 and
46.44 mW.

Continuous integration
----------------------

``.ci/run`` on a clean clone of abad331 with an empty ``HOME``, alone on this machine (15 cores,
48 GB), passed all twelve steps in 1,161 s (19 min 21 s; 19 min 26 s with the package step), its
three lanes side by side:

::

   === ci-flow passed in 58 s
   === ci-bench passed in 223 s
   === ci-equiv passed in 273 s
   === ci-eco passed in 391 s
   === ci-gates passed in 268 s
   === ci-release20 passed in 108 s
   === ci-release21 passed in 95 s
   === ci-early passed in 282 s
   === ci-floorplan passed in 79 s
   === ci-checks passed in 6 s
   === ci-selftest passed in 227 s
   === ci-change passed in 236 s
   ci: 12 passed, 0 failed in 1161 s

The layout lane (ci-flow, ci-equiv, ci-early, ci-floorplan, ci-checks, ci-selftest, ci-change)
took 1,161 s, the releases lane (release 1.3 rebuilt and compared with its record, then releases
2.0 and 2.1 rebuilt and held to their DEFs' hashes) 594 s and the bench lane (lock, bench, coverage
and mutants, then the memory gate proofs) 491 s. Release 2.1's rebuild therefore runs in CI,
within the aim of 20 minutes, and gave its final DEF's SHA-256
b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec1f. The floorplan step now also
compares the committed feed points with a fresh file and the integration notes' pin table with the
final DEF, each with its self-test.

The run times are those of these runs on this machine. They are not a property of the release.

Landing
-------

CI's run on the landing after this record (main at 3e916a5, the release record's commit) failed:
eleven steps passed, and the metal change stage stopped after 1,106 s when it could not write its
database because the disk was full. Earlier clean-clone runs' build folders were left on the same
disk (removed since). From 64cee56, ``make ci`` checks that 14 GB is free under ``build/`` before
its first step and prints the build folder's size at its end. ``.ci/run`` on a clean clone of
64cee56 with an empty ``HOME``, alone on this machine::

   ci: 86 GB free under build/, the steps need 14 GB
   ...
   === ci-change passed in 218 s
   ci: build folder 10.8 GB at the end
   ci: 12 passed, 0 failed in 1093 s

The layout and releases are those of abad331: against 3e916a5, 64cee56 changes only the Makefile's CI
target and a comment.
