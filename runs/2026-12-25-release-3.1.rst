Release 3.1
===========

Release 3.1 is commit 70245c4 on main: release 3.0's outline and pins with three RTL mends
(``2026-12-25-mends.rst``), one layout that passes the sign-off
command at both grades and is not signed off (README). Its RTL, constraints, flow and
layout are those of commit eb6055d, which the twelfth whole run judged
(``2026-12-25-signoff-12.rst``); the commit between adds that run's records, the power and drop
runs, the documents and the pictures, none of which changes the layout. It was built and judged
from a clean clone of 70245c4, with an empty ``build`` folder, in three steps, one at a time:

::

   make signoff
   signoff run signoff/bunting_hce_1100.toml --release -j 14
   signoff run signoff/bunting_hce.toml --release -j 14

``make signoff`` (layout on 8 cores with 8 threads, each sign-off run with ``-j 14``) took
29 min 7 s on this machine (15 cores, 48 GB), 662 s and 674 s of it in the two sign-off runs,
and ended:

::

   bunting_hce_1100       SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 662 s)
   bunting_hce            SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0, 674 s)
   scan-shift             PASS 2 s: SCAN PASS
   xcheck-netlist         PASS 2 s: XCHECK PASS
   gds-layers             PASS 5 s: gds_layers: PASS, 19,176,915 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final      PASS 6 s: track_share: PASS, 0 items missed
   floorplan-final        PASS 15 s: check_floorplan: PASS, 0 items missed
   slvt-final             PASS 4 s: slvt_share: PASS 18.9% SLVT of 58957 cells (limit 35%; L 18376, R 29465, SL 11116)
   power-sources-check    PASS 2 s: power-sources-check: PASS, signoff/power_sources.toml holds the grid's feed points
   gate-proof             PASS 115 s: gate_proof: 10 memory clock gates proved open whenever their memory is enabled
   gate-proof-8k          PASS 148 s: gate_proof: 12 memory clock gates proved open whenever their memory is enabled
   make signoff: 0 failed

Both record checks of ``make signoff`` passed 21 of 21 items. Its final DEF has the SHA-256 of the
twelfth run's layout (cf64bed24bda804e...), so the release is that layout. The release runs
ended:

::

   bunting_hce_1100: PASS  record       21 of 21 items passed
                     SIGNOFF PASS bunting_hce_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (774 s)
   bunting_hce:      PASS  record       21 of 21 items passed
                     SIGNOFF PASS bunting_hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                     (877 s)

The 1.1 GHz release run's figures: die 33,034 um2, power 50.897 mW, setup +24.2 ps, hold
+8.0 ps, cell area 8,375.7 um2, 47,832 synthesized cells, period 0.909 ns; the 1.0 GHz run's:
46.414 mW and setup +115.2 ps on the same layout. The equivalence check's note says that 114 of
26,876 compare points, Huffman size registers of ingest's field slots, rest on 20,000 random cycles
rather than a proof; the check passes with that note.

The requirement that no port accepts a transfer in the first cycle of a reset is missed and
stands in ``signoff/pending`` under the project's own key ``bunting_hce*:reset_edge``, which the
sign-off command does not run (``2026-12-24-first-reset-cycle.rst``).
