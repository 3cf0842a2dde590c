Bunting-HCE models
==================

The protocol-heavy parts of the block are model-checked with Rumur before and
beside their RTL. Each model is run by its own make target (``make model``
runs them all) and fails on a counterexample, a time-out or a run that does
not finish.

Slot pipeline
-------------

``model/slot_pipeline.m`` follows the dynamic-table manager of one context
through slot cycles 0 to 3, cycle by cycle, with the macros as tables: the
name and pair bucket rows (four slots of entry number and tag, shift-insert),
the metadata records, the ring rows, and the context's insert count, oldest
entry, table bytes and ring head. Every macro is single-ported and takes one
access a cycle. Beside the pipeline, a reference takes each field whole in
field order, as the specification describes matching and insertion, and every
decision of the pipeline is compared with it. The target is ``make
model-slot``.

The schedule is the slot table of the plan. A field's buckets are read in
cycle 0 and selected in cycle 1, against the insert decided in cycle 0 of the
same slot, whose record and rows 0 and 1 are written in cycles 0 and 1 and
whose bucket rows are written in cycles 2 and 3 and forwarded into the copies
of the field in flight. The candidate is the pair candidate, or the name
candidate when the field has no pair candidate. A pair candidate that fails in
its name ends the lookup. The candidate's record is read in cycle 1, its rows
0 and 1 in cycles 2 and 3, and the records of the two oldest entries, taken
after that cycle's decision, in cycles 2 and 3. The field is decided in cycle
0 of the next slot. The extra slots are arranged as follows.

- A field is held for one extra slot when its pair candidate's lengths equal
  its own and rows 0 and 1 matched but the entry has more rows, or when the
  two eviction records do not free enough bytes. In the extra slot rows 2 and
  3 of the pair candidate and the next two eviction records are read in cycles
  2 and 3.
- An insert of more than two rows writes rows 2 and 3 in cycles 0 and 1 of
  the next slot, and no field is decided in that slot. A field may still
  enter the lookup stage in it when the stage is empty.
- No field enters the lookup stage while a field is held there.

Size
~~~~

The model is cut to the smallest size at which every hazard of the schedule
occurs. Five entries of the shortest field fill the table, because slot 3 of
a row is live behind a same-row insert only with five live entries.

======================= ==========================================================
item                    model
======================= ==========================================================
contexts                1
capacity                176 bytes, 11 ring rows of 16 bytes
entry numbers           modulo 8, records indexed by entry number
buckets                 2 name and 2 pair buckets of 4 slots, tags of 1 bit
fields                  names n0, n1, n2 of 2 bytes with a 1-byte value (A, B, C,
                        35-byte entries of 1 row), and n0 with a 60-byte value
                        (D, a 94-byte entry of 4 rows)
field stream            any of A, B, C, D, with or without ``no_insert``, or no
                        field, in every slot
hashing                 fixed for a run, one of 768 assignments of buckets and
                        tags to names and pairs
======================= ==========================================================

Each slot ends with the state rotated so that the oldest entry, the ring head
and the next decided field are numbered 0, and with every slot whose entry is
not live set to one value. Both are symmetries of the pipeline, because entry
numbers, ring rows and field numbers are compared only modulo their ranges.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Several contexts, and fields of different contexts in one pipeline.
- QPACK floors and the Known Received Count, so the referenceable window is
  the live window. Capacity changes, restarts and their evictions.
- Static matches, ``never_indexed``, oversized fields and the name-only class
  of 64 < L <= 512.
- Back-pressure from the representation builder and the release of field
  buffers.
- A stale slot whose entry number comes back into the window after the entry
  numbers wrap, including the zeros left by the bucket sweep. Such a slot
  gives a candidate that verification rejects, in the pipeline and in the
  reference alike.
- Names of more than 16 bytes, so a name is compared in row 0 alone. Bytes
  are modelled as the identity of the field that wrote them.

Properties
~~~~~~~~~~

=========== =======================================================================
property    checked
=========== =======================================================================
ownership   one access to each macro a cycle, no read of a table row or record that
            an insert still has to write, no insert write over a live entry's row,
            no field entering a busy lookup stage
data        every decision (representation, referenced entry, insertion, number of
            evictions) equals the reference, a field sees the entry inserted just
            before it when name, value and pair hash agree, at every slot boundary
            the bucket rows equal the reference and the record and ring rows of
            every live entry hold its lengths and bytes, table bytes equal the live
            entries' sizes and never exceed the capacity, no read of a record or
            row of an evicted entry
order       entries are numbered in insertion order, evictions free the oldest
            entry first, fields are decided in input order
deadlock    every field is decided within one extra slot
=========== =======================================================================

Covers confirm that the run reaches the forwarding of both bucket rows, a
candidate taken from the insert just before, slot 3 ignored behind a same-row
insert, three evictions for one insert, five live entries, each kind of extra
slot and a field waiting behind an insert's rows 2 and 3.

Result
~~~~~~

======================================== ================================================
run                                      result
======================================== ================================================
``make model-slot``, 2 threads           no error, 7,958,137 states, 15,380,313 rules
                                         fired in 132 s
======================================== ================================================

Each property was seen to fail once on a variant of the model with one
mechanism broken. The variants and their traces are build outputs and are not
kept. Every counterexample below is a testbench case, written as the field
sequence after a core reset, one field a slot. Unless stated, every name and
pair takes one bucket and one tag.

======================================= ============== ===================================================
broken mechanism                        property       counterexample
======================================= ============== ===================================================
bucket row forwarding                   data           A, B, A, with B on the other pair tag of the
                                                       same rows. The insert of B rewrites the rows from
                                                       copies read before A was written, so A's slots
                                                       are lost and the last A, which must be indexed
                                                       to the first, is not found.
compare with the insert just before     data           A, A. The second A must be indexed to the first,
                                                       which its bucket read did not yet see.
slot 3 ignored behind a same-row insert data           C, A, B, A, B, C, with C on the pair row of A and
                                                       B but with the other tag. The fifth insert drops
                                                       C's slot, so the last C must not match entry 0
                                                       through slot 3 of its copy, and is a literal with
                                                       insertion.
extra slot for an insert's rows 2, 3    ownership      D, A. The rows of D and the verify reads of A
                                                       meet on the table macro.
rows 2 and 3 read after their write     ownership      D, D. The second D, matched through the compare,
                                                       reads rows 2 and 3 of the first after they are
                                                       written and is indexed.
extra slot for evictions                data           A, B, A, B, A, D. The five entries fill 175
                                                       bytes, and D needs three evictions. Two leave 199
                                                       bytes.
eviction records read oldest first      order          A, B, A, D, with D on the other tag. D evicts
                                                       the first A, the oldest entry.
count of a long insert                  order          D, A. A is entry 1.
lookup stage held while a field waits   order          D, A, A. The first A waits behind rows 2 and 3
                                                       of D, and the second must not enter before it is
                                                       decided.
eviction reads in the extra slot        deadlock       A, B, A, B, A, D, with D on the other pair tag.
                                                       The five entries fill 175 bytes and D needs three
                                                       evictions, but its extra slot reads no eviction
                                                       record, so D is not decided after it.
======================================= ============== ===================================================

Decisions
~~~~~~~~~

Writing the model settled these points, which the specification adopts.

- The hit select ignores slot 3 of its copy when the insert decided in the
  same slot falls on the same row, because that insert's shift drops it.
  Without this, a field can find an entry that the specification's lookup no
  longer holds.
- The extra slot for rows 2 and 3 of a pair candidate is taken only when the
  lengths are equal and rows 0 and 1 matched. A field whose candidate fails in
  row 2 or 3 is then decided at the end of that slot, and its latency is that
  of a full match.
- Eviction records are read for the oldest entries after the decision taken
  in cycle 0 of the same slot, so a field never counts bytes that the insert
  before it has already freed.

QPACK message exchange
----------------------

``model/qpack_exchange.m`` follows one QPACK context through the messages
between the block, the SoC's framer and the peer's decoder. The framer
presents each section's first beat with its Known Received Count, eviction
floor and ``floor_sequence``, and the beat holds these values until the block
takes it, however long ``s_field_tready`` stays low. At a section start the
block applies a pending restart and capacity change, then encodes each field
by the representation policy and sends its insert, if any, on the encoder
stream. At a section's last field the block numbers the prefix, keeps its
lowest referenced entry for its own floor and puts the prefix beat in a
one-deep output. A section can start while the prefix before it still
waits there. The framer counts each prefix as it takes it, holds the lowest
referenced entry of every section with a nonzero Required Insert Count until
its Section Acknowledgment, and forwards the section on its request stream.
The decoder applies the encoder stream in order, decodes sections in any
order against it, and returns Section Acknowledgments and Insert Count
Increments. Every message that a state does not expect is an error. The
target is ``make model-qpack``.

Size
~~~~

Requests meet at two sections in flight, of one or two fields each, because
one section's reference and the next section's insert or capacity reduction
then compete for the oldest entry.

======================= ==========================================================
item                    model
======================= ==========================================================
contexts                1
fields                  one name, not in the static table, with a value that makes
                        the field 0 or 32 bytes long (entries of 32 and 64 bytes)
capacity                96 bytes, one write of 64 bytes per connection, peer
                        maximum 128 bytes (MaxEntries 4)
entry numbers           modulo 8
prefix numbers          modulo 8, with the lowest referenced entry of the last
                        eight prefixes
sections in flight      2, from the first beat to the acknowledgment, on two
                        request streams
channels                prefix output 1 section, encoder stream 4 instructions,
                        decoder stream 2 messages
restart                 once the context has drained, with 96 bytes programmed
======================= ==========================================================

After every step that moves them, entry numbers are renumbered so that the
decoder's oldest entry is 0, and prefix numbers so that the framer's count is
0. Every comparison in the exchange is modular, so this is a symmetry, and
states that differ only by these offsets are explored once. Because it hides
the absolute entry
numbers, the encoding of each Required Insert Count is checked at its decoding
for every absolute number of the decoder's oldest entry from 0 to 15, with the
algorithm and error cases of RFC 9204, section 4.5.1.1.

What it leaves out
~~~~~~~~~~~~~~~~~~

- HPACK, several contexts, static matches, ``never_indexed``, ``no_insert``,
  oversized fields and bucket misses. A lookup always finds the newest entry
  below the Known Received Count.
- Capacity writes other than the one reduction, a write while a change is
  pending, a restart while a reduction is pending, and a restart with traffic
  of the old connection in flight.
- Blocked streams, because the block never needs them, and Stream
  Cancellation.
- The byte encoding of integers and strings, the framer's buffering of field
  lines (a section is taken whole with its prefix), and the delay of a
  register write into the core clock domain.

Properties
~~~~~~~~~~

=========== =======================================================================
property    checked
=========== =======================================================================
ownership   the decoder never resolves a reference to an entry that it has not yet
            inserted or has evicted, never evicts an entry that a section in
            flight references (RFC 9204, section 2.1.1), and never has to block a
            section; the block never references an entry at or above the framer's
            Known Received Count, and every section start's Known Received Count
            and eviction floor lie within the block's table
data        every field line resolves to the entry that the block referenced and
            decodes to the block's field, entries held at both ends agree, table
            bytes stay within the capacity at both ends, every Required Insert
            Count decodes to its true value with MaxEntries from the peer maximum,
            Delta Base is never negative, and no Insert Count Increment goes
            beyond the entries sent
order       every instruction is applied at the insert count at which it was sent,
            no insert reaches the decoder before a Set Dynamic Table Capacity that
            makes room for it, prefixes reach the framer in their numbering order,
            and ``floor_sequence`` never moves back
deadlock    no state is without a step, and from every state the model can reach
            one in which every section has been decoded and acknowledged, and one
            in which the programmed capacity has been applied
=========== =======================================================================

Covers confirm that the run reaches a first beat waiting with a
``floor_sequence`` older than the framer's count, a pending capacity
reduction, an insert with name reference in flight, and two sections with
references outstanding at once.

Result
~~~~~~

======================================== ================================================
run                                      result
======================================== ================================================
``make model-qpack``, 2 threads          no error, 1,907,737 states, 6,533,273
                                         rules fired in 88 s
======================================== ================================================

The first beat of a section can wait on ``s_field_tready`` while the prefix of
the section before it leaves and the framer counts it. The block then takes
the beat with the older ``floor_sequence``, treats that prefix as uncounted
and holds its references in its own floor, so the specification's rule holds
in this case. A block that took into its floor only the prefixes that have
not yet left would evict the referenced entry there (variant
``floor-by-departure`` below).

Each property was seen to fail on a variant of the model with one mechanism
broken, and ``make model-qpack`` runs every variant and expects its error.
The variants and their traces are build outputs. Every counterexample below
is a testbench case. A is a field of 0 bytes and B a 32-byte field of the
same name, the capacity is 96 bytes and the peer maximum 128 bytes, and
entries are numbered from 0 after the context starts.

================================= ========= ====================================================
broken mechanism                  property  counterexample
================================= ========= ====================================================
own floor                         ownership Section 1 inserts A as entry 0, which an Insert
(``own-floor-off``)                         Count Increment acknowledges, and the capacity is
                                            then written to 64 bytes. Section 2's field B names
                                            entry 0, and its insert must evict entry 0. The
                                            decoder applies the insert before it decodes section
                                            2.
floor_sequence counts a waiting   ownership Entries 0 (B) and 1 (A) are known. Section 3 indexes
prefix                                      entry 0, and its prefix waits on ``m_sec``. Section
(``sequence-ahead``)                        4's first beat counts that prefix, the capacity is
                                            written to 64 bytes, and the reduction at section
                                            4's start evicts entry 0 while section 3 is in
                                            flight.
own floor from prefixes not yet   ownership Section 1 inserts A and B (entries 0, 1), and the
left                                        Known Received Count becomes 1. Section 2 indexes
(``floor-by-departure``)                    entry 0. Section 3's first beat is presented,
                                            section 2's prefix then leaves, and the capacity is
                                            written to 64 bytes. Section 3's start reduces the
                                            table and evicts entry 0.
window below the Known Received   ownership A, A in one section. The second A must be a literal,
Count                                       because entry 0 is not yet acknowledged.
(``reference-unacknowledged``)
name reference in the own floor   ownership B is entry 0, then a section of A, A inserts A as
(``name-reference-unguarded``)              entry 1 and fills 96 bytes while only entry 0 is
                                            known. The next A names entry 0, and its insert must
                                            evict entry 0.
reduction held by the floors      ownership A, B in one section fill 96 bytes, and the capacity
(``reduction-ignores-floors``)              is written to 64 bytes before either is
                                            acknowledged. The next section start evicts entry 0,
                                            above the Known Received Count of 0, the window then
                                            wraps, and the next field names entry 1.
MaxEntries from the peer maximum  data      With 8 entries inserted at a capacity of 96 bytes, a
(``max-entries-from-capacity``)             section that references entry 6 encodes its Required
                                            Insert Count as 8. MaxEntries of 3, taken from the
                                            capacity, gives 2, which the decoder reads as 9.
Base is the Known Received Count  data      Entries 0 (A) and 1 (B) are known, and a section of
(``base-is-ric``)                           one A indexes entry 0 at relative index 1. With Base
                                            equal to the Required Insert Count of 1, the decoder
                                            reads entry -1.
bytes freed for an insert         data      A, A, then B with a name reference, which must evict
(``no-room-for-insert``)                    entry 0 to stay within 96 bytes.
encoder stream order              order     The first insert overtakes Set Dynamic Table
(``instruction-reordered``)                 Capacity and reaches a decoder of capacity 0.
instruction for each insert       order     B is inserted but its instruction is lost, so the
(``instruction-lost``)                      next Set Dynamic Table Capacity arrives at insert
                                            count 0 instead of 1.
Set Dynamic Table Capacity after  order     The first insert after the context starts reaches a
a restart                                   decoder of capacity 0.
(``capacity-unannounced``)
framer drains ``m_sec`` while its deadlock  Section 1 (B, A) leaves its prefix waiting, and the
beat waits                                  framer presents section 2, a single field, and takes
(``framer-blocks-prefix``)                  no prefix until that beat is accepted. The block
                                            needs room for section 2's prefix first.
Section Acknowledgment            deadlock  A is entry 0, known through an Insert Count
(``acknowledgment-skipped``)                Increment. A section of B, A names and indexes entry
                                            0. Its Required Insert Count of 1 is already
                                            counted, and a decoder that then sends no Section
                                            Acknowledgment leaves the framer's floor at entry 0.
retry of a pending reduction      deadlock  A, A, then B with a name reference to entry 1, which
(``reduction-not-retried``)                 evicts entry 0 and fills 96 bytes. A section of B
                                            names entry 1, and the capacity is written to 64
                                            bytes while it is in flight. The next section start
                                            leaves the reduction pending, and it must apply at a
                                            later start.
================================= ========= ====================================================

Decisions
~~~~~~~~~

Writing the model settled these points, which the specification does not.

- The own floor that bounds a field's insert includes that field's own name
  reference. Otherwise the insert can evict the entry that its own field line
  names (variant ``name-reference-unguarded``).
- A section with a Required Insert Count of 0 is never acknowledged (RFC 9204,
  section 4.4.1), so the framer holds no floor for it, and its prefix still
  counts in ``floor_sequence``. Its lowest referenced entry, the insert count
  at its end, only holds the block's own floor while it is uncounted.
- The framer takes prefixes from ``m_sec`` while its own beat waits on
  ``s_field``. A framer that holds ``m_sec_tready`` low until its beat is
  accepted deadlocks the context.
- A restart is written only once the context has drained: every prefix taken,
  every section acknowledged, the encoder stream delivered and no first beat
  presented. Nothing on ``m_enc`` marks where the new connection's
  instructions begin, and a first beat presented before the write carries the
  old connection's counts.
- The block never references an entry at or above the Known Received Count,
  so the peer can set SETTINGS_QPACK_BLOCKED_STREAMS to 0. The model treats a
  section that would block as an error.
- The comparisons made as a distance from the oldest live entry hold only
  while the eviction floor, and so the oldest entry, stays at or below the
  Known Received Count. A reduction that evicts past the Known Received Count
  makes the window wrap, and the block then references unacknowledged entries
  (variant ``reduction-ignores-floors``).
