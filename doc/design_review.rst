Bunting-HCE design review
=========================

The design review of the plan found the thirteen failing cases of the first table, and a second
reading of the plan and the requirements found the six of the second. Each row gives the case,
the fix that the specification now states, and the test or run that covers it, with its result.
Bench runs are named by their plusargs. Results are those of the sign-off bench run at commit
9addb95, where all twelve runs passed, unless the row says otherwise.

First review
------------

=== ==================================================== ======== ==================================================== ==================================
#   failing case                                         severity fix                                                  covered by
=== ==================================================== ======== ==================================================== ==================================
1   QPACK Base taken as the Required Insert Count, which high     Base is the section's Known Received Count, and the  bench test=review, two refer-
    is known only at the section's end: entries 3 and 8           trailing prefix carries Delta Base = Known Received  ences in one section: passes
    of one section both left as relative index 0                  Count - RIC
2   an insert evicts an entry that the open section      high     the block keeps its own floor over the open section  Murphi message model: passes;
    references (full table of entries 20 to 59, field 1           and the uncounted prefixes, evictions stop at the    bench test=random_qpack: passes
    indexes entry 20, field 2 inserts and evicts it)              lower floor, and the prefix beat reports the
                                                                  section's lowest reference
3   two inserts in a row into one bucket: the second     medium   the previous insert's bucket row is forwarded into   Murphi slot model: passes;
    writes its stale copy of the row and erases the               the next field's copy when both fall on one row      bench test=review: passes
    first's slot
4   one eviction read a slot: 32-byte fields into a      high     a second eviction read in metadata cycle 3           bench test=workload: 4.00
    table of 33-byte entries take 8 cycles a field
5   fields over 64 bytes verified from a 64-byte buffer: high     only fields of at most 64 bytes are matched in full  bench test=latency: 15 cycles
    a repeated 100-byte field needs 7 verify rows and 22          or inserted, longer ones by name alone, with three
    cycles                                                        field buffers
6   a 13 + 1,020-byte field overruns the staging macro   high     fields over 512 bytes are decided at their first     bench test=oversized: passes
    before its representation is chosen, or deadlocks             beat and stream through staging as literals without
    ingest                                                        Huffman coding
7   a capacity change applied but never signalled, and a high     HPACK size updates at the next block, and a QPACK    bench test=capacity: passes
    QPACK reduction that needs evictions above the floor          reduction stays pending behind the floors before Set
                                                                  Dynamic Table Capacity
8   a register reset alone returns mode and capacity to  high     the core takes mode and capacity only from register  bench test=register_reset:
    reset values, which the core applies to live                  writes, and a mode change empties the table and      passes
    contexts                                                      zeroes the insert count
9   a core reset in mid-field: the next continuation     high     a first-beat flag in s_field_tuser, ingest discards  bench test=core_reset: passes
    beat is taken as a first beat with garbage lengths            after a core reset, receivers drop a packet without
                                                                  tlast
10  9,600 scan flops leave 0.057 um2 for each other cell medium   cells re-estimated with the scan flops (H = 136 um), floorplan check, utilization:
    at 52%                                                        the outline computed again from the netlist at RTL   51.84% at run place-3
                                                                  freeze
11  the 84 um macro row drawn in the 66 um north half    medium   the row placed from y = H - 84 um, every west pin    floorplan check, pin sides:
                                                                  below it
12  a 32-byte field that does not compress gives 35      medium   the rate holds for representations of at most 32     bench test=workload: 4.00
    bytes, 4.4 beats of the output                                bytes, and the output bound of other fields is
                                                                  stated
13  the reduced technology LEF carries no resistances    medium   sign-off takes the kit's layer and via figures       drop run of the first whole sign-off
                                                                                                                       run: the analysis ran on the reduced stack
                                                                                                                       and reported a drop (a run on the grid alone
                                                                                                                       stops without routed nets)
=== ==================================================== ======== ==================================================== ==================================

Second review
-------------

=== ==================================================== ======== ==================================================== ==================================
#   failing case                                         severity fix                                                  covered by
=== ==================================================== ======== ==================================================== ==================================
14  the Required Insert Count is encoded modulo twice    high     a PEER_MAXIMUM register for each context, MaxEntries bench test=review (peer 16,384,
    the programmed capacity's entries, not the peer's:            taken at restart, the insert count kept modulo 2     capacity 4,096, 300 inserts): passes
    with a peer maximum of 16,384, RIC 300 is sent as 45          MaxEntries
    and decoded as 44
15  a context reused for a new connection in the same    high     a restart bit in CONTROL, applied at the next        bench test=review, test=capacity:
    mode keeps its entries and insert count, so its               section start, which restores the protocol's initial
    first insert is an error at the new peer                      capacity                                             passes
16  a section's prefix leaves while the next section's   high     floor_sequence in the first beat counts the prefixes Murphi message model: passes;
    first beat waits with a floor that does not count             in the eviction floor, and the block's own floor     bench test=review: passes
    it, and an insert evicts an entry that the first              covers every later prefix
    section references
17  a never-indexed field that matches in full is sent   medium   never-indexed fields skip full matches and always    bench test=review, which checks
    indexed, which loses the marking for later hops               leave as the never-indexed literal                   the marking: passes
18  after a core reset the rest of a cut section leaves  high     ingest discards each context's beats until a first   bench test=core_reset, test=review:
    as a complete section with its first fields missing           beat with section_start on that context               passes
19  a failed pair candidate followed by a name lookup    medium   a failed pair candidate's name is used when it       bench test=review (colliding 40
    takes a field of 40 + 24 bytes to 22 cycles                   matches, and no field gets a second lookup           + 24-byte field): 19 cycles
=== ==================================================== ======== ==================================================== ==================================

The design review also found these parts of the plan sound: ring sizing with 16-byte rows, 128 entries a context,
wrap of entry numbers and of the Known Received Count, zero-length fields,
back-pressure on either output, unknown memory contents at power-up, scan
shift with every clock gate forced on, the generated register clock and its
1.0 ns paths, pin counts on every edge, port budgets, hold room in the macro
channels, and the 320-bit packer window. The plan's latency of 10 cycles for
fields of up to 32 bytes was also found sound. The stage-by-stage trace of the
RTL gives 10 cycles for an indexed field and 15 for a literal, and found two
slower cases: a closing QPACK field that waited for its section prefix (22
cycles, brought to 19 at commit 456ecbf) and a colliding 39 + 25-byte field
whose value starts at a staging row's last byte (20 cycles, open). Both are in
the bench's latency run (Bunting-HCE specification, Latency and throughput).

Review of the latency changes
-----------------------------

Each RTL change made for the latency goal after release 1.0 was worked through from the
specification and the change alone, cycle by cycle, for the traced fields and for the stalls (the
staging ring full, back-to-back fields of one context, a reset in mid-field, a QPACK section that
closes). The first change hands the first string command from ``u_front`` to the reader in the
cycle that it takes the decision (commit fab2401), and the second reads a field's value row ahead
and takes strings across row boundaries in aligned items (commit d93456f). No functional fault was
found in either. The findings below are those that led to a change or a measurement. Bench
results are those of ``make bench-runs`` at commit 4637b62, where all twelve runs passed.

=== ==================================================== ======== ==================================================== ==================================
#   failing case                                         severity fix                                                  covered by
=== ==================================================== ======== ==================================================== ==================================
20  the decision register now drives the staging macro's medium   none needed: timed at the ECO stage of the layout    the flow's ECO-stage timing:
    read address through ``u_front`` and the reader in            of commit 4637b62                                    +109.6 ps on that path (slow)
    one cycle
21  a field decided right behind a field whose value     medium   a row read ahead stays on the macro's output until   bench test=latency, colliding
    row was read ahead is hinted next, so a read ahead            the reader serves its next command                   39 + 25-byte field followed at
    of its row replaces the first one and the first                                                                    once by a 7 + 3-byte field: 18
    field loses its aligned items                                                                                      cycles
22  the read address depends on the issue decision and   medium   the address is chosen by the head alone, the next    bench, all runs: pass; layout's
    an incrementer, and the next row's check aliases at           row's check is exact at every distance, and the hint ECO-stage timing: +109.6 ps to
    a distance of 127 rows; the hint crosses the die              is registered at the reader                          the macro, +53.6 ps from it
    without a flop
23  the hint also names values that fit their first row, low      the hint names only values that leave their first    bench test=latency: 18 cycles for
    which costs reads and no cycles                               row                                                  the traced fields, as before
=== ==================================================== ======== ==================================================== ==================================

The second review also found the specification's latency text stale, which the rewritten
Latency and throughput section answers with traced figures, and noted that the aligned items and
the read ahead are built for eight lanes only. The bench runs at eight lanes, so lane counts of
four to seven were not simulated after these changes. Its first finding, that the colliding
40 + 24-byte field stays at 19 cycles, was made without the first change, with which that field
takes 18 (latency trace bench).

Framing check review
--------------------

The framing check of release 1.3 was reviewed from the interface document, the specification and
the RTL change alone, case by case. No fault was found in the RTL. The findings changed the
interface document's wording, and each case has a directed check in the bench run
``test=registers,framing`` (``runs/2026-12-23-framing-bench.rst``), which passes at commit
42d5354 in both simulators.

=== ==================================================== ======== ==================================================== ==================================
#   case                                                 severity answer                                               covered by
=== ==================================================== ======== ==================================================== ==================================
24  a field of zero length: one beat, ``tkeep`` 0,       none     the byte mask is zero and the beat is the last; the  framing, lengths: an empty field
    ``tlast`` 1                                                   same beat with ``tkeep`` 0xFF or 0x01 is a fault     well framed, then without tlast
25  lengths that are a multiple of 8, including 4,096    none     the last beat is full; a length kept in 12 bits      framing, lengths 8, 16, 64 and
    bytes, which a 12-bit sum would wrap to 0                     would be wrong, and the sum has 13                   4095 + 4095 bytes
26  the longest field (8,190 bytes, 1,024 beats), and a  low      the field streams through the ring; a first beat     framing, lengths: the longest
    first beat that cuts it                                       that cuts it is a fault, and its padding rows are    field with a wrong last tkeep
                                                                  not beats and are not checked
27  back-to-back fields of different contexts, faults    none     at most one fault a cycle, each context's bit        framing, contexts: four contexts
    in consecutive cycles                                         apart                                                back to back, every other one bad
28  a fault on a section's first beat, also while the    low      a beat with both first and ``section_start`` ends    framing, contexts and core reset
    context discards after a core reset                           the discard and is checked; the interface document
                                                                  now says so
29  a fault and a clear in the same cycle                low      the fault wins; the clear is one ``clk`` cycle long, framing, clear edge: faulty beats
                                                                  at the first edge after the accepting              6 edges before to 3 after the
                                                                  ``axil_clk`` edge                                    accepted write
30  a clear while the fault repeats                      none     the bit stays set                                    framing, repeat: a clear inside a
                                                                                                                       60-beat misframed field
31  a core reset in mid-field, and a faulty beat just    low      the bits are 0 from the reset's first edge; the      framing, core reset, including a
    before a short reset                                          fault of a beat taken in the two cycles before it    beat in the first reset cycle and
                                                                  is dropped with the fields in flight (now written)   one in the last cycle before it
32  a register reset in mid-field                        low      the bits clear from the edge after its first         framing, register reset: faults
                                                                  ``axil_clk`` edge up to the edge at which the        falling 6 edges before to 4 after
                                                                  readies rise, that edge included (now written)       the readies rise
33  a first beat of one context that cuts an open        medium   kept: the fault is charged to the beat's ``tid``.    framing, first flags: a field cut
    field of another charges only the cutting context             A producer that cuts a field and marks its short     by the next context's first beat
                                                                  last beat with ``tlast`` shows the fault on its own
                                                                  context; the interface document says which context
                                                                  is charged
34  STATUS writes reach the core as context 0's event    medium   the core's decode leaves every context as it is for  framing: restarts pending on
    with a fourth select value                                    that value, and a pending restart stays              contexts 0 and 3 stay through a
                                                                                                                       STATUS write of ones
35  ``tkeep`` and ``tlast`` are sampled every cycle,     low      they are read only in the beat's first cycle in the  not tested: the bench drives them
    also while no beat is offered                                 input register                                       to 0 between beats
=== ==================================================== ======== ==================================================== ==================================

The review also noted that a change of ``tid`` inside a field is not checked, which the interface
document does not ask for, and that the words "every output is the same" were too broad: ID, a
STATUS write and the scan chains do change, so the document now names the field path.

Review of the power recovery
----------------------------

The plan of the power recovery (Bunting-HCE specification, Power) was worked through from the
measurements of release 2.0 and the memory clock gates' RTL. Each case below has the run or test
that shows it.

=== ==================================================== ======== ==================================================== ==================================
#   case                                                 severity answer                                               covered by
=== ==================================================== ======== ==================================================== ==================================
36  a memory gate opened by the exact enable, or by a    high     the exact enables are late (the insert decision, the make gate-proof: ten gates proved
    copy registered a cycle ahead, misses the previous            metadata read) and a copy a cycle ahead cannot       open whenever their memory is
    field's row-0 insert write or its setup                       exist; each gate opens on a wider enable decoded     enabled; make gate-proof-selftest:
                                                                  from flops, a superset of the chip enable, proved    the table gates fail without the
                                                                  so for every register state and input                cycle-0 insert write term
37  20% of the total is about 31% of what the design     medium   every power table gives the specification's fixed    make power-measure (the table's
    can change, since the fixed memory power is in the            memory power as a row of its own                     own row); the records of release
    total                                                                                                              2.0's power and of the whole run
38  the gates lower the drop only for a one-context      medium   the drop is given at both grades against release     the whole run's drop per rail;
    workload                                                      2.0's, and no strap, landing or grid pitch is given  the grid settings unchanged
                                                                  up on that margin
39  the locked bench has no run with four contexts busy  medium   the throttled mixed run (random_mixed, seed 3) is    make power-measure at both grades
    without pauses                                                measured at both grades for both releases: power,    for release 2.0 and the new base
                                                                  energy and cycles per field
40  release 2.0's rebuild needs a reference              low      its final DEF's SHA-256 from two clean builds of     make release-2.0 (in CI), its
                                                                  2b5b4b6, held by make release-2.0                    record of the two builds
=== ==================================================== ======== ==================================================== ==================================


Review of the area recovery
---------------------------

The plan of the area recovery (Bunting-HCE specification, Floorplan and Area recovery) was worked
through from release 2.1's layout and the new outline. Each case below has the run or test that
shows it.

=== ==================================================== ======== ==================================================== ==================================
#   case                                                 severity answer                                               covered by
=== ==================================================== ======== ==================================================== ==================================
41  the macro row cannot shrink, since every signal pin  high     the specification's Floorplan gives each region's    scripts/region_budget on the
    of its memories is on one long edge, and the arm is           area and density: the logic's placeable area falls   placed layout of d1d9563: band
    too low for a memory, so the whole cut comes out of           from 19,424 to 14,614 um2 and its placed density     54.9%, channels 60.8%, registers
    the logic                                                     from 40.0% to 53.1%; the placer keeps its 62% target 24.4%, arm 53.2%; global route
                                                                                                                       without overflow; worst class at
                                                                                                                       909 ps SS the read cycle, +26.0 ps
                                                                                                                       (flow timing with the eleventh
                                                                                                                       run's parasitics)
42  the staging memory, centred on the arm's east VSS    high     the memory is centred on the VSS point at (200, 40)  check_floorplan's staging item;
    point as before, would be fed from one VDD column,            um between the VDD columns at 180 and 220 um, chosen the eleventh run's drop at the
    since the column at x = 260 um falls off the die              by the macro stage as the easternmost VSS point with staging memory, VDD 14.3 mV at 909
                                                                  a VDD column on each side on the die                 ps and 13.1 mV at 1.0 ns against
                                                                                                                       17.5 mV; with every memory clocked
                                                                                                                       18.1 mV at 909 ps (over, open) and
                                                                                                                       16.5 mV at 1.0 ns (make drop-
                                                                                                                       runs); a trial centred on VDD
                                                                                                                       column 220 gave 19.9 mV on VSS
43  a feed file made by hand keeps points outside the    medium   make power-sources writes the file from the grid,    power-sources-check in CI and in
    new outline (five of release 2.1's 36 points)                 and make power-sources-check compares the committed  make signoff; its self-test fails
                                                                  file with a fresh one                                on release 2.1's file (tests/cases
                                                                                                                       /power_sources_2.1.toml)
44  an odd row count puts the notch's edge in the middle medium   the outline has 470 rows; the floorplan check holds  check_floorplan's rows item passes
    of a row, since 0.5H is then half a row                       W = 2H, the notch at 0.4W by 0.5H in whole sites and on the layout (470 rows, 4,700
                                                                  rows, and the DEF's rows to the outline              sites, notch 1,880 sites by 235
                                                                                                                       rows) and fails on
                                                                                                                       tests/cases/settings_odd_rows.tcl
                                                                                                                       (471 rows) in make flow-selftest
45  the floorplan check is anchored on the freeze's      medium   the reference becomes 62.02%, release 2.1's netlist  check_floorplan's utilization item
    51.80%, which the unchanged netlist misses by ten             in the new outline, set in a commit of its own       at 62.02%; make flow-selftest sees
    points in the new outline                                     (59aa555) with the reason in the specification's     it fail on a netlist grown by
                                                                  Floorplan                                            1,200 flops (1.70 points over)
=== ==================================================== ======== ==================================================== ==================================
