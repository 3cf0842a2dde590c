Layout pictures
===============

The pictures of the layout are drawn by OpenROAD's viewer without a screen, from the flow's DEF
files, and are reduced to a small palette when they are copied here. ``make doc-pictures`` redraws
a picture only when its script, the settings or its DEF has changed, and then copies all four.

=================== ============================== ======================= ============================================
Picture             Make target                    DEF                     Shows
=================== ============================== ======================= ============================================
``route.png``       ``build/flow/route.png``       ``final.def``           Signal wiring on M2 to M7 in the layer
                                                                           colours, the supply straps on M5 to M7 laid
                                                                           over it in light grey, and the macros with
                                                                           their names, 1706 x 860 pixels.
``place_units.png`` ``build/flow/place_units.png`` ``9_detail_place.def``  Placed cells coloured by top-level unit, the
                                                                           macros outlined and named, and the register
                                                                           region in grey, 1599 x 806 pixels.
``spares.png``      ``build/flow/spares.png``      ``final.def``           Spare cells and their tie cells over the
                                                                           dimmed cells, the core outline and the
                                                                           macros, 1599 x 806 pixels.
``congestion.png``  ``build/flow/congestion.png``  ``11_global_route.def`` The viewer's global route congestion map
                                                                           over the layout, reduced to 512 x 258
                                                                           pixels.
=================== ============================== ======================= ============================================

The DEF files are those of ``build/flow``. The routed picture is drawn at 0.15 um a pixel and the
other two at 0.16 um a pixel.

Units picture
-------------

Each cell whose instance name begins with a unit's name is filled in that unit's colour, at the
viewer's highlight opacity, so the fill looks darker than the legend in the notch. The macros
belong to ``u_dynamic`` and ``u_huffman`` but are left unfilled, so that they stay visible.

============= ======================
Unit          Colour
============= ======================
``u_dynamic`` green
``u_huffman`` yellow
``u_ingest``  cyan
``u_regs``    magenta
``u_repr``    red
``u_static``  dark magenta
top level     grey outline, unfilled
============= ======================

Spare cells picture
-------------------

Spare cells are the instances that match ``SPARE_PATTERN`` (``spare_*`` unless given on the make
command line) and are drawn in yellow. Their tie cells match the pattern followed by ``_tie*``
and are drawn in cyan. Every cell is grown by one pixel, because a single spare cell is only two
or three pixels wide. An island is labelled with the number that follows ``spare_i`` in its cells'
names. The target prints the counts, which are also written in the picture's legend.

The pictures in this folder are of release 3.0's layout, made by ``make final doc-pictures``
at commit 20b9f2c, whose layout is that of commit d1d9563. ``spares.png`` shows its 26 islands.
