Bunting-HCE integration
=======================

Bunting-HCE is integrated as a hard block on the ASAP7 stack cut at M7. Its
die is an L of 278.640 x 140.400 um with the northeast corner of 110.592 x
69.120 um left to the SoC, so the notch's inner edges lie at x = 168.048 um
and y = 71.280 um. Every signal pin is on M4 or M5 at the die edge, the supply
pins VDD and VSS are the block's M7 straps, and nothing of the block lies
above M7. The views that are handed over and how they are made are described
in Bunting-HCE hand-off views. Ports and their protocols are listed in
Bunting-HCE interface.

Every figure below names the run and the commit of the layout that it was
read from. Unless stated otherwise this is the fifth whole sign-off run
(signoff-5), made by ``make signoff`` on a clean checkout of commit 03b7279,
and its pin, supply and scan figures come from that layout's DEF and chain
record.

Pins
----

Each pin is a rectangle of 0.24 um across the edge and 0.024 um along it.
Pins are spread evenly over the routing tracks of their span, in the order of
the table and by bus index within a group. The west pins lie in the band
under the macro row, which starts at y = 55.2 um and blocks M1 to M4 above
it.

=========================== ====== ===== ===== ======================= ============================
group                       edge   layer pins  span (um)               position across the edge
=========================== ====== ===== ===== ======================= ============================
``clk``                     west   M4    1     y = 2.124               x = 0 to 0.24
``rst_n``                   west   M4    1     y = 2.412               x = 0 to 0.24
``scan_en``                 west   M4    1     y = 2.700               x = 0 to 0.24
``scan_in[15:0]``           west   M4    16    y = 2.988 to 7.164      x = 0 to 0.24
``scan_out[15:0]``          west   M4    16    y = 7.452 to 11.628     x = 0 to 0.24
``s_field_*``               west   M4    141   y = 11.916 to 51.084    x = 0 to 0.24
``m_sec_*``                 south  M5    94    x = 98.460 to 212.748   y = 0 to 0.24
``m_enc_*``                 south  M5    41    x = 213.996 to 263.148  y = 0 to 0.24
``axil_clk_en``             notch  M4    1     y = 73.596              x = 167.736 to 167.976
``axil_rst_n``              notch  M4    1     y = 74.172              x = 167.736 to 167.976
``s_axil_*``                notch  M4    106   y = 74.796 to 138.108   x = 167.736 to 167.976
=========================== ====== ===== ===== ======================= ============================

The notch pins face east into the notch and stand 0.072 um inside the notch
edge, which is the M4 spacing to wide metal. The router takes the notch as a
wide obstruction, and a pin that reached the edge left a short and an
end-of-line marker there. The SoC's wire must therefore reach 0.072 um into
the block's outline to land on these pins, inside the abstract's M4
obstruction, which covers the whole L. The west and south pins start on the
die edge.

Supply
------

VDD and VSS are fed from above on M7 only. The block's M7 straps are 0.544 um
wide and come in VDD and VSS pairs at a pitch of 8.1 um. The SoC must connect
its supply to the block at every point of two square arrays of 40 um pitch,
one for each rail. The VDD array starts at 20 um in x and y, and the VSS array
is shifted by 20 um from it in both directions, so it has a column on the
die's west edge (x = 0) and rows at y = 40, 80 and 120 um. Each point is taken
onto the nearest strap of its rail, and points with no strap of their rail
within half a pitch (in the notch, for instance) are left out.

========== ======= ============================ ============================
rail       points  columns (x of the strap, um) rows (um)
========== ======= ============================ ============================
VDD        19      20.144 to 263.144            20, 60, 100
VSS        17      3.080 to 237.980             40, 80, 120
========== ======= ============================ ============================

The drop analysis models each connection as an ideal source in a 0.544 um
square on M7 at the point. The phase of the SoC's arrays against the block is
an assumption. If the SoC's arrays fall elsewhere over the block, the points
move and the drop has to be analysed again.

================================= ====================================== ========= =======
figure                            value                                  run       commit
================================= ====================================== ========= =======
power of the workload (TT)        62.2 mW, 49.7 mW of it in the memories signoff-5 03b7279
supply current at 0.7 V           88.9 mA, from the power above          signoff-5 03b7279
worst static drop on VDD          15.9 mV (2.27%) at the staging memory  signoff-5 03b7279
                                  (240.0, 40.1)
worst static drop on VSS          11.9 mV (1.69%) at a clock buffer of   signoff-5 03b7279
                                  the macro row (67.9, 96.7)
feed points                       19 VDD, 17 VSS, as in the table above  signoff-5 03b7279
================================= ====================================== ========= =======

The limit is 2.5% (17.5 mV) on each rail, and both rails meet it. The staging
memory's VSS feed point stands on an M6 landing of the block's own, which takes
its current straight down to the memory's straps. VDD has the least margin
(1.6 mV) at the staging memory, where no VDD point lies over it, so an SoC
array that puts fewer VDD points near the narrow arm needs the analysis again.

Layers above M7
---------------

The product's stack ends at M7. The block holds no shape on V7, M8, V8 or M9,
and the SoC must place none over the block either. The abstract obstructs every
layer up to M7 over the whole L, and the GDS layer check fails on any shape
on V7, M8, V8 or M9.

Clocking
--------

``clk`` is the block's only clock input. It feeds one tree, which also carries
the register clock ``axil_clk`` behind the register unit's clock gate, every
other clock gate and the clock pins of the nine memories. The memories' clock
pins are sinks of that tree like the flops, so the SoC has nothing to balance
inside the block.

The insertion delay is the mean arrival of the rising edge at the block's
registers after the edge at the ``clk`` pin.

============ ========= ========= ========= ==========================================
clock        SS (ps)   TT (ps)   FF (ps)   source
============ ========= ========= ========= ==========================================
``clk``      312.6     226.0     176.4     sign-off run signoff-5, commit 03b7279
``axil_clk`` 316.9     232.2     183.5     sign-off run signoff-5, commit 03b7279
============ ========= ========= ========= ==========================================

The same run gave 31.2 ps of skew and 33.0 ps of clock slew at TT. The
flow's clock report on the same routed database, with wires estimated from
placement, gives 339.3 ps at the slow corner (326.9 to 354.7 ps) and 191.8 ps
at the fast one (180.7 to 202.3 ps) for the registers of ``clk``, and 337.0
to 354.7 ps and 193.1 to 199.0 ps for the memories' clock pins.

The timing models (Bunting-HCE hand-off views, Timing models) carry this
latency as the clock tree path arcs of their
``clk`` pin, and their setup, hold and clock to output arcs already count
from the edge at the pin. The SoC's tree therefore takes the block's ``clk``
pin as one sink with that latency, and no clock latency is set on it. The
models of the views made by ``make views`` on a clean checkout of commit 03b7279
give, at zero input transition:

========= =============== =============== ===============
corner    model           earliest (ps)   latest (ps)
========= =============== =============== ===============
slow      bunting_hce_ss  265.8           314.9
fast      bunting_hce_ff  151.5           181.5
========= =============== =============== ===============

The register clock is made inside the block and has no pin. The register
unit's clock gate passes every second pulse of ``clk``, and ``axil_clk`` rises
on those edges of ``clk`` and falls on the next falling edge, at 500 MHz.
``axil_clk_en`` must be high in exactly every second ``clk`` cycle, namely in
the cycle that ends on the rising edge that ``axil_clk`` is to take. The SoC's
AXI4-Lite side must launch and capture on those same edges, because the
register ports are timed against ``axil_clk`` (2.0 ns) with a budget of 1.0 ns
each way. Paths
between the two clocks are timed as synchronous paths of one ``clk`` period,
with no exception.

Release 1.3
-----------

Release 1.3 is the metal-only change of release 1.2 that adds the field
input's framing check. Its pins, outline, cells and the masks of M7 and V6 are
those of release 1.2, so the same floorplan, supply feeds and placeholders
serve both. Software sees two changes in the registers.

============ ======== ===================================================================
register     bits     change
============ ======== ===================================================================
ID           7:0      version 0x02 (0x01 in release 1.2), so ID reads 0x48434502
STATUS       15:12    framing fault of contexts 3 to 0, set by a misframed beat of the
                      context and cleared by writing 1 with ``wstrb[1]`` set; 0 after
                      either reset
============ ======== ===================================================================

Software that finds a framing fault restarts the context (CONTROL bit 1)
once its producer frames correctly again, and then clears the bit. The
encoding of well-framed input is the same as in release 1.2, cycle for
cycle. ``s_field_tkeep`` and ``s_field_tlast`` are now read, and their budget is
that of the other ``s_field_*`` inputs.

Resets
------

Both resets are synchronous to their clock and active low. They are
independent, and either may be asserted while the other runs. The rules for
accesses that meet a reset are listed in Bunting-HCE interface (Requests that
meet).

=============== ============ ======================================================================
reset           clock        effect
=============== ============ ======================================================================
``rst_n``       ``clk``      Empties every context's table, sets every context to HPACK with a
                             capacity of 4,096, drops the fields in flight and cuts both output
                             streams without ``tlast``. The registers keep their values. After
                             the reset a sweep clears both bucket memories in 256 cycles, during
                             which ``s_field_tready`` is low, and ingest then drops each
                             context's beats up to its next first beat with ``section_start``.
``axil_rst_n``  ``axil_clk`` Returns the registers to their reset values. It makes no write to
                             the core, which goes on with the modes and capacities that it holds.
=============== ============ ======================================================================

Every ready and valid output comes straight from a register, so in the first
cycle of a reset these outputs still show their values from before it. A
field beat or an AXI4-Lite address or data transfer taken in that cycle is
dropped, and an AXI4-Lite response taken in that cycle completes its access.
From the second cycle of a reset the readies and valids are low. A transfer
offered in the first cycle after a reset is served normally, but the AXI4-Lite
readies rise only one cycle after a register reset ends.

Scan
----

The block has full scan on 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` as the only test control. The chains are
stitched by location after placement and hold 8,547 flops.

============== ====== ============ ======================================================
chains         flops  scan_out     note
============== ====== ============ ======================================================
0 to 6         534    scan_in      core flops, a band each, east in its south half and
                                   back west in its north half
7              535    inverted     as above
8 to 13        534    scan_in      as above
14             535    inverted     as above
15             535    inverted     the ``axil_clk`` flops and the core flops nearest to
                                   them, crossing between the clocks once
============== ====== ============ ======================================================

Each flop takes its scan input from the inverted output of the flop before
it, so a chain of odd length gives ``scan_out`` inverted. The chain record
(``scan_chains.txt`` of the layout) lists every chain's flops in shift order.
A shift of every chain through the routed netlist of commit 03b7279 passed in
simulation, with 663 shift cycles of 10 ns (``make signoff``).

================= ===================================================================
shift mode        value
================= ===================================================================
``clk``           10 ns (100 MHz), 30 ps setup and 8 ps hold uncertainty
``scan_en``       1 for the whole shift, which also opens every clock gate, so
                  ``axil_clk`` is not defined and the register flops shift on ``clk``
``rst_n``         held at 1
``axil_rst_n``    held at 1
port budgets      2 ns (a fifth of the period) on every input and output, both ways
================= ===================================================================

Only the shift is constrained. No capture mode is constrained and no test
patterns were made for the block.

Memories
--------

The nine memories are the kit's placeholder memories. Their LEF views are the
kit's own, and they have no drawn layout. The merged GDS therefore streams
each of them as a placeholder cell of the memory's name that holds its
outline on the boundary layer (100/0) and no metal. Integration must replace
these cells with the memories' own GDS.

=============================== ===================== ============= ==================
instance                        cell                  size (um)     origin (um)
=============================== ===================== ============= ==================
``u_dynamic.u_table_ram_0``     fakeram_256x128       16.72 x 84    1.080, 55.296
``u_dynamic.u_table_ram_1``     fakeram_256x128       16.72 x 84    29.800, 55.296
``u_dynamic.u_name_bucket_ram`` fakeram_256x64        16.72 x 42    48.520, 55.200
``u_dynamic.u_meta_ram_0``      fakeram_256x64        16.72 x 42    48.520, 97.296
``u_dynamic.u_pair_bucket_ram`` fakeram_256x64        16.72 x 42    77.240, 55.200
``u_dynamic.u_meta_ram_1``      fakeram_256x64        16.72 x 42    77.240, 97.296
``u_dynamic.u_table_ram_2``     fakeram_256x128       16.72 x 84    95.960, 55.296
``u_dynamic.u_table_ram_3``     fakeram_256x128       16.72 x 84    124.680, 55.296
``u_huffman.u_literal_ram``     fakeregfile_128x64    8.36 x 33.6   235.820, 23.184
=============================== ===================== ============= ==================

Each instance is named ``u_macro`` below the path in the table. Because the
placeholders hold no metal, the block's design rule check sees nothing inside
the memories' outlines. The block's wiring next to and over the memories was
routed and checked against the kit's LEF views alone.

Port budgets
------------

The block was closed to the budgets below. Each counts from the mean clock
arrival at the block's registers, every input is driven by
``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF. The minimum
delay is 0 on every port. Input hold was closed with the inputs switching at
zero transition as well, so it holds for any SoC driver. The worst input hold
at the fast corner is then +6.28 ps, at ``s_axil_wdata[4]`` (Bunting-HCE
hand-off views, Mode constraints). In the shift mode the same input meets hold
by 3.6 ps with the BUFx2 driver (signoff-5) and by 1.65 ps at zero transition
(the flow's timing on the ECO stage's parasitics). The shift mode was not
repaired at zero transition on its own, so that margin is what a faster
driver leaves.

================================= ============== ========================== ==================
ports                             clock          external delay, max (ps)   note
================================= ============== ========================== ==================
``s_field_*`` inputs              ``clk``        450
``s_field_tready``                ``clk``        450                        output
``m_sec_*`` outputs               ``clk``        400
``m_sec_tready``                  ``clk``        400                        input
``m_enc_*`` outputs               ``clk``        550                        consumer across
                                                                            the die
``m_enc_tready``                  ``clk``        550                        input
``rst_n``, ``axil_clk_en``        ``clk``        450
``scan_*``                        ``clk``        450                        functional mode
``s_axil_*``                      ``axil_clk``   1,000                      both directions
``axil_rst_n``                    ``axil_clk``   900
all ports, shift mode             ``clk``        2,000
================================= ============== ========================== ==================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. Cells and
nets are derated by 5% early and late.

Estimates
---------

The memories' Liberty views have one corner, typical, and the flow reads that
view at both the slow and the fast corner. Their cells are derated by 10%
early and late where other cells take 5%. The following figures rest on these
views and are therefore estimates:

- the slack of every path that starts or ends at a memory, and the minimum
  period at the memories' clock pins,
- the insertion delay at the memories' clock pins,
- the memories' 49.7 mW of the power, and with it the supply current and both
  drop figures,
- every arc of the timing models that passes through a memory.

The standard cells have the kit's slow, typical and fast views, and the
other timing figures rest on those. The power and drop are taken at TT from a
workload run without cell delays, so they leave out glitch power.

Release 2.0 and the 1.1 GHz grade
---------------------------------

Release 2.0 is a new base layout with the function of release 1.3 (the framing
check is in its RTL and its registers are scan flops), built for a faster
grade and signed off at both grades from one layout. Its outline, pins, pin
layers, metal stack, supply pins and feed arrays are those of release 1.2, so
the tables above for pins, supply feeds and memories hold, with the figures
below in place of the older runs'. A part that meets the 1.1 GHz grade meets
the 1.0 GHz grade too.

================= =============================== ===============================
clock             1.0 GHz grade (``bunting_hce``) 1.1 GHz grade (``bunting_hce_1100``)
================= =============================== ===============================
``clk``           1,000 ps                        909 ps
``axil_clk``      2,000 ps (500 MHz)              1,818 ps (550 MHz)
``axil_clk_en``   high in every second ``clk``    the same
                  cycle
shift mode        10 ns                           10 ns
================= =============================== ===============================

The port budgets are the same picoseconds at both grades, the table under
Port budgets: 450 ps on ``s_field_*``, 400 ps on ``m_sec_*``, 550 ps on
``m_enc_*``, 1,000 ps on ``s_axil_*`` (900 ps on ``axil_rst_n``) and 450 ps on
``rst_n``, ``axil_clk_en`` and the scan ports in the functional mode. The SoC
keeps its side of each path as at 1.0 GHz; the block takes the whole shortening
of the period on its side. The uncertainties (30 ps setup, 8 ps hold) and the
derates are unchanged.

The supply arrays are unchanged: VDD and VSS at every point of their 40 um
arrays on the block's M7 straps (Supply). The drop was analysed with the
grade's macro power (3.3, 2.2 and 1.65 mW), which scales with the clock.
Figures of the eighth whole run (signoff-8, commit 9ea1631) and of the release
run of 2b5b4b6, whose layout is the same:

================================= ============================== ==============================
figure                            1.1 GHz grade                  1.0 GHz grade
================================= ============================== ==============================
power of the workload (TT)        69.0 mW, 54.6 mW of it in the  62.9 mW, 49.8 mW of it in the
                                  memories                       memories
worst static drop on VDD          16.4 mV (2.35%) at the staging 15.0 mV (2.14%)
                                  memory (240.0, 40.1)
worst static drop on VSS          13.4 mV (1.91%)                12.2 mV (1.74%)
clock insertion, ``clk``          303.4 / 217.7 / 168.6 ps at    the same tree
                                  SS / TT / FF
clock skew, registers             33.4 ps                        the same tree
================================= ============================== ==============================

The staging memory's VDD drop has 1.1 mV of margin at 1.1 GHz, so an SoC array
that puts fewer VDD points near the narrow arm needs the analysis again. The
block's scan is 16 chains of 535 and 536 flops, 8,564 in all, with the shift
mode as under Scan. ID reads 0x48434502 and STATUS[15:12] holds the framing
faults, as in release 1.3. ``make views`` writes the hand-off views of this
layout with the 909 ps constraints, and their 18 port arcs agreed with flat
timing within 2 ps at both corners (commit d4ed1b8); the figures given in
Bunting-HCE hand-off views are still those of the layout of commit 03b7279.

Release 2.1: the power recovery
-------------------------------

Release 2.1 has release 2.0's function, pins, pin layers, outline, stack, supply pins, feed
arrays, port budgets and clocking, so every table above for release 2.0 holds, with the figures
below in place of its own. Each memory clock pin is behind a clock gate of the block's own, so the
memories are clocked only in the cycles in which they may be enabled; the SoC sees no change at
the ports. In the shift mode ``scan_en`` opens every gate, as before. Figures of the ninth whole
run (signoff-9, commit 1ca05ad) and of the power measurement of its layout, at TT:

==================================== ================================ ================================
figure                               1.1 GHz grade                    1.0 GHz grade
==================================== ================================ ================================
power, workload                      50.9 mW, 72.7 mA at 0.7 V        46.4 mW, 66.3 mA
power, throttled mixed run           47.7 mW, 68.1 mA                 43.5 mW, 62.1 mA
of which the specification's memory  23.65 mW                         21.5 mW
power
energy a field, workload / mixed     194.1 / 235.8 pJ                 194.5 / 236.4 pJ
worst static drop on VDD             12.7 mV (1.82%) at the staging   11.6 mV (1.66%)
                                     memory (240.0, 40.1)
worst static drop on VSS             11.3 mV (1.61%) at a clock       10.3 mV (1.47%)
                                     buffer (164.4, 2.7)
clock insertion, ``clk``             325.5 / 236.1 / 184.9 ps at      the same tree
                                     SS / TT / FF
clock skew, registers; port skew     21.3 ps; 8.7 ps                  the same tree
==================================== ================================ ================================

The workload is the bench's ``test=workload``: 2,000 fields on context 0 alone, back to back.
The throttled mixed run is its ``test=random_mixed`` with seed 3: 1,208 fields on all four
contexts in both modes, with 20% input gaps and the section and encoder streams ready in 70% and
40% of cycles. Release 2.0 drew 69.0 and 68.0 mW at 1.1 GHz and 62.9 and 62.0 mW at 1.0 GHz on the
same two runs (98.5, 97.2, 89.8 and 88.6 mA). A part with all four contexts busy without pauses
draws more than either run, up to release 2.0's figures if every memory were enabled in every
cycle; the drop was analysed on the workload alone, and the grid and straps were not thinned on
the margin that the gates give. The hand-off views of this layout, both grades, are described in
Bunting-HCE hand-off views with the figures of ``make views`` at commit 1ca05ad.
