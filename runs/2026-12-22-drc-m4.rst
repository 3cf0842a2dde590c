M4 horizontal spacing at the memory pins
========================================

The first whole sign-off run, on the layout of commit 816a7a4, failed the DRC check on 96
markers of rule M4.S.2 (40 nm horizontal spacing on M4), all at the pin edges of the memories,
while the router's checker found none. The check alone was run again on copies of the final
layout of commit f7bbd6a (``final.def``, ``final.gds`` and the synthesized netlist, in
/var/cache/bunting_hce/drc), with a copy of the sign-off configuration that points at them:

::

   signoff run /var/cache/bunting_hce/drc/bunting_hce.toml --only drc --out build/signoff_drc -j 4

   FAIL  drc          3 of 4 items passed, 2207 s
           fail rule/M4.S.2: 114 of 'Min. horizontal spacing between M4 : 40nm' at (29.85, 79.55) in bunting_hce, (29.82, 79.55) in bunting_hce, (29.85, 83.00) in bunting_hce and 111 more; stock blocks have none
           note: the deck ran on 84 of the die's 420 windows; --seed draws others
           note: 35762 markers lie in 14 rules that stock blocks break too, and are not judged

Cause
-----

Every marker is one edge of a pair between two shapes of the same memory abstract: a signal
pin and one of the memory's own M4 supply stripes. The memories' LEF abstracts put each signal
pin at 0 to 0.024 um from the pin edge and start the VDD and VSS stripes (0.096 um tall) at
0.048 um, so a pin whose track crosses a stripe lies 0.024 um from it. The deck reads the pin
shapes as M4 metal, and M4.S.2 asks 0.040 um. These are the shapes at the first marker,
``rd_out[84]`` of ``u_dynamic.u_table_ram_1.u_macro`` (placed N at x = 29.800 um), as read with
KLayout from ``final.gds`` and from the deck's window:

==============================  ====================================  ==========================
shape                           box (um)                              source
==============================  ====================================  ==========================
router wire                     29.376, 79.536 to 29.824, 79.560      top cell, M4 (40/0)
signal pin ``rd_out[84]``       29.800, 79.536 to 29.824, 79.560      memory abstract (40/251)
VDD stripe                      29.848, 79.488 to 46.472, 79.584      memory abstract (40/251)
==============================  ====================================  ==========================

::

   M4.S.2 29.824 79.536 29.824 79.56
   M4.S.2 29.848 79.536 29.848 79.56

The pin and the stripe alone make the pair. The router's wire only covers the pin and ends on
its far edge, so neither its route nor its access to the pin changes the gap. The router's
checker does not compare two shapes of one instance, and it takes the end of a wire that lies
on a pin as part of that pin, so the routing check passes on the same layout. The technology
LEF's own M4 spacing to wide metal (0.072 um) would catch the same pairs, if the two shapes
were checked against each other.

The gap is the same in every memory and every orientation. Counted in the three abstracts,
the pins that face a stripe 0.024 um away are:

======================  ==========  =====================  =================
master                  instances   pins 0.024 um away     pins on the die
======================  ==========  =====================  =================
fakeram_256x128         4           67 of 267              268
fakeram_256x64          4           35 of 139              140
fakeregfile_128x64      1           52 of 210              52
======================  ==========  =====================  =================

The whole die thus holds 460 such pins, or 920 markers. The markers of the sampled windows
lie at x = 17.752, 29.824, 77.264, 112.632 and 124.704 um and at the stripe edges 0.024 um
beside them, every 1.152 um in y on the 256-word memories. The deck's own reports (``window*.lyrdb``) also hold such
pairs at the staging macro (x = 269.224 um), which the summary did not list.

Fix
---

No change was made to the layout scripts. A routing blockage or keep-out strip, the halo, the
pin access, the via layers and the macro placement all act outside the memory or on the
router's wire, and none moves a shape of the abstract. Drawing the memories without their
supply pins, or with shorter ones, would leave out of the GDS metal that the layout holds.

The markers clear only when the supply stripes start at least 0.064 um from the pin edge
(0.024 um of pin and 0.040 um of space). That needs memory abstracts of the project's own,
derived at build time from the kit's as the reduced technology LEF is, and read by the
layout, the GDS merge and sign-off alike. It touches the library loading of the layout, the
make include of the flow and the memory entries of the sign-off configuration, and sign-off
then judges the memories as the project's own macros. The alternative is an abstract of the
real memories whose pins meet the rule.

=============================  ====================  ====================  ===============
figure                         816a7a4, whole run    f7bbd6a, drc only     after a fix
=============================  ====================  ====================  ===============
M4.S.2 markers, sampled        96                    114                   not run
windows checked                84 of 420             84 of 420             not run
markers in stock rules         35,723                35,762                not run
router markers                 218                   0                     not run
=============================  ====================  ====================  ===============

Not checked
-----------

No layout was built with a derived abstract, so the clearing of the markers is shown by the
geometry alone and not by a run. The deck ran on 84 windows of 420, and the count for the whole
die is taken from the abstracts. Neither ``make final`` nor the routing check was run, as
nothing in the layout changed, and the new grid was not part of the layout checked here.
