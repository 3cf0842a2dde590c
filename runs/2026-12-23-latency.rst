Latency closure
===============

Release 1.0 missed the latency goal by one cycle on a colliding 39 + 25-byte field, a case found by
tracing fields chosen by hand. The bench's latency run now searches the fields that set the latency
(Bunting-HCE specification, Latency and throughput), and two RTL changes after it bring every
field of the search to 19 cycles at most. All figures are from ``make bench-runs``, the latency
trace bench (``tests/cases/latency_trace``) and the flow on this machine.

Search
------

The search sends 2,398 fields, each alone on an idle block, and checks the lookup, form and
evictions of each against the reference model. On the RTL of release 1.0 plus the first change it
gave 20 cycles for 55 fields, none of them the case that release 1.0 had listed. Each had a literal
name that codes to at most four bytes (five in QPACK), a value of five- or six-bit codes starting at
offset 4 to 7 of its staging row, and an extra slot (three evictions, or a pair candidate failing
in its name followed by a name lookup). The first beat of such a field waits for the value's first
64-bit word, which needed three staging reads after the name's own.

A capacity reduction applied at a section's start evicts two entries a slot before the section's
first field is decided. From a full table reduced to 64 bytes that field takes 250 cycles in HPACK
mode and 254 in QPACK mode. The run times it apart as ``FIGURE capacity_change_latency_cycles``,
since it is table maintenance ordered through the registers, and it is not in the field latency
figure.

Attempts
--------

=========  ================================================  ============  =================================
commit     change                                            search max    worst traced field
=========  ================================================  ============  =================================
456ecbf    a closing QPACK field's decision leaves before      not run       closing QPACK fields 22 to 19,
           its section prefix (release 1.0)                                  colliding 39 + 25 at 20
fab2401    an empty ``u_front`` hands the first string        20            colliding 39 + 25 at 19
           command to the reader as it takes the decision
d93456f,   the value row of the field in lookup is read       19            4 + 58 bytes, three evictions,
daca1b8    ahead, and strings that start inside the row on                  at 19; colliding 39 + 25 at 18
           the macro's output are read in aligned items
=========  ================================================  ============  =================================

Both changes were chosen from the traced stages. The first removes the register between the
decision and the reader's first read, where the trace showed one idle cycle. The second removes
the third read of a first word that starts late in a row: an aligned item takes eight bytes across
the row boundary, and the row that it starts in is already on the macro's output. Row-aligned
values in ingest were not taken, because a field of up to 32 bytes would then need up to five
rows, and the reader's one row a cycle would break the four cycles a field that the requirement
sets for such fields. Throughput stays at 4.00 cycles a field in ``test=workload`` and every bench
run passes (commit 4637b62).

The fields left at 19 cycles (124 of the search) are the kind above. With eight lanes the name and
the value's first 13 bytes need two items after the name's own, so no reader change gives them a
cycle of margin. That would need the value's first bytes before the decision, or a section stream
that fills its first beat from part of a word. The goal is met, and the aim of one cycle of margin
is met for every other field.

Timing at placement
-------------------

The packer and section-stream paths were measured at placement (``9_detail_place``, slow corner,
placement parasitics) in each layout. Synthesis mapped the unchanged logic differently once the
reader grew, which left the packer path 12 ps longer than in release 1.0. Setup repair after
placement now works down to 35 ps (``place_setup_margin``), the slack that release 1.0 had on it.

======================================  ===========  ==============  ===============  ================
path, data arrival (ps)                 release 1.0  first change    both changes     both, margin 35
======================================  ===========  ==============  ===============  ================
packer head count to section stream     910.9        889.1           923.0            890.8
section stream phase to residual        868.2        813.9           907.9            832.5
======================================  ===========  ==============  ===============  ================

The synthesized netlist with scan flops takes 52.36% of the frozen core, 0.56 points over the
freeze, which the floorplan check reports and allows (at most a point either way).

Mutants
-------

The sign-off command's mutant run on the changed RTL (commit 3bd83f3, the bench of release 1.0)
caught 28 of 30 mutants over all modules and 20 of 20 in control logic. One survivor is the
``l_extra_evict_q`` mutant of ``runs/2026-12-22-bench.rst``. The other was new: the first four
terms of the reader's aligned condition (eight lanes, nonzero offset, a string that leaves its row,
a valid output row) stuck at 1. Its output is the same as the design's in every run, since an
aligned item of a string at offset 0 or inside one row takes the same bytes, but it loses joins and
so costs cycles: by hand on a copy of the RTL, the latency run gave 57 fields at 20 cycles. The
latency run now fails when any field takes more than the 19 cycles of the specification, and it
fails on that copy.

Not done
--------

The aligned items and the read ahead are built for eight lanes, and lane counts of four to seven
were not simulated after the changes. The fields at 19 cycles keep no margin. The capacity
reduction's 254 cycles were not shortened.
