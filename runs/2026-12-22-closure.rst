Closure of the DRC and drop classes
===================================

The third whole run left two classes open: 166 M4.S.2 markers inside the memories' LEF
abstracts, and a VSS drop of 2.65% (18.6 mV against 17.5 mV) at the staging macro. Both were
worked at their cause and judged with ``--only`` runs on routed layouts. The outline of the RTL
freeze became a limit at the same time, and the flow now takes it from the settings.

Memories as placeholders
------------------------

The merge drew each memory's abstract into the GDS, pins included, although the kit gives
these memories no drawn view. The M4.S.2 pairs were a signal pin and a supply stripe of one
abstract, 0.024 um apart (record ``2026-12-22-drc-m4.rst``). Since commit aebd19f the merge
streams every master without a drawn view as a placeholder that holds its outline on the
boundary layer and nothing else, and it still fails on any other master without a drawn view.
Sign-off takes the placeholders as black boxes drawn from their LEF pins.

The check ran on copies of the routed layout of the third run's successor (``14_fill.def`` of
1e2bbfc merged again with the new script) in ``/var/cache/bunting_hce/snap2``:

::

   signoff run build/snap2.toml --only drc,lvs,routing -j 8 --out build/signoff_drc2

   PASS  lvs          7 of 7 items passed, 235 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64
   PASS  routing      6 of 6 items passed, 556 s
   PASS  drc          3 of 3 items passed, 942 s
           note: the deck ran on 84 of the die's 420 windows; --seed draws others

No marker lay in the block's own metal, so the pin access was left as it was. The row
``rule/M4.S.2`` left the pending list at commit ffd8f80.

Drop at the staging macro
-------------------------

The map of the third run shows the whole narrow arm at 15 to 18 mV on VSS, with the staging
macro only 0.8 mV above the cells around it. The currents of that run's analysis show why.
The VSS feed point at (237.98, 40.0) lies on an M7 strap between two M6 crossings of its rail,
at y = 34.48 and 42.58 um, and its 9.5 mA run along the strap to them:

::

   M7 237.98 39.791 -> 40.431  5.98 mA   (four segments of 0.64 um up to the crossing at 42.58)
   M7 237.98 39.151 -> 39.791  3.57 mA   (eight segments down to the crossing at 34.48)

At 0.74 ohm/um of 0.544 um M7 that costs 11 to 13 mV before the current reaches M6. The three
earlier attempts (grid rework, then the macro moved twice) acted on the spread of the grid and
the distance to the feed, and left this part of the stack alone.

Commit 4b3380a gives a feed point over a macro that lies between two M6 crossings of its rail
an M6 landing of its own rail through the point, across the macro and its halo (233.82 to
246.35 um), with the grid's cut arrays up to the M7 straps it spans and down to the macro's
own M5 straps. Only the staging macro's VSS point is such a point. It takes no track over
logic. Every other point lies within 0.32 um of an M6 strap of its rail already.

The landing was first laid on the third run's layout and analysed with an open-source drop
solver with that run's instance powers and layer resistances, which gave 18.6 mV on VSS
without it, as the sign-off did, and 11.7 mV with it. The flow was then run again with the
landing and judged by the sign-off command:

::

   signoff run signoff/bunting_hce.toml --only ir,grid,drc,lvs,routing,slack,electrical -j 8 --out build/signoff_close1

   PASS  grid         7 of 7 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  slack        36 of 36 items passed, 443 s
   PASS  routing      6 of 6 items passed, 948 s
   FAIL  ir           2 of 3 items passed, 1230 s
           fail pending/drop/VSS: nothing fails under the pending row bunting_hce:ir:drop/VSS: remove the row
   PASS  drc          3 of 3 items passed, 1273 s
   figures: wire_length_um=4.2391e+05 period_ns=1 setup_slack_ns=0.042304 hold_slack_ns=0.00473

=============================  ==================  ==================
figure                         third whole run     layout of 4b3380a
=============================  ==================  ==================
VSS drop                       18.6 mV (2.65%)     11.6 mV (1.66%)
VDD drop                       16.0 mV (2.29%)     16.0 mV (2.28%)
setup slack, SS                +34.3 ps            +42.3 ps
hold slack, FF                 +0.5 ps             +4.7 ps
M6 and M7 share over logic     19.8%, 17.7%        19.8%, 17.7%
DRC markers                    166 (M4.S.2)        0
=============================  ==================  ==================

The track shares are those of ``scripts/track_share`` on each final DEF. The only failure is the pending row, which was removed at commit cf48123. The feed-point model
(a 0.544 um square at each point of the 40 um arrays) was not changed. VDD is now the rail with
less margin: its worst point is the staging macro too, 20 um from the nearest VDD points, and
no VDD point lies over it.

Outline
-------

From commit 40950c0 the floorplan takes the die and core outlines of the freeze from the
settings, prints the utilization of the netlist it reads in them, and the floorplan check
fails when the placed die differs. A copy of the placed DEF one site wider fails it
(``tests/cases/outline_moved_def.py``, in ``make flow-selftest``):

::

   FAIL  outline        die (0.000 0.000) (0.000 140.400) (168.048 140.400) (168.048 71.280) (278.694 71.280) (278.694 0.000) (bounding box 39128.6 um2) differs from the frozen die ...

Not run here: the bench, mutants, coverage, gate-level simulation, equivalence, crossings and
power checks on these layouts. They are part of the whole run of the release commit.
