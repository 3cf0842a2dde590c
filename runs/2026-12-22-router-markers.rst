Router markers at the notch and at the stacked memories
=======================================================

At commit 816a7a4 ``make final`` left 218 markers of the router's checker after detailed
routing and again after the ECO (``build/flow/reports/route_drc_check.rpt`` and
``eco_drc_check.rpt``), all on M4. Timing and global routing were clean. Of the 218 markers,
216 lay at the notch and 2 at the lowest pins of two memories. The sign-off routing check of
that layout failed on the 2 at the memories and did not report those at the notch.

Notch pins
----------

Each of the 108 AXI4-Lite, ``axil_clk_en`` and ``axil_rst_n`` pins on the notch's inner edge
ran 0.24 um into the die and ended on the notch edge at x = 168.048 um. The router counts the
area of the notch as an obstruction, so every pin left one short and one end-of-line marker
against it:

::

   violation type: Lef58SpacingEndOfLine
           srcs: net:axil_clk_en obstruction:
           bbox = (168.0480, 73.5440) - (168.0480, 73.6480) on Layer M4
   violation type: Short
           srcs: net:axil_clk_en obstruction:
           bbox = (168.0470, 73.5840) - (168.0490, 73.6080) on Layer M4
   [WARNING DRT-9950] 216 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: axil_clk_en). No wire mends them.

The obstruction is wide metal, so the M4 spacing table asks 0.072 um of any shape next to it.
On a copy of the routed database of 816a7a4, the checker alone was run with the notch pins moved
inwards. At 0.024 and 0.048 um, 17 markers between pins and the notch remained, and at 0.072 um
none did. The old wires, which still ran to the edge, kept markers of their own there until they
were routed again. The router's own setting for wires at the die's edge, turned off, left all
216 in place. Commit 08a5a4c places the notch pins 0.072 um short of the notch edge, and the
specification (Floorplan) states the inset. ``make check-floorplan``, which allows a notch pin
up to 0.5 um from that edge, passed on the new placement with 108 of 108 pins on the notch edge.

Stacked memories
----------------

The metadata memories stood flush on the bucket memories, so the lowest pin of each upper
memory (``rd_out[0]``, 0.048 um above its edge) lay 0.048 um from the M4 obstruction of the one
below, where 0.072 um is needed. The router warned of both pins before it started, and no wire
could mend them:

::

   [WARNING DRT-9934] 2 pins can be entered only through a routing blockage or too near one (first: u_dynamic.u_meta_ram_0.u_macro/rd_out[0]).
   violation type: Metal Spacing
           srcs: net:u_dynamic._02122_ inst:u_dynamic.u_name_bucket_ram.u_macro
           bbox = (65.2160, 97.2960) - (65.2400, 97.3440) on Layer M4

The sign-off run reported the same pair at (65.228, 97.320) and (77.252, 97.320) um. A gap of
one M4 track (0.048 um), tried on a copy of the globally routed database, cleared the pins but
left the two obstructions 0.048 um apart, a spacing marker of its own (the grid's vias, which
no longer met the moved memories, left further markers there). Commit 551ffac therefore
stacks the memories of a column two M4 tracks (0.096 um) apart, and the bucket memories now
stand at y = 55.200 um, 0.12 um under the row base. The check of the macro script allows a
column to reach lower by one gap for each macro stacked.

Result
------

The scripts of 08a5a4c ran first through every layout stage in a copy of the flow, from the
netlist of 816a7a4. ``make final`` then ran at commit f7bbd6a, which also has placement repair
buffer every port. Synthesis ran again there, since the settings file is one of its inputs, and
the netlist had 53,441 cells after the clock tree against 52,985 before. Slacks are those of
the ECO stage, in ps.

=============================  ===========  ================  ===========
figure                         816a7a4      08a5a4c, copy     f7bbd6a
=============================  ===========  ================  ===========
markers after detailed route   218          0                 0
markers after the ECO          218          0                 0
of them at the notch           216          0                 0
global-route overflow          0            0                 0
setup, slow                    +28.2        +24.9             +26.5
setup, fast                    +262.1       +260.6            +254.5
hold, slow                     +16.7        +17.5             +14.6
hold, fast                     +7.2         +7.6              +7.1
cells after the ECO            54,112       54,510            54,723
=============================  ===========  ================  ===========

The ECO found no marked net to route again (``eco: 0 nets at router markers routed again``),
and ``check_wiring`` on the filled database of the copy found no fault. The sign-off routing
check alone (``--only routing``) then passed on the final layout of f7bbd6a:

::

   PASS  routing      6 of 6 items passed, 307 s

Not checked
-----------

The top level must now reach 0.072 um into the block to meet each notch pin, and the SoC's
connection to them was not looked at, nor was a picture of the routed layout. No whole sign-off
run and no timing check of the sign-off command were made on the new layout. The ECO still
skips markers against an obstruction, a case that no longer arises.
