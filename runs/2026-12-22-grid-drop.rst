Static drop of the supply grid
==============================

The whole sign-off run at commit 816a7a4 failed the drop check on both rails, at the literal
staging macro in the northeast corner of the narrow arm:

::

   fail drop/VDD: 6.5524 % (at most 2.5), 45.9 mV at u_huffman.u_literal_ram.u_macro (273.38, 53.52)
   fail drop/VSS: 6.7396 % (at most 2.5), 47.2 mV at u_huffman.u_literal_ram.u_macro (273.38, 53.136)
   note: static, with ideal supplies: VDD at the 19 points of power.sources; VSS at the 19 points of power.sources

The limit is 17.5 mV. The run took 62.4 mW, of which the nine macros draw 49.8 mW (the row
42.7 mW, the staging macro 7.0 mW). The drop map showed 10 to 15 mV over the logic in the south,
25 to 42 mV over and between the macros of the row and 46 mV at the staging macro.

Model
-----

The analysis of the sign-off run reads each instance's power from the workload and takes the
kit's sheet and cut resistances, with an ideal source in a 0.544 um square at each feed point.
The same script, run by hand on the sign-off run's own DEF, gave 45.9 mV on VDD, as the
sign-off did. The drop analysis of the router's tool gave 63.0 mV on VDD and 62.5 mV on VSS for
that layout, so the options were first ranked with it and then run again in the solver that
the sign-off uses. The figures below come from that solver, with the sign-off run's instance
powers, where no other tool is named.

With the M5, M6 or M7 resistance set near zero, the worst VDD drop of the old grid fell from
45.9 to 28.4, 20.7 and 26.6 mV. With M4, or with the V4 to V6 cuts, near zero it fell only to
43.3 and 41.1 mV. The drop is spent in the M5 to M7 mesh, which has too little metal to spread
about 9 mA from each feed point over the macro row, and in the M5 straps that reach the macros'
M4 pins at a pitch of 5.4 um.

Fix
---

Commit 9b8ccc9 shifts the VSS feed array by 20 um in x and y, as the specification (Metal stack
and power) gives it. On the old grid this raised the VSS drop to 85.0 mV, because no VSS point
lies within 30 um of the staging macro and the west end of the row.

Commits 2cf483a and 7b62126 change the grid:

* M6 and M7 straps of 0.544 um in pairs at a pitch of 8.1 um, where M6 had 0.288 um at 10.8 um
  and M7 0.544 um at 10.8 um.
* Seven more M6 pairs over the macro row, between those of the core grid, from y = 79 to 129 um.
* M5 straps of each macro's own grid, 0.504 um at a pitch of 2.16 um, over its M4 supply pins.
* Core M5 straps at a pitch of 2.7 um instead of 5.4 um, which took the cells in the 12 um
  channels from 19.1 to 13.8 mV on VDD (on the later routed database).

M6 straps in the macros' own grid were tried and dropped. They replace the core grid's M6 over
each macro, and the analysis then fed the macro from the edge of its grid alone, with over
150 mV at the worst macro. ``signoff/power_sources.toml`` was generated again by
``scripts/feed_points`` from a ``5_grid.def`` of the new grid, made with ``flow/grid.tcl`` from
a copy of ``4_taps.odb``.

Result
------

The new grid was laid again on the sign-off run's layout, with the signal wiring taken out,
and analysed with the new feed points at the run's 62.4 mW:

::

   VDD  Worstcase IR drop: 2.17e-02 V  Percentage drop: 3.09 %
   VSS  Worstcase IR drop: 5.19e-02 V  Percentage drop: 7.41 %

=====================================  ============  ============  ==================
figure                                 old grid      old grid      new grid
=====================================  ============  ============  ==================
VSS feed array                         on VDD        shifted       shifted
worst drop VDD (mV)                    45.9          n/a           21.7
worst drop VSS (mV)                    47.2          85.0          51.9
worst row macro VDD / VSS (mV)         41.2 / 41.0   n/a / 47.0    13.3 / 19.4
staging macro VDD / VSS (mV)           45.9 / 47.2   n/a / 85.0    21.7 / 51.9
M6 share over logic, macro row (%)     8.1, 8.1                    19.8, 29.0
M7 share over logic, macro row (%)     13.6, 13.1                  17.7, 18.0
=====================================  ============  ============  ==================

The old grid with the shifted array was analysed on the later routed database, with 61.0 mW
of the run's instance powers that kept their names there. ``scripts/track_share`` on the new
``5_grid.def`` passed, and the share items of ``scripts/check_floorplan`` gave 16.9% of the M6
and 16.1% of the M7 tracks on their sample lines (7.2% and 12.2% before).

What stays open
---------------

The drop still fails at the staging macro on both rails, and on VSS over the cells around it
and at the west end of the row. The staging macro draws about 10 mA at the die's east edge.
The nearest VDD point lies 10 um from it, but the nearest VSS point lies 30 um away over logic,
where M6 alone carries current in x. With M6 and M7 at a third of their resistance, about
three times the metal that the track limit allows, the ranking tool still gave 22 mV on VSS
there for a variant of the new grid. The grid alone cannot meet the limit on VSS with this floorplan and feed array, so the
staging macro has to move closer to a VSS feed point, or the feed arrangement has to change.

Nothing was routed with the new grid. Routability with the M6 share over logic at 19.8%, M5
straps at twice the density, timing, the router's checker on the new V5 and V6 arrays, and a
whole sign-off run are unchecked. The grid step warns of four M2 rails in the halo beside the
macros that have no via up over two strap pitches.
