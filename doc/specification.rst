Bunting-HCE specification
=========================

Bunting-HCE is the header-compression encoder of one port pair of the SmartNIC.
It takes header fields of four connection contexts on a 64-bit AXI4-Stream,
keeps one dynamic table for each context, and sends the encoded field sections
on a 64-bit stream and QPACK encoder instructions on a 32-bit stream. Each
context runs either HPACK (RFC 7541) or QPACK (RFC 9204). The block is built
flat as the single level ``bunting_hce`` on ASAP7 with the metal stack cut at
M7, and runs at 1.0 GHz.

Every output decodes to the input under RFC 7541 or RFC 9204. The encoding is
fixed by the rules below, so a reference model predicts every output byte.
Ports, registers and stream framing are listed in the interface description
(Bunting-HCE interface). Terms and encodings that the two RFCs define are used
as they define them.

Contexts and modes
------------------

A context is one connection's compression state: its mode, its dynamic table,
its insert count and, in QPACK mode, its floors. Each context is selected by
``tid`` on every stream. Fields of different contexts may be interleaved at
field boundaries on the input, and the block then interleaves the output
packets of those contexts at field boundaries, each beat tagged with its
context in ``tid``.

The block processes fields in input order. A field's representation, its
encoder instructions and a section's prefix leave in that order on their own
streams.

Entries are numbered from 0 in insertion order within a context (the absolute
index of RFC 9204, section 3.2.4). The insert count is the number of entries
inserted since the context last started. The block counts entries modulo
2\ :sup:`16` on its ports, and a context holds at most 128 entries, so every
comparison between entry numbers is made as a distance from the oldest live
entry.

Field input
-----------

A field is its name bytes followed by its value bytes, packed into beats of
eight bytes with no gap. Byte 0 of the field is ``s_field_tdata[7:0]`` of its
first beat. A field of L = name length + value length bytes takes exactly
max(1, ceil(L/8)) beats, and ``tlast`` marks the last of them. ``tkeep`` is all
ones on every beat but the last, where it marks bytes 0 to (L-1) mod 8, and it
is zero on the single beat of an empty field. All beats of a field carry the
same ``tid``. The block takes the field's size from the lengths in its first
beat and does not use ``tkeep`` or ``tlast`` to delimit it. It checks them and
the first flag against those lengths, and records a misframed beat as a
framing fault of its context in STATUS (Bunting-HCE interface, Framing check).
A fault changes nothing in the encoding.

The first beat carries the field's description in ``s_field_tuser``. The
other beats carry zero there.

========== ================ ==========================================================
bits       name             meaning
========== ================ ==========================================================
0          first            1 on the first beat of every field
12:1       name_length      name bytes, 0 to 4095
24:13      value_length     value bytes, 0 to 4095
25         section_start    first field of a section
26         section_end      last field of a section
27         never_indexed    the field must be sent with the never-indexed form
28         no_insert        the field must not be inserted
44:29      known_received   QPACK, section start only: Known Received Count modulo 2^16
60:45      eviction_floor   QPACK, section start only: lowest entry that may not be evicted
63:61      floor_sequence   QPACK, section start only: prefixes counted in eviction_floor, modulo 8
========== ================ ==========================================================

A section is one HPACK header block or one QPACK field section. It holds at
least one field, and its first field has ``section_start`` and its last
``section_end`` (both on a section of one field). In HPACK mode the three QPACK
fields are ignored.

Sizes and eligibility
---------------------

Each field falls in one of four size classes by L, its name and value together.

===================== ===================================================================
class                 treatment
===================== ===================================================================
L <= 64               matched in full and by name, may be inserted, Huffman where shorter
64 < L <= 512         matched by name only when the name takes at most 64 bytes, never inserted
L > 512 (oversized)   no matching, no insertion, literal name and value without Huffman coding
===================== ===================================================================

The staging threshold of 512 bytes is derived under Literal staging below.

Matching
--------

Static matching is exact. A static full match is the static table entry whose
name and value equal the field's, found only for L <= 64. A static name match
is the entry of lowest index whose name equals the field's name, found for
names of at most 64 bytes. The static table is that of the context's mode
(RFC 7541, Appendix A, entries 1 to 61, or RFC 9204, Appendix A, entries 0 to
98).

Dynamic matching goes through hash buckets, and can miss an entry that is in
the table. It is defined exactly, because the encoding depends on it.

Hash. Over a byte string b\ :sub:`0` ... b\ :sub:`n-1`, with p\ :sub:`i` the
position of byte i within the field (the name starts at position 0 and the
value at position name_length), the hash is the 16-bit value

    h = XOR over i of rotl16({b\ :sub:`i`, b\ :sub:`i` XOR rotl8(b\ :sub:`i`, 1) XOR 8'hA5}, (3 p\ :sub:`i`) mod 16) XOR {x, y}

where rotl16 and rotl8 rotate left and {a, b} puts a in the upper byte. The
two bytes of each term differ by rotl8(b\ :sub:`i`, 1) XOR 8'hA5, a value of
the byte, so h[15:8] XOR h[7:0] depends on the bytes as well as on the
lengths, and fields of equal lengths spread over all bucket and tag values. The name hash
covers the name bytes with x = y = name_length[7:0]. The pair hash covers the
name and value bytes with x = name_length[7:0] and y = value_length[7:0]. Only
the first 64 bytes of a field are hashed, which covers every field that a
dynamic lookup uses. The bucket is h[5:0] and the tag is h[13:6].

Buckets. Each context has 64 name buckets and 64 pair buckets. A bucket row
holds four slots, slot 0 in bits 15:0, and a slot holds an entry number modulo
256 in bits 15:8 and a tag in bits 7:0. After a core reset every slot is zero.
A slot is usable when its entry number lies in the context's referenceable
window and its tag equals the field's tag. The referenceable window starts at
the oldest live entry and holds, in HPACK mode, every live entry, and in QPACK
mode the live entries below the section's Known Received Count. A lookup
returns the usable slot of lowest number, which is the newest candidate.

Insertion into a bucket shifts the row by one slot: the new entry goes into
slot 0, slots 0 to 2 move to 1 to 3, and slot 3 is dropped. Every inserted
entry is written into its name bucket and its pair bucket. Eviction writes no
bucket, so a slot whose entry has been evicted stays until it is shifted out,
and is not usable while its entry number lies outside the window.

Verification. A candidate is confirmed by comparing its stored name and value
lengths and bytes with the field's.

- For L <= 64, the pair bucket is looked up first. A candidate whose name and
  value both equal the field's is a dynamic full match.
- A pair candidate that fails, but whose name equals the field's name, is the
  dynamic name match, and the name bucket is not looked up.
- A pair candidate that fails in its name as well gives no dynamic name match,
  and the name bucket is not looked up either, so a field never takes an extra
  slot for a lookup.
- Without a pair candidate, and for 64 < L <= 512 with a name of at most 64
  bytes, the name bucket is looked up, and a candidate whose name equals the
  field's name is the dynamic name match.

Pipeline rules. The slot pipeline keeps these rules, which the slot model
settled (Bunting-HCE models, Slot pipeline).

- When the insert decided in the same slot falls on the row that a field
  reads, the field's hit select ignores slot 3 of its copy, because the
  insert's shift drops it.
- The rows 2 and 3 of a pair candidate are read only when its lengths equal
  the field's and rows 0 and 1 matched.
- The eviction records of a slot are those of the oldest entries after the
  insert decided in cycle 0 of that slot.

Representation policy
---------------------

The representation is chosen by the first rule that applies.

1. Oversized field: literal, literal name, no Huffman coding, no insertion.
2. ``never_indexed``: the never-indexed literal form, with the static name
   match, else the dynamic name match, else a literal name. Full matches are
   not used and the field is not inserted, so that later hops keep the value
   out of their tables too. A pair candidate that matches in full is the
   dynamic name match of a ``never_indexed`` field.
3. Static full match: indexed, static.
4. Dynamic full match: indexed, dynamic.
5. Insertable field: literal with insertion, with the static name match, else
   the dynamic name match, else a literal name.
6. Otherwise: literal without insertion, with the name reference chosen as in
   rule 5.

A field is insertable when L <= 64, ``no_insert`` is clear, its entry size
(L + 32) is at most the context's capacity, and, in QPACK mode, no capacity
reduction is pending and every entry that the insertion evicts lies below the
eviction bound (QPACK floors below). An insertion first evicts the oldest
entries until the new entry fits, as RFC 7541, section 4.4 describes.

HPACK representations
~~~~~~~~~~~~~~~~~~~~~

The dynamic index of entry E is 62 + (insert count - 1 - E), the insert count
being taken before the field's own insertion.

================================ ==================================================
representation                   first byte and integer prefix
================================ ==================================================
indexed                          1xxxxxxx, index on 7 bits
literal with incremental index   01xxxxxx, name index on 6 bits (0: literal name)
literal without indexing         0000xxxx, name index on 4 bits
literal never indexed            0001xxxx, name index on 4 bits
dynamic table size update        001xxxxx, capacity on 5 bits
================================ ==================================================

A string is an H bit and its length on a 7-bit prefix, then its bytes.

QPACK representations
~~~~~~~~~~~~~~~~~~~~~

Base is the section's Known Received Count, so every reference is below Base
and every relative index (Base - 1 - E) is final when the field line leaves.
Post-base forms are never used.

===================================== =========================================================
field line                            form
===================================== =========================================================
indexed, static                       11xxxxxx, index on 6 bits
indexed, dynamic                      10xxxxxx, relative index on 6 bits
literal with name reference           01NTxxxx, index on 4 bits (T = 1 static)
literal with literal name             001NHxxx, name length on 3 bits, then the name
===================================== =========================================================

The value string of a literal is an H bit and its length on a 7-bit prefix.
N is 1 only for ``never_indexed`` fields.

An inserted field is also sent on the encoder stream, with the same name
reference as its field line, or with a literal name where the field line has
one. The encoder stream's relative index of entry E is insert count - 1 - E,
before the insertion.

===================================== =========================================================
encoder instruction                   form
===================================== =========================================================
set dynamic table capacity            001xxxxx, capacity on 5 bits
insert with name reference            1Txxxxxx, index on 6 bits, then the value string
insert with literal name              01Hxxxxx, name length on 5 bits, the name, the value string
===================================== =========================================================

Section prefix. The Required Insert Count (RIC) of a section is one more than
the highest entry that its field lines reference, or 0. The prefix is the
encoded RIC on an 8-bit prefix, then a byte-aligned sign bit of 0 and Delta
Base on a 7-bit prefix. The encoded RIC is 0 for RIC = 0, else
(RIC mod 2 MaxEntries) + 1 as RFC 9204, section 4.5.1.1 gives, with MaxEntries
= floor(peer maximum capacity / 32) from the context's peer maximum capacity.
Delta Base is Known Received Count - RIC, and 0 when RIC = 0.

Strings and Huffman coding
--------------------------

Every literal string but those of oversized fields is Huffman-coded (RFC 7541,
Appendix B) when that is strictly shorter than the raw bytes: the coded length
is the sum of the code lengths in bits, rounded up to whole bytes and padded
with the most significant bits of the EOS code. The same string on both
streams has the same form.

Output streams
--------------

The field section stream carries one packet for each section, on the
section's context. Each field's representation starts on a new beat, byte 0
in ``m_sec_tdata[7:0]``, and ``tkeep`` marks the valid low bytes of its last
beat. In HPACK mode a section's Dynamic Table Size Updates come first in the
first field's representation, and ``tlast`` is set on the last beat of the
last field. In QPACK mode the section prefix follows the last field line as a
beat of its own, with ``tlast`` and ``m_sec_tuser[0]`` set, and with the
section's lowest referenced entry in ``m_sec_tuser[16:1]`` (the insert count
at the time, when nothing is referenced). The consumer puts the prefix in
front of the section. ``m_sec_tuser`` is zero on every other beat.

The encoder stream carries each encoder instruction as a packet of its own,
on its context, starting on a new beat with byte 0 in ``m_enc_tdata[7:0]``,
with ``tlast`` on its last beat.

Either output can be held by its ready signal for any time. The block then
stops behind it and lowers ``s_field_tready`` once its buffers are full, and
loses nothing.

QPACK floors
------------

A QPACK context never references an entry at or above the Known Received
Count of the section, and never evicts an entry at or above its eviction
bound. The bound is the lower of two floors.

- The eviction floor of the section (``s_field_tuser[60:45]``), which the SoC
  keeps below every entry referenced by a section that the decoder has not
  acknowledged, and at or below the Known Received Count.
- The block's own floor, the lowest entry referenced by the open section and
  by every section whose prefix the eviction floor does not yet count. A
  section that references nothing holds the block's own floor at the insert
  count at its end until its prefix is counted.

The block numbers each context's prefixes from 0 as they are produced. The
first field of a section carries in ``floor_sequence`` the number of that
context's prefixes, modulo 8, that its eviction floor counts. The block keeps
the lowest referenced entry of each of the context's last eight prefixes, and
its own floor takes every prefix after the counted ones. At most seven
prefixes of a context may be uncounted at a section start. A prefix is counted
once the SoC has seen it leave on ``m_sec`` and taken its ``m_sec_tuser[16:1]``
into the floor. A prefix whose encoded Required Insert Count is 0 is counted
when it is taken and then holds nothing in the SoC's floor.

A section that starts while an earlier one is still in the pipeline is held to
the earlier one's references too, because the earlier prefix is not yet
counted.

The open section's references include those of the field being encoded, so a
field's own dynamic name reference bounds the evictions of its own insert.
Entry numbers are compared as distances from the oldest entry, which is valid
because the oldest entry never passes the Known Received Count. The SoC must
take prefixes from ``m_sec`` while a first beat of its own waits on
``s_field_tready``, because that beat may need the prefix's room in the
block. A restart must be requested only on a drained context (no field of it
in flight, every prefix taken, every section with a nonzero Required Insert
Count acknowledged), because nothing
on the encoder stream marks where the new connection's instructions begin.

Capacity, mode and restart
--------------------------

Each context has a mode, a capacity and a peer maximum capacity in the
registers. The core keeps its own copy of each, loaded only by register
writes, which are carried into the core clock domain as they happen, or
after the core reset that they meet. A write
is applied at the context's next section start in processing order, so a
section never sees a change part-way. A restart is requested by a write of a
different mode or of the restart bit, and a pending restart is not cancelled
by a later write.

At a section start the core first applies a pending restart: the table is
emptied, the insert count and the prefix count are zeroed, the floors and any
pending capacity reduction are cleared, MaxEntries is taken from the peer
maximum capacity, and the capacity takes the protocol's initial value (4,096
in HPACK, 0 in QPACK). A capacity change is then pending if the programmed
capacity differs from that value or if a write requested one since the last
applied change.

A pending capacity change is then applied. The effective capacity is the
programmed one, at most 4,096, and in QPACK mode at most the peer maximum
capacity.

- HPACK: the section begins with Dynamic Table Size Updates, the smallest
  effective capacity written since the last applied change and then the new
  one, or the new one alone when it is the smaller. Both updates carry
  effective capacities, never a written value above the maximum. The table is evicted to the smallest
  value, as a decoder would.
- QPACK: Set Dynamic Table Capacity leaves on the encoder stream ahead of any
  insertion of the section, and the table is evicted to the new capacity.
  While the context's peer maximum capacity is 0, its capacity is 0 and no
  encoder instruction is sent (RFC 9204, section 3.2.3), whatever is
  written. A
  reduction that would evict an entry at or above the eviction bound stays
  pending, the STATUS register shows it, and no field of the context is
  inserted until a later section start finds that the floors allow it.

Resets
------

Both resets are synchronous and active low. A core reset (``rst_n``) empties
every context's table, sets every context to HPACK with capacity 4,096, drops
the fields in flight and cuts both output streams, whose receivers drop a
packet left without ``tlast``. A core reset also sets each context's peer
maximum capacity in the core to 0. The register values stay, and software writes
them again to restart its contexts. After the reset, an initialization sweep
writes all 256 rows of both bucket macros with zeros, ``s_field_tready`` stays
low for its 256 cycles, and ingest then discards each context's beats until a
first beat with ``section_start`` arrives on that context, so that the rest of
a cut section is dropped whole.

Every ready and valid output comes straight from a register, so in the
first cycle of a reset these outputs keep their values from before it. A beat
or an AXI4-Lite address or data transfer offered in that cycle is taken at
the edge that samples the reset low and is dropped by the same reset, and a
response taken in that cycle completes its access. From the second cycle of a
reset the readies and valids are low, and the AXI4-Lite readies rise one
cycle after a register reset ends.

The block therefore misses the requirement that no port accepts a transfer
while the logic behind it is in reset. Meeting it needs a gate from each reset
input into its readies, and the port budgets leave no time for that path. At
the 1.1 GHz grade they leave 909 - 450 - 450 - 30 = -21 ps from ``rst_n`` to
``s_field_tready`` and 1,818 - 900 - 1,000 - 30 = -112 ps from ``axil_rst_n``
to the AXI4-Lite readies before any logic, the uncertainty of 30 ps
included. An AXI4-Lite master that is not reset with the register unit must
not offer an address or data transfer in the first cycle of a register reset,
because that access is dropped and never answered.

A register write that reaches the core while ``rst_n`` is low is presented
again in each register cycle until the core is out of reset, so it applies at
the context's first section start after the reset. Until then the register
unit completes no other write. It can hold the address and data of one more
write, and gives that write's response once the first has reached the core.

A register reset (``axil_rst_n``) alone returns the registers to their reset
values. ``s_axil_*`` accepts nothing while it lasts. It creates no write, so
the core goes on with the modes and capacities that it holds, and it drops a
write that is still waiting for the core. A transfer offered in the first cycle after either reset ends is
served normally, an AXI4-Lite transfer one cycle later than otherwise.

Literal staging
---------------

Ingest writes every beat of every field into the literal staging macro as
one row, in a ring of 128 rows of eight bytes, so a field starts on a new row
and its value follows its name with no gap. A field takes max(1, ceil(L/8))
rows. A literal can leave the staging macro only once its field's
representation is chosen, which needs the field's last beat, so a field that
is not oversized must fit the ring whole: it takes at most 64 rows for
L <= 512, and the older fields whose literals still wait drain without new
input. A field's rows are freed once the Huffman encoder has passed its last
string, also for a field that is sent indexed or whose strings are empty, so
a run of such fields never fills the ring. An oversized field is decided at
its first beat from its lengths and streams through the ring as a FIFO. Its
rows are freed as the Huffman encoder reads past them, and ingest stalls
while the ring is full.

Units and pipeline
------------------

The field flows through six units in order. The unit boundaries carry one
record a field, so each unit can be built and checked against this chapter.

================================ ============= ==================================================
unit                             instance      work
================================ ============= ==================================================
ingest and hashing               u_ingest      field buffers, staging writes, hashes, Huffman sizes
static-table matcher             u_static      exact static matches, 3 cycles after the field is taken
dynamic-table manager            u_dynamic     buckets, ring, accounting, eviction, verify, policy,
                                               QPACK floors, capacity and restart
representation builder           u_repr        prefix integers, string framing, both output packers
Huffman encoder                  u_huffman     literal staging macro, code lookup, packer
AXI4-Lite registers              u_regs        register map, write events to the core
================================ ============= ==================================================

Ingest accepts a beat each cycle. It keeps the first 64 bytes of each field in
one of three field buffers (one filling, one being verified, one being
inserted), writes every beat as one row of the staging ring, forms both hashes
as the beats arrive, and sizes the Huffman coding of the name and value with
eight code-length lookups a beat. A beat spends one cycle in the input
register, and its field is offered in the next cycle, with its hashes final:
two cycles after the transfer of its last beat, or of the first beat for an
oversized field. The Huffman sizes are summed one cycle later, and the
manager reads them by field buffer when it decides the field.

The dynamic-table manager takes one field in each slot of four cycles. Its
four table macros hold one context's ring each, 256 rows of 16 bytes, with
each entry's name and value contiguous from a row boundary. A verify compares
ring rows with field buffer rows directly, and an insert writes only whole
rows.

============ ============================== =================================== ===========================
slot cycle   bucket macros                  metadata macro                      context's table macro
============ ============================== =================================== ===========================
0            read both buckets of the field write the previous insert's record  write row 0 of the previous insert
1            compare with the previous      read the candidate's record         write row 1 of the previous insert
             insert, select the hit
2            write the previous name bucket read the oldest entry's record      read verify row 0
3            write the previous pair bucket read the second-oldest record       read verify row 1
============ ============================== =================================== ===========================

A field's insert decision is taken in cycle 0 of the next slot, as verify row
1 leaves the macro, and enables that slot's insert writes. The next field's
hit select in cycle 1 compares against this insert, so a field sees the entry
inserted just before it. A bucket macro has no write mask, so when the next
field's bucket row is the one that the previous insert writes, the shifted row
is forwarded into the copy that the next field modifies. The two eviction
reads of a slot always free room for a field of up to 32 bytes, because any
two entries take at least 64 bytes. Extra slots are taken by entries longer
than 32 bytes (two more verify or insert rows) and by evictions of more than
two entries.

Sizes
-----

Ring. An entry of L bytes takes ceil(L/16) rows, at least one, and L + 32
bytes of capacity. The row cost per byte of capacity is highest for L = 49
(four rows for 81 bytes), so a full table of 4,096 bytes takes at most
4,096 x 4/81 = 202 rows, within the 256 of a ring. The 32 bytes of overhead
per entry also bound a context to 4,096/32 = 128 entries, so entry numbers
modulo 256 in the bucket slots are never ambiguous within the live window.

Buckets. Each context has 64 buckets of four slots for names and as many for
name-value pairs, 256 slots for at most 128 entries.

Metadata. A record holds an entry's ring row and its name and value lengths
(8 + 12 + 12 bits). Two contexts share a 256x64 macro, 128 records each.

Latency and throughput
----------------------

The latency of a field is counted from the cycle of its last input beat's
transfer to the cycle of the transfer of the output beat that holds its first
representation byte. It must be at most 19 cycles on an idle block with the
planned eight Huffman lanes. With fewer lanes the aligned reads and the read
ahead are off and the worst field takes 22 cycles at four to seven lanes. The plan
reaches 10 for a field of up to 32 bytes and 14 for one of 64 bytes.

============================= ====================================================
cycle after the last beat     step
============================= ====================================================
1                             hashes and Huffman sizes final, static lookup
2                             slot cycle 0, bucket read
3                             hit select, metadata read
4 to 5                        verify rows read, static verify done
6                             insert decision, representation chosen
7 to 8                        prefix integers built, first staging row read
9 to 10                       output packer, first byte on ``m_sec_tdata``
============================= ====================================================

The RTL was traced in simulation with the latency trace bench
(``latency_trace_tb``) at commit 4637b62, the RTL of release 1.1. The bench
counts cycles as the bench's latency run does, one for each rising edge of
``clk``, with both transfers taken at the edge that samples them. Each entry
is the edge at which the named unit takes the field, counted from the edge
that takes its last input beat. Every field is sent alone on context 0 in
HPACK mode, as a section of one field, into a table that is far from full.

================================================================ ========= ========= ========= ========= =========
stage                                                            plain,    plain,    64 bytes, 64 bytes, colliding
                                                                 indexed   literal   indexed   literal   40 + 24
================================================================ ========= ========= ========= ========= =========
``u_ingest`` input register takes the last beat                  0         0         0         0         0
``u_ingest`` writes the field buffer, hashes final               1         1         1         1         1
``u_dynamic`` takes the field: slot cycle 0, bucket read         2         2         2         2         2
``u_dynamic`` slot cycle 1: hit select, candidate record read    3         3         3         3         3
``u_dynamic`` slot cycles 2 and 3: verify rows 0 and 1 read      4, 5      4, 5      4, 5      4, 5      4, 5
``u_static`` result                                              5         5         5         5         5
``u_dynamic`` extra slot: verify rows 2 and 3 read               \-        \-        6 to 9    \-        6 to 9
``u_dynamic`` decision in slot cycle 0                           6         6         10        6         10
``u_front`` takes the decision, ``u_reader`` reads the first row 7         7         11        7         11
``u_front`` pushes the first piece                               8         8         12        8         12
``u_sec_stream`` takes the first piece                           9         9         13        9         13
``u_huffman`` reads the row that completes the first word        \-        8         \-        8         12
``u_huffman.u_lanes`` length and prefix stages                   \-        9, 10     \-        9, 10     13, 14
``u_huffman.u_packer`` placement stage                           \-        11        \-        11        15
``u_packer`` window holds the first word                         \-        12        \-        12        16
``u_sec_stream`` forms the first beat                            9         13        13        13        17
``m_sec`` transfers the first beat                               10        14        14        14        18
margin against 19                                                9         5         5         5         1
================================================================ ========= ========= ========= ========= =========

The fields are a 14 + 15-byte field sent again (a dynamic full match) in the
first column, a new 12 + 18-byte field with a literal name in the second, a new
32 + 32-byte field in the fourth and the same field sent again in the third.
The colliding field has a 40-byte name and a 24-byte value that differ from
its pair candidate's only in value bytes chosen to keep the pair hash, so it
is sent with the candidate's name as a dynamic reference and inserted.

A literal's first beat holds the prefix bytes and the first whole 64-bit word
of its first string, or of the value where the literal name is too short to
fill the beat. ``u_huffman`` gives that word five cycles after the staging row
that completes it is read. An empty ``u_front`` hands the first string command
to the reader in the cycle that it takes the decision, so the first row is
read then. A value that starts inside a row is read in aligned items (Literal
staging), and its row is read ahead while the field is in lookup, so a first
word of five-bit codes needs two reads wherever the value starts.

In QPACK mode the decision of a field that closes its section leaves
``u_dynamic`` at once, as in HPACK mode. Its section prefix is written into
the decision register in slot cycle 3, before the next slot can load it, and
``u_front`` holds the prefix piece until the prefix is in. The prefix beat
therefore still follows the field line on ``m_sec``, and a closing field takes
the cycles of the same field in HPACK mode.

The bench's latency run searches the fields that set the latency, each sent
alone on an idle block: the value's offset within a staging row (0 to 7),
names and fields across every verify and staging step and the four size
classes, five-bit, six-bit and 30-bit codes and raw literals, literal and
indexed names, static and dynamic hits, misses and thirteen kinds of lookup
with failing pair and name candidates, zero to three evictions (three is the
most that an insertable entry of 96 bytes needs), HPACK and QPACK, and fields
that open, continue or close a section. Before each field the bench predicts
its lookup, form and evictions from the reference model, and checks them after
it. It times 2,404 fields, and none takes more than 19 cycles (bench's latency
run, ``FIGURE field_latency_cycles 19``). The counts
below are those of the sign-off command's run at seed 1. Each field's bytes
are drawn within its code class from the seeded generator, and at seed 0 one
field more takes 18 cycles and one fewer 19.

========== ======= ==========================================================
cycles     fields  fields that take them
========== ======= ==========================================================
10 to 15   1,779   indexed fields, and literals decided without an extra slot
17 to 18   555     literals decided after an extra slot
19         70      short literal names in an extra slot, with a value of
                   five- or six-bit codes
========== ======= ==========================================================

The fields at 19 cycles take an extra slot for three evictions, so their
decision comes at cycle 10, and their literal name codes to at most four
bytes in HPACK or five in QPACK. Their first beat then needs the value's first
word, whose command follows the name's by one cycle. At eight bytes a cycle
the lanes take the name and the value's first 13 bytes in no fewer than two
items after the name's own, so the word is complete at cycle 13 and the beat
leaves at 19. A cycle of margin for these fields needs the value's first
bytes before the decision, or a section stream that fills its first beat from
part of a word. The latency trace bench gives them as below, traced at commit
4637b62.

======================================================== ======= ======
field                                                    cycles  margin
======================================================== ======= ======
7 + 24 bytes, static name, value of five-bit codes       14      5
QPACK, 12 + 18 bytes, new, closing its section           14      5
QPACK, 40 + 24 bytes, colliding, closing its section     18      1
64 bytes, new, three evictions from a full table         18      1
39 + 25 bytes, colliding, value of five-bit codes        18      1
4 + 58 bytes, new, three evictions, five-bit value       19      0
======================================================== ======= ======

The latency goal was reached in three steps. A closing QPACK field's decision
was made to leave before its section prefix (commit 456ecbf, 22 to 19 cycles
for that field). The first string command was taken from the decision as
``u_front`` takes it (commit fab2401), which brought the colliding 39 + 25-byte
field from 20 to 19 cycles but left short literal names at 20. The read ahead
and aligned items (commits d93456f and daca1b8) brought every field to 19 at
most.

A capacity reduction that a section applies evicts entries two a slot before
the section's first field is decided, because the entries' sizes are read from
the metadata macro one record a read. From a full table of 4,074 bytes reduced
to 64 the field takes 250 cycles in HPACK mode, and 254 in QPACK mode. This is
table maintenance that software orders through the registers, not the work of
a field, so the latency run times it apart (``FIGURE
capacity_change_latency_cycles 254``) and it is not in the field latency
figure. Size updates and capacity changes that evict nothing take the latency
of the same field without them.

A single HPACK context sustains a field every four cycles for fields of up to
32 bytes with eight Huffman lanes, where the field's representation also takes
at most 32 bytes, as header text does. A field that does not compress gives a
representation of up to 35 bytes, and the 64-bit output then bounds its rate.
In QPACK mode the same rate holds for fields that are not inserted, and
each section's prefix takes one more beat of the section stream. A QPACK
field that is inserted puts its literal on both streams, and the
32-bit encoder stream then bounds the rate at four bytes a cycle. The Huffman
lane count ``HUFFMAN_LANES`` is a parameter of the package (planned 8,
accepted 4 to 8), and the workload's rate is scaled to eight lanes for its
goal.

Clocks and resets
-----------------

============ ================================================== ========= =========================
clock        source                                             period    domain
============ ================================================== ========= =========================
``clk``      port ``clk``                                       1.0 ns    every unit but u_regs' bank
``axil_clk`` output of u_regs' clock gate, enabled by           2.0 ns    AXI4-Lite registers
             ``axil_clk_en``
============ ================================================== ========= =========================

Both clocks hang on one tree. The register clock rises on every second rising
edge of ``clk`` and falls on the next falling edge, and paths between the two
domains are timed as synchronous paths of 1.0 ns. No path needs a multicycle
or false-path exception. Every clock gate is an ICG cell behind the wrapper
``hce_clock_gate``, with its test enable on ``scan_en``, so in shift mode
every gate is on and ``axil_clk`` is not defined.

================ ================== ========== ===================================================
mode             constraints        clocks     case analysis
================ ================== ========== ===================================================
``func``         constraints/func   clk,       ``scan_en`` = 0
                                    axil_clk
``shift``        constraints/shift  clk 10 ns  ``scan_en`` = 1, ``rst_n`` = 1, ``axil_rst_n`` = 1
================ ================== ========== ===================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Cells and
nets are derated by 5% early and late, and the macros by 10%, because their
Liberty views are typical only. Every figure that rests on the macro views is
an estimate.

Port budgets
------------

============== ========== ======================== =====================================
interface      clock      external delay           note
============== ========== ======================== =====================================
``s_field_*``  clk        450 ps, both directions  ``s_field_tready`` is an output
``m_sec_*``    clk        400 ps, both directions  ``m_sec_tready`` is an input
``m_enc_*``    clk        550 ps, both directions  consumer across the die
``s_axil_*``   axil_clk   1.0 ns, both directions
others         clk        45% of the period        ``rst_n``, ``axil_clk_en``
``axil_rst_n`` axil_clk   900 ps                   45% of the base grade's 2 ns
scan           clk        20% of the shift period  shift mode
============== ========== ======================== =====================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
5 fF. The stream and register ports are driven from flops and feed little
logic ahead of their first flop, so each port path fits its budget.

Floorplan
---------

The outline is an L, a bounding box of width W and height H = W/2 with its
northeast corner of 0.4W by 0.5H removed for the connection-state cache. The
core sits 1.08 um inside the die on every edge, on 0.27 um rows and 0.054 um
sites. W = 2H is whole sites for any row count, and so is 0.4W, but 0.5H is
whole rows only for an even row count, so the notch's edge lies on a row
boundary only then. The floorplan check holds the outline to the settings, the
rows and sites of the DEF to it, and fails an odd row count.

Up to release 2.1 the outline was the one sized at the RTL freeze for 52% of
the core (die 278.640 x 140.400 um, bounding box 39,121.1 um\ :sup:`2`, the
specification's ceiling). Release 3.0 recovers area, because the block is
paid four times on the SmartNIC: its outline has 470 rows, 15.6% under the
freeze's bounding box. 472 rows would give 33,312.4 um\ :sup:`2`, over the
target of 33,250 um\ :sup:`2`.

======================== =========================================
quantity                 value
======================== =========================================
core W x H               253.800 x 126.900 um (4,700 sites, 470 rows)
core notch               101.520 x 63.450 um (1,880 sites, 235 rows)
core area (L)            25,765.8 um\ :sup:`2` (62.02% utilization)
core bounding box        32,207.2 um\ :sup:`2`
die W x H                255.960 x 129.060 um (core margin 1.08 um)
die notch                101.520 x 63.450 um
die area (L)             26,592.8 um\ :sup:`2`
die bounding box         33,034.2 um\ :sup:`2`
======================== =========================================

The floorplan check holds the utilization at the floorplan (cells with scan
flops and macros over the core's L) within one point of a reference. Up to
release 2.1 the reference was the freeze's 51.80%, in the freeze's outline.
Release 3.0's outline is 15% smaller and release 2.1's netlist takes 62.02% of
it, so the reference becomes 62.02%, that of the unchanged netlist in the new
outline. The check still catches RTL that grows or shrinks the logic by more
than a point, about 258 um\ :sup:`2` of cells.

::

   y=H      +------+------+-----+-----+------+------+----+
            |  T0  |  T1  | M0  | M1  |  T2  |  T3  |regs|   notch
            |      |      |     |     |      |      |    |<- s_axil_*, axil_clk_en, axil_rst_n
   y=H/2    |      |      | NB  | PB  |      |      |    +--------------------------------+
   y=H-84   +------+------+-----+-----+------+------+    |                                |
    west    |  ingest   static   dynamic-table control  repr |  Huffman lanes   S   packer  |
    pins    |                                            |  S: staging macro at x = 200   |
   y=0      +--------------------------------------------+--------------------------------+
                         south pins: m_sec_* from 0.35W, then m_enc_* to 0.95W

The eight dynamic-table macros stand in one row along the north edge of the
west part, from y = H - 84 um, with the metadata macros stacked above the
bucket macros so that the buckets lie nearest the control logic. Every signal
pin of these macros is on one long edge, so the row is 6 x 16.72 + 3 x 12 +
2 x 2 = 140.3 um wide: macros in mirrored pairs, their pins facing a shared
channel of 12 um, and backs 2 um apart. The channels hold about five hold
buffers for each of the 992 macro inputs. The row cannot shrink, and it cannot
move into the arm, which is 63.45 um tall against the 88 um that a table macro
or a stacked pair needs with its halos. So the whole cut comes out of the
logic, whose placeable area falls from 19,424 to 14,614 um\ :sup:`2` (halos left out).

The register unit keeps a fenced column between the row's halo and the notch
edge, 8.88 um wide and 84 um tall, where the AXI4-Lite pins are. These pins
stop 0.072 um short of the notch edge, the M4 spacing to wide metal, because
the router counts the notch as an obstruction. The south band under the row
is 42.8 um tall, and every west pin lies in it, because the macro row blocks
M1 to M4 above it. The field flows west to east along the south band, and the
Huffman lanes, packer and staging macro fill the arm under the notch, next to
the south output pins.

The staging macro draws the most current of the arm. It is centred on the VSS
feed point at (200, 40) um, between the VDD feed columns at x = 180 and
220 um. At 255.96 um the die no longer reaches the VDD column at x = 260 um, so
the arm's easternmost VSS point at x = 240 um, where the macro stood up to
release 2.1, has a VDD column on its west side alone, and a macro there was
estimated at about 18 mV of drop against the 17.5 mV limit.

Each region's cells in release 3.0's layout (commit d1d9563), placed (stage
``9_detail_place``) and final, taps and fill left out, from
``scripts/region_budget``. Cells placed under no unit are the repairs' buffers
and the spares. The same regions of release 2.1 held the logic at 40.0%
placed and 42.6% final.

========== =========== ========== ========= ======= ======= ===== ===============================================
region     x (um)      y (um)     placeable placed  density final units placed (um\ :sup:`2`)
========== =========== ========== ========= ======= ======= ===== ===============================================
south band 1.1-153.4   1.1-43.9   6,279.5   3,445.1 54.9%   59.6% dynamic 1,307, ingest 907, repr 573, static 292
channels   1.1-143.4   43.9-128.0 1,520.4   924.3   60.8%   68.6% dynamic 633, ingest 184
registers  143.4-153.4 43.9-128.0 837.7     204.7   24.4%   26.3% registers 169
arm        153.4-254.9 1.1-64.5   5,976.7   3,180.7 53.2%   54.8% Huffman 1,996, repr 919
logic                             14,614.3  7,754.7 53.1%   56.6%
========== =========== ========== ========= ======= ======= ===== ===============================================

The plan put ingest, the static matcher, the dynamic-table control and the
front of the representation builder in the band and channels, at about 55%
and 60%, and the Huffman unit with the representation builder's stream end in
the arm at 55%. The placer keeps a target density of 62%. The repairs after
placement and the clock tree add about 520 um\ :sup:`2`, mostly buffers in
the band and channels.

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test. Later changes, each with its reason, are the latency changes
after release 1.0 (the latency limit), the metal-programmable version field of
release 1.2 (the review of release 1.1, which asked for a base that a metal
change can fix) and the framing check of release 1.3 (the same review, which
found ``tkeep`` and ``tlast`` unread), and the memory clock gates of release
2.1 (the power target). The framing check is carried by spare cells in metal
alone and leaves the outline and the placed cells of release 1.2. Release 3.0
keeps release 2.1's RTL.

Layout stages after placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ============================================================
stage                work
==================== ============================================================
scan stitching       16 chains by location, ``scan_en`` on a buffer tree
clock tree           one tree from ``clk``, repair of setup and hold
global routing       M2 to M7, repair on the global routes, antenna check
detailed routing     M2 to M7, then extraction
ECO                  hold on the routed wires, nets at router markers routed again
fill                 filler cells in every gap of the rows
GDS                  the kit's drawn cells merged into the routed DEF
==================== ============================================================

The chains are stitched after the first global placement. Each of the first
15 chains runs east through the southern half of a band of flops and back
west through its northern half, and the 231 flops of ``axil_clk`` share the
last chain with the core flops nearest to them, so that a chain crosses
between the clocks at most once. The chain order is written with the layout.

The tree carries the ``axil_clk`` branch, every clock gate and the clock pins
of the memories, which hang on leaves of the register tree. Its skew is
bounded to 30 ps. Timing is then repaired at the slow and the fast corner in
one session, with the constraints read again so that the port delays follow
the tree.

The memories have no drawn view, so each enters the GDS as a placeholder cell
that holds only its outline on the boundary layer. Their pins are taken from
the LEF, and integration replaces the placeholders with the memories' own GDS.

Metal stack and power
---------------------

The product's stack ends at M7, so the kit's technology LEF is cut at build
time by removing V7, M8, V8, M9, V9 and Pad and every via and via rule on
them, and the flow and sign-off use that LEF. Signals and supply both stop at
M7. The grid has M1 and M2 rails on every row and M5 vertical straps of
0.12 um at a pitch of 2.7 um. Each macro has M5 straps of its own, 0.504 um
wide at a pitch of 2.16 um, that land on its M4 supply pins. M6 horizontal and
M7 vertical straps of 0.544 um come in VDD and VSS pairs at a pitch of 8.1 um.
The macro row draws about two thirds of the power, so seven more M6 pairs lie
between these from y = 71 um to y = 120 um. They end at the row's east halo,
because across the register unit's column they took the grid's share of the
M6 tracks over logic to 20.2%. The SoC feeds each rail on M7 at
points of a 40 um square array, with the VSS array offset by 20 um from the
VDD array. A feed point over a macro that lies between two M6 crossings of its
rail gets an M6 landing of its own rail through it, across the macro and its
halo, with cut arrays up to the M7 strap and down to the macro's M5 straps.
Without it the point's whole current runs along the M7 strap to the nearest
crossings. Only the staging macro's VSS point is such a point. The grid may
take at most 20% of the M6 and M7 tracks over logic, and more over the macro
row, where few signals pass.

The static drop must be within 2.5% of the supply on each rail at the typical
corner, with 3 mW for each 256x128 macro, 2 mW for each 256x64 macro and
1.5 mW for the two-port macro, on top of the workload's cell power.

Test
----

Full scan uses 16 chains of about 600 flops, all on ``clk`` and its gated
branches. Flops are swapped for SDFH scan flops after the floorplan and
stitched by location after the first global placement, and ``scan_en`` gets a
buffer tree. Clock gates are instantiated through the wrapper where the RTL
has a wide enable (each table context, each Huffman lane group, the register
bank), and inferred by synthesis elsewhere.

Spare cells and metal changes
-----------------------------

The base layers of a release carry spare cells, so that a functional fix after
the base masks are made needs new metal and via masks only. Spares stand in
26 islands. 18 lie on a grid of 30 um over the logic, each moved to the nearest
place within 11 um where its four rows fit, and 8 more stand in the densest
part of ingest, the dynamic-table control, the representation builder and the
register unit, two for each. No island lies within 4 um of a macro, in the
12 um mouth of a channel between macros, or over the notch. Every island holds
every kind, so the fix of a unit finds each kind close by.

======== ======================= ========== =====
kind     cell                    per island total
======== ======================= ========== =====
inverter INVx1, INVx3            3, 1       104
buffer   BUFx2, BUFx4            1, 1       52
NAND2    NAND2x1                 2          52
NOR2     NOR2x1                  2          52
AND      AND2x2, AND3x1          1, 1       52
OR       OR2x2, OR3x1            1, 1       52
AO, OA   AO21x1, OA21x2, AO22x1  1, 1, 1    78
AOI, OAI AOI21x1, OAI21x1        1, 1       52
XOR      XOR2x1, XNOR2x1         1, 1       52
flop     SDFHx1 (LVT)            1 to 3     51
tie      TIELOx1                 about 6    171
======== ======================= ========== =====

The mix follows the one fix known at the base's hand-off, the field input's
framing check of release 1.3. Its RTL, synthesized on a branch and mapped onto
these kinds, took 103 gates and 17 flops: 31 inverters, 17 AND and 17 OR gates,
22 AO, OA and AO22 gates (AO22 serves as the multiplexer, which the library
lacks), 8 XOR and XNOR gates and 8 NOR and OAI gates. The 546 spare
gates are 1.1% of the synthesized cells and hold about five fixes of that
size, since a fix draws on the islands near its logic and leaves the rest.
Islands in the densest units have three flops and the others one. Islands of
the register unit have none, because ``clk`` sinks at its fence, which is
clocked by ``axil_clk``, made the tree two levels deeper and added about
50 ps of insertion delay. The 51 flops cover the framing check's 17 three
times over. The spares take 77.6 um\ :sup:`2`, 1.0% of the standard-cell
area. Release 3.0's smaller logic area puts the grid at 30 um, against 34 um
in the freeze's outline, so that it still holds 18 islands.

Each spare's inputs are tied low through tie cells of its island, at most
eight pins to a tie cell, and its output is open. Spares and their ties are
placed after the scan chains are stitched, fixed in place, and held from
repair by dont_touch. Spare flops have their clock pin on ``clk`` before the
tree is built, so that they are sinks of the tree and a flop taken later needs
no change to it. They are held only after the tree is built, since a held sink
stops the tree builder. Spare flops stay outside the scan chains, with SE and
SI tied low. A flop taken later has only its D and QN rewired, so it can never
break a chain or change the chains' lengths and their shift test. A flop taken
from the spares is therefore not scan-tested, and each metal change states how
many it takes.

The flow reports, for each kind, the largest distance from any logic cell to
the nearest island that holds that kind (Manhattan, from the cell's centre to
the island's). It is 105.4 um for every kind, since every island holds every
kind, and the cells that set it lie at the head of the macro channels. The
spares' stage writes their list (instance, kind, island and lower-left
corner) to ``doc/spares.csv`` by ``make spare-list``, and the final layout is
checked against that list.

The version field of ID is metal-programmable. Each of its eight bits has a
TIEHI and a TIELO cell placed side by side, both kept through synthesis and
layout, and the bit's net is driven by the one that gives its value. A metal
change moves the net to the other tie.

A metal change is made on a copy of the routed base, which is rebuilt from
its own commit. The changed RTL is synthesized, and the patch is the fan-in of
the registers, clock-gate enables and outputs whose function changed, cut
wherever a net of the base computes the same function or its complement.
Random values of the registers and inputs propose the changed points and the
cuts, and an SMT solver proves every cut and every unchanged register of the
units whose RTL changed, since a rare condition such as a wide address
compare can hide from random values. A version bit moves to its other tie
before the patch is taken. The patch is mapped onto the spare kinds alone,
each cell takes the free spare of its kind nearest its drivers and loads, and
the choice is then refined to shorten the patch's nets. Only the nets that
gain or lose a pin are routed again, on M2 to M4, and the patch is cut at nets
that the base wires on M6 or M7 only where nothing else serves, so that those
masks change as little as they can. Timing can then be repaired only with
spares and metal, because the base layers fix every cell's size and place. A
path that misses hold gets free spares in series ahead of its flop: buffers,
OR and XOR gates with their other inputs left tied low, or pairs of inverting
gates. An input that the change reads for the first time enters through the
free spare buffer nearest its pin, as every input of the base enters through a
buffer. The change is checked for moved or changed cells, and the layers that
it touched are listed against the base.

The 1.1 GHz grade
-----------------

The block has a second, faster grade: the same function, cycle counts,
outline, pins and metal stack, with ``clk`` at 909 ps (1.1 GHz) and
``axil_clk`` at 1,818 ps (550 MHz). The port budgets stay those of the
specification in picoseconds (450 ps on ``s_field_*``, 400 ps on ``m_sec_*``,
550 ps on ``m_enc_*``, 1,000 ps on ``s_axil_*``, 900 ps on ``axil_rst_n`` and
450 ps on the other ports),
since the wires outside the block do not speed up with the clock, so the block
absorbs the whole shortening of the period on its side of each port path. The
macro power of the drop analysis scales with the clock (3.3, 2.2 and 1.65 mW),
and the drop limit stays 2.5% a rail. One layout, built for 909 ps, passes
the sign-off command at both grades (levels ``bunting_hce_1100`` and ``bunting_hce``), so that a
part that meets the faster grade meets the specification's too. The
constraints differ between the grades in the period alone: ``constraints/func``
reads ``CLK_PERIOD_PS``, which each grade's sign-off configuration sets in its
functional mode and the flow sets for the grade that it builds, and stops when
it is unset. ``axil_clk`` follows as every second pulse of ``clk``.

Measurements
~~~~~~~~~~~~

Release 1.2's routed layout (commit 1db935d, the sixth whole run) was timed
with the 909 ps constraints and analysed for drop with the grade's macro
power and workload (``signoff run signoff/bunting_hce_1100.toml --only
timing,power,ir`` on that layout, and the flow's own timing of it at each
corner with the sign-off parasitics, ``flow/grade_timing.tcl``). The endpoints
within 150 ps of a miss were sorted into classes by ``scripts/path_summary
--classes``, which also splits a path that starts at a memory or a flop into
its clock-to-output and the logic after it.

=================================== ========= ======== ====== ======== ========
class (start to end)                failing   worst    levels clk to Q logic
                                    endpoints (ps)            (ps)     (ps)
=================================== ========= ======== ====== ======== ========
packer's head count to the section  391       -45.2    26     65.8     813.9
and encoder stream residuals
metadata or table memory read to    266       -39.6    25     239.8    637.7
the dynamic table's compare, hit
select and need (read cycle)
dynamic table's context select to   15        -33.2    28     61.2     792.7
need, distance and modulo
Huffman reader's commands and       18        -32.0    17     93.7     770.7
output
static table search                 4         -22.8    28     62.0     790.1
Huffman lanes' offsets              6         -10.7    18     82.7     758.7
ingest (order and pair hash to the  0         +0.7     26     62.1     754.7
contexts)
register unit at 1,818 ps           0         >+150
port paths at their budgets         1         -0.7     10     0        209.6
=================================== ========= ======== ====== ======== ========

The sign-off run on release 1.2 at 909 ps gave -43.0 ps of setup slack at SS
(684 of 18,403 endpoints missing, 10.76 ns in all), +6.5 ps of hold at FF,
68.79 mW at TT for a workload run at 909 ps, and a static drop of 17.6 mV
(2.51%) on VDD at the staging memory and 12.8 mV (1.83%) on VSS: VDD failed
its limit of 17.5 mV. The port paths' worst slacks were +96.8 ps (``s_field``
in) and +181.9 ps (out), +100.4 and +160.8 ps (``m_sec``), +43.9 and +68.6 ps
(``m_enc``), +201.0 and +473.3 ps (``s_axil``), and -0.7 ps from ``rst_n`` to
a context's clock gate. Release 1.2 has no framing check, so its STATUS
decode is measured on the new layout alone (below). Hold at FF was +6.5 ps
on the scan-shift hops, as at 1.0 GHz.

Area
~~~~

Synthesis at 909 ps, with the framing check in the RTL, gave 46,944 cells and
7,281.0 um\ :sup:`2` with scan flops (52.29% of the core at the floorplan),
against 47,690 cells and 7,281.8 um\ :sup:`2` for release 1.2 at 1.0 ns: its
estimate has ideal clocks and wires by fan-out, and it maps the same logic
either way; the 17 framing registers are among its 8,564. The grade's area
comes in the layout's repair: 54.12% of the core placed, taps, repairs and
spares included, in the first build at 909 ps (54.07% in the released
layout), against 53.88% for release 1.2. The floorplan check's
allowance therefore stays one point either way of the freeze's 51.80% at the
floorplan: the measurement is 0.49 points over it, and the placed share
0.24 points over release 1.2's.

Fixes by class
~~~~~~~~~~~~~~

Every class misses by at most 45 ps, about 5% of the period, with 25 to 28
levels of ordinary gates or a memory's 240 ps read and 22 to 25 levels after
it. No path is a long wire: the worst stages are 45 to 90 ps cells (AO, OA and
full adders) at modest fan-out. So each class is fixed at its cause by the
layout's repair at the grade's period: threshold voltage (within the 35%
SLVT share, against 10.6% in release 1.2) and sizing on the critical cells of
each class, at the placement and again after the clock tree and global
routing. No RTL change, useful skew, macro move or new pipeline stage was
needed: the placed layout at 909 ps had -1.5 ps of setup slack on estimated
wires, and the routed layout of the eighth whole run (commit 9ea1631) has
+35.2 ps at SS in the sign-off timing. Every class has margin there (the
flow's timing of that layout with the run's parasitics, ``flow/grade_timing.tcl``):

=================================== ======== ====== ======== ======== =====================================
class                               worst    levels clk to Q logic    fixed by
                                    (ps)            (ps)     (ps)
=================================== ======== ====== ======== ======== =====================================
packer to the stream residuals      +31.9    28     62.0     751.0    repair: Vt and size
read cycle (memory to memory,       +44.4    22     239.8    499.4    repair: Vt and size
compare and hit select)
dynamic table's context select      +39.8    23     62.2     707.8    repair: Vt and size
Huffman reader's commands and       +45.6    32     59.7     715.6    repair: Vt and size
output
static table search                 +48.5    26     59.6     725.5    repair: Vt and size
Huffman lanes' offsets and needs    +40.1    21     101.4    697.6    repair: Vt and size
ingest                              +52.0    19     94.1     671.8    none needed
register unit at 1,818 ps           +175.0   14     0        520.0    none needed (``s_axil_awaddr`` to
(worst input path)                                                    a capacity register)
port paths at their budgets         +32.8    9      0        220.9    repair: Vt and size (``m_enc_tready``
                                                                      to the encoder stream's spare slot)
=================================== ======== ====== ======== ======== =====================================

The other port interfaces' worst slacks are +134.6 and +148.7 ps on
``s_field`` (in, out), +142.8 and +186.3 ps on ``m_sec``, +100.1 ps on the
``m_enc`` outputs, +421.0 ps on the ``s_axil`` outputs and +51.2 ps on the
resets and clock enable. The SLVT share rose from 10.6% to 16.2% of the
cells. On the worst packer path, 23 of the cells that the report lists (its
clock tree included) are SLVT, against 7 on the same class's worst path of
release 1.2 at 909 ps.

Drop
~~~~

The staging memory is fed from VDD points 17 and 23 um away, since no VDD
point of the SoC's array lies over it, and at 909 ps its drop rose to 17.6 mV
on release 1.2. The drop map showed the logic beside the memory at about
12 mV, so 5.5 mV is spent between the grid and the memory's own M5 straps and
the rest in spreading its current through the mesh. The feed points are the
SoC's and stay, and the staging memory stays where the Huffman unit needs it.
VDD straps of the block's own metal now cross the memory in the two gaps
between the grid's M6 over it nearest its centre: five straps of the grid's
0.544 um at its spacing, from the nearest VDD M7 strap west of the memory's
halo to the nearest east of it, with cut arrays to each VDD M7 strap that they
cross and to each VDD M5 strap of the memory under them (``staging_straps`` in
the flow settings). Over the memory they take no track of the logic, and
beyond its halo they reach 3.4 um and 1.0 um over logic to the M7 straps.
In trials on the routed layout at 909 ps the worst VDD drop fell from 17.7 mV
without the straps to 16.4 mV with them; straps that ran on to the feed
columns 17 and 23 um away gave 16.2 mV, but took the grid's share of the M6
tracks over logic to 20.5%, over the limit of 20%, which the packer's and the
SRAM buses' wiring needs. Straps of 2 um gave the same drop and broke the
kit's M6 width rule (0.64 um across), so the straps keep the grid's width. The
share of M6 over logic is 20.0% and of M7 17.7% with the straps.

Hold
~~~~

The repair for setup raises the SLVT share, which speeds up the short paths
too. The worst hold paths are still the scan-shift hops between neighbouring
flops (QN to SI, one level), timed in both modes, and the hold repair of the
routed layout pads them to the same margin as at 1.0 GHz: the sign-off
figures are in the record of the whole run. The hold margin of the clock-tree
and routing stages (5 ps at both corners) is unchanged. Since the power
recovery the routed stage's last hold repair keeps 3 ps instead of 0: the
hops are timed in the functional mode too, where they read 1.8 ps better than
in the shift mode, and the flow's timing read the worst hold 0.5 ps better
than the sign-off's, so the margin is that spread rounded up (worst hold
+3.8 ps in release 2.0, +7.7 ps in the new base, both at FF).

Clock
~~~~~

The clock tree is built as for release 1.2: one tree from ``clk`` with the
register unit's gated ``axil_clk`` branch, a skew target of 30 ps, clock
wires on M4 to M7 and the tree's estimate of M5 resistance. Its insertion
delay at SS, about 322 ps, is a third of the new period, and it does not
shorten any path, since launch and capture both pass through it. What the
period constrains is the spread: the clock check holds the registers on port
paths within 5% of the period or 30 ps of the mean, 45 ps at 909 ps, and the
tree's skew target of 30 ps keeps them within it. No useful skew was needed.

Spare plan and metal changes of the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare islands, their mix and the metal-programmable version field are
those of release 1.2 (Spare cells and metal changes): 26 islands, 546 spare
gates, 50 spare flops outside the scan chains and 170 tie cells. ID's version
stays 02, since the function is that of release 1.3. The framing check is
now in the RTL, so its 17 registers are ordinary scan flops: the 8,564 scan
flops stand on 16 chains of 535 and 536 flops, and the spare flops stay apart.

A typical metal change of this base touches M1 to M4 and V1 to V3 for the
spares' pins and the new wiring, which the change stage keeps on M2 to M4.
It touches M5 and V4 as well where a net that the change must read or rewire
is wired on M5, because the router takes such a net's whole route up and
routes it again below M5. M6, M7, V5 and V6 are held: the patch is cut at a
net wired on M6 or M7 only where no other net serves. The change stage
(``make change``) holds a test change to this list of nine masks
(``change_layers`` in the flow settings, ``make change-layers`` in CI): ID's
version to 03 and a summary bit of the framing faults in STATUS[31] took 3
spare gates and one tie move, routed 14 nets again and changed M1 to M5 and
V1 to V4, M5 and V4 on four nets of the register unit that the base wires
there (``make change-layers`` on the layout of commit 9ea1631). Keeping such a net's
wiring above M4 and reconnecting it below was tried by leaving its wiring in
place for the router; the router took it up all the same, so that is not
done, and a change that must read or rewire a net wired on M6 or M7 would
change those masks too. The layout of the mended RTL (release 3.1) wires
``u_regs._0171_``, which the test change must read, on M6, so there the test
change also changes M6 and V5 and ``make change-layers`` fails. The stage and
its test change stay in the tree, out of CI, and keep to the nine masks on
release 3.0's layout (CI of commit 6ee1b3e).

Build
~~~~~

The layout is built from the RTL of this tree at 909 ps: synthesis, the
flow's setup repair after placement, the clock tree and global routing, and
hold repair on the routed wires, all read the constraints with
``CLK_PERIOD_PS`` = 909 (``layout_period_ps`` in the flow settings). The
routed database's last stage repairs hold and reroutes the nets at router
markers, as a scripted ECO stage. Both grades' sign-off runs judge the one
final layout: ``signoff/bunting_hce_1100.toml`` with the workload run at
909 ps (``+period_ns=0.909``) and ``signoff/bunting_hce.toml`` with the
specification's 1.0 ns. ``design.json`` keeps the specification's period.

Power
-----

Four encoders sit on the SmartNIC, so the block's power is paid four times.
Release 2.0 draws 68.98 mW at TT in the workload at 909 ps and 62.87 mW at
1.0 ns. The base after it is built for the same two grades, in the same
outline, pins and stack, with the same function, cycle counts and port
budgets, and draws at least 20% less in the workload at each grade: at most
55.2 mW at 909 ps and 50.3 mW at 1.0 ns. The sign-off's power check adds the
specification's memory power (3.3 mW for each 256x128 memory, 2.2 mW for each
256x64 and 1.65 mW for the two-port at 909 ps; 3.0, 2.0 and 1.5 mW at 1.0 ns)
to each memory, in the total and in the drop analysis alike: 23.65 and
21.5 mW that no change of the design moves. The 20% of the total is therefore
about 31% of what the design can change, and every power table below gives
that fixed power as a row of its own.

Measurements
~~~~~~~~~~~~

Release 2.0's layout (commit 2b5b4b6) was measured at both grades on the
grade's workload (context 0 alone, 2,000 fields) and on the bench's throttled
mixed run (``random_mixed``, seed 3: every context, 20% input gaps, the
section and encoder streams ready 70% and 40% of cycles, 1,208 fields), each
by the sign-off's power check with that run as its workload (``make
power-measure``), and the memories' enable shares were counted on the RTL
over the same runs (``make memory-shares``). The record of that measurement
gives each method and each unit's figures. In mW at TT:

========================================== ======== ======== ======== ========
group                                      909 ps   909 ps   1.0 ns   1.0 ns
                                           workload mixed    workload mixed
========================================== ======== ======== ======== ========
memories, the specification's fixed power  23.650   23.650   21.500   21.500
memories, clock pins                       29.560   29.560   26.900   26.900
memories, other pins and leakage           1.401    1.319    1.379    1.304
clock tree, buffers and clock gates        4.100    4.026    3.731    3.663
registers, clock pins                      3.618    3.493    3.292    3.178
registers, other                           1.105    0.979    1.006    0.891
combinational logic                        5.399    4.876    4.913    4.437
standard cell leakage                      0.144    0.139    0.144    0.139
total                                      68.977   68.041   62.865   62.013
========================================== ======== ======== ======== ========

The kit's memory models draw 1.345 pJ on each edge of each clock pin, enabled
or not: 2.956 mW a pin at 909 ps and 2.690 mW at 1.0 ns, on ten pins, all on
the ungated ``clk``. The workload takes 4.19 cycles and 262.9 pJ a field
(the bench's own figure, from field 200 on, is 4.00 cycles), the mixed run
5.44 cycles and 336.5 pJ. The mixed run carries 23% fewer fields a cycle and
still draws 98.6% of the workload's power. Share of the cycles in which each
memory is enabled (read or written), in %:

=================================== ======== =====
memory                              workload mixed
=================================== ======== =====
name and pair bucket memories       46.7     35.9
metadata memory, contexts 0 and 1   76.4     21.0
metadata memory, contexts 2 and 3   0        26.1
table memory of context 0           46.0     3.8
table memories of contexts 1 to 3   0        6.8 to 9.4
staging memory (read, write)        59.0,    45.9,
                                    68.1     56.2
=================================== ======== =====

Fixes by group
~~~~~~~~~~~~~~

========================= ============================== ============================== =====================
group, 909 ps workload    cause                          fix                            proof
========================= ============================== ============================== =====================
fixed memory power,       the specification's figure     none: no change of the design  none needed
23.65 mW                  per memory
memory clock pins,        every pin clocked in every     a clock gate on each memory    the gate property on
29.56 mW                  cycle; four memories are never clock pin, open in every cycle the RTL (make
                          enabled in the workload, the   in which its memory may be     gate-proof); other
                          busy ones 47% to 92% of cycles enabled; expected about 11.8   logic equal to release
                                                         mW from the idle memories and  2.0's RTL (make
                                                         7 to 8 mW from the busy ones'  equiv-release-2.0)
                                                         idle cycles, less the gates'
                                                         own power
memory pins and leakage,  the kit's memory leakage,      none: the memories have no     none needed
1.40 mW                   0.129 mW each                  power-down mode
clock tree, 4.10 mW       the trunk to 8,392 sinks;      unchanged; the memory gates    the whole run's
                          495 register clock gates from  add ten leaves                 clock report
                          synthesis
registers, 4.72 mW        7,151 of 8,564 flops already   unchanged: see Register clock  the equivalence of
                          behind synthesis's gates; the  gating below                   the netlist with the
                          rest load in every cycle                                      RTL
combinational, 5.40 mW    the packer, lanes and dynamic  none: no idle logic toggles    none needed
                          table at work                  without a gated register
                                                         before it
cell leakage, 0.14 mW     16% SLVT cells                 none                           none needed
========================= ============================== ============================== =====================

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each of the ten memory clock pins has its own gate, an instance of the
clock-gate wrapper ``hce_clock_gate`` with the kit's ``ICGx1_ASAP7_75t_L``:
``u_name_bucket_gate``, ``u_pair_bucket_gate``, ``g_meta_gate[0..1]`` and
``g_table_gate[0..3]`` in ``u_dynamic``, and ``u_literal_read_gate`` and
``u_literal_write_gate`` in ``u_huffman`` for the staging memory's read and
write clocks. A gate passes the clock in the cycles in which its enable is
high at the rising edge, and its test enable is ``scan_en``.

The exact enables are late: a table or metadata memory's insert enable comes
from the insert decision, taken in cycle 0 as verify row 1 leaves the memory;
a verify enable in cycle 2 depends on that cycle's metadata read; the staging
memory's read enable is the reader's issue, which depends on the command that
the representation unit hands over in the cycle of the decision. The classes
that hold these paths had 40 to 46 ps of slack at 909 ps, and a copy of such
an enable registered a cycle ahead cannot exist, since it depends on that
cycle's read data. So each gate opens on a wider enable decoded from flops
alone, a superset of the chip enable, and the exact enable stays on the
memory's own enable pin:

======================== =================================================================
gate                     open when
======================== =================================================================
name bucket              the sweep after reset; slot cycle 0 with a field waiting in front
                         of the manager, offered by ingest, or in its prologue; slot cycle
                         2 with a fresh commit (the previous insert's name bucket write)
pair bucket              as the name bucket, with slot cycle 3 for the pair bucket write
metadata memory of a     a lookup field of that pair in slot cycle 0 past its prologue with
context pair             its static result and no commit pending (the insert's record
                         write), in cycle 1 as a main or extra-name slot (the candidate's
                         record read), or in cycles 2 and 3 while evictions may be needed
table memory of a        a lookup field of that context in slot cycle 0 as above (row 0 of
context                  the insert) or in cycles 2 and 3 with a verify target (the verify
                         rows); a commit of that context in cycle 0 while its rows wait, or
                         in cycle 1 with the rows still to write (rows 1 to 3)
staging memory, read     a command queued in the reader, a decision or a held command in
                         the representation unit that may hand one over in this cycle, or
                         a value hint that the reader may read ahead
staging memory, write    ingest's registered write enable itself, which is already a flop
======================== =================================================================

A gated memory sees no clock edge where the ungated memory saw one with its
enable low. The memory models keep their contents and output in such a
cycle, so the gated and the ungated block agree in every output as long as
each gate is open in every cycle in which its memory is enabled, in both
modes and from the first cycle after each reset. ``make gate-proof`` proves
that property on the RTL: it reads and flattens the design with the kit cells
and memories as empty boxes, finds for each memory clock pin the gate that
drives it (failing on a pin that no gate drives, a test enable other than
``scan_en`` or a count other than ten), and proves with the SAT solver of the
synthesis suite that the memory's enable implies the gate's enable for every
state of the registers and every input, one time step from a free state. The
proof holds for unreachable states too, so it holds after any reset and in
either mode. ``make gate-proof-selftest`` sees it fail on the table gates
when their cycle-0 term, the one that covers the previous field's row-0 insert
write, is left out.

The rest of the logic was unchanged up to release 3.0. ``make
equiv-release-2.0`` proved the synthesized netlist of release 3.0's tree (CI
of commit 6ee1b3e), with each memory gate's output tied to its clock input
(``scripts/bypass_memory_gates``), equal to a reference made from release
2.0's RTL with the equivalence tool. The same netlist with the gates in place
was found different, at the memories' clock pins, and a planted inverted flop
was found too (``make equiv-release-2.0-selftest``). Release 3.1's mends change
the function on purpose, so the check is out of CI. The
synthesized netlist with the gates in place is equal to this tree's RTL
(``make equiv-gated``). The placed netlist's check with the gates in place
ended undecided, on two compare points at the memories' clock pins under the
equivalence tool's guard against clock pulses, so ``make equiv`` takes the
gates out of both sides of that check; the undecided check stays as a listed
miss (``make equiv-placed-gated``), and the sign-off's own equivalence check
of the final netlist passed with the gates in place. The bench
of commit 6049c7d passes unchanged on the new RTL.

Enables, tree and hold. A gate's enable is checked for setup at the gate's
clock pin, which the tree reaches earlier than the memory's own pin by the
gate's delay. The flow holds each memory gate at ``ICGx1`` and places it just
outside its memory's halo beside the clock pin, so the gate drives a short
wire (about 69 ps at SS, 36 ps at FF) and its enable, with far more slack,
takes the long way. The clock report lists each gate with the rise at its
clock pin and at its memory. In the first trial the layout upsized the gates
and placed them beside their enable logic, seven of them behind a buffer of
the tree on the way to their memories (35 to 70 ps at SS); holding them at ``ICGx1``
beside their memories took 0.16 mW off the workload at 909 ps (50.91 against
51.07 mW). The tree balances the memories behind their gates with the
registers, and with the slower small gates its insertion delay at SS grew
from 310 ps in that trial to 347 ps. The hold repair is unchanged apart from the routed stage's margin
(Hold, under The 1.1 GHz grade), since the gates add no data path.

Scan and resets. In the shift mode ``scan_en`` is 1, so every memory gate
passes the clock, as every other gate does. The memories are not scan
elements: their contents and outputs reach only logic whose flops take the
chain's data in the shift mode, so they play no part in the chains. After a
core reset the slot cycle is 0 and the sweep of the bucket memories starts,
so the bucket gates open for it; the lookup, commit and decision flops are
clear, so the metadata and table gates are shut; the reader's queue, hint and
held command are empty and ingest's write enable is low, so both staging
gates are shut until a field arrives. A register reset clears no core flop;
it reaches the core only through the register unit's outputs, which the proof
takes as free inputs. In the reset cycles themselves the gates
follow whatever the flops hold, which the proof covers.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Synthesis turns every register enable that it can time into a clock gate of
the kit (``ICGx1`` in the netlist): 7,151 of the 8,564 flops of release 2.0
stand behind one of 495 gates, 83.5% (``scripts/gated_share`` on its
synthesized netlist), and 7,155 of 8,564 of the new base behind 505, the
memory gates included. Of the 1,409 flops that no gate reaches, 704 are the
packer's window and the two streams' residuals, whose enables sit in the
packer's class (the least slack of the block) or which load in every cycle,
and the rest are data words without an enable (ingest's staging row and sums,
the static search's results) and counters. Their clock pins draw at most
1.38 uW a flop at 909 ps (0.627 fJ an edge), 1.95 mW for all 1,409 if they
were never clocked. An enable added in the RTL would change their next-state
functions, which the equivalence tool matches one register to one, so each
would need a sequential proof against release 2.0, and the packer's would
cost slack in the class that limits the grade. The measurement shows the
memory gates alone meeting the target with room at both grades (Results), so
no register gate was added; the share of flops behind a gate and the clock
tree's power are given before and after in the record of the whole run.

Drop
~~~~

The drop analysis takes each memory's measured power plus the
specification's figure, so the gates lower the current of the workload,
which is one context's traffic. A part with every context busy draws more,
so no strap or landing is removed and no grid is thinned on the margin that
the gates give: the grid, the staging memory's five VDD straps and the
landings are those of release 2.0. The drop per rail at both grades is given
against release 2.0's in the record of the whole run.

Results
~~~~~~~

The ninth whole run (commit 1ca05ad, ``runs/2026-12-23-signoff-9.rst``)
passed the new base at both grades, and ``make power-measure`` on its
layout (``runs/2026-12-23-power-2.1.rst``) gave, in mW at TT:

========================================== ======== ======== ======== ========
group                                      909 ps   909 ps   1.0 ns   1.0 ns
                                           workload mixed    workload mixed
========================================== ======== ======== ======== ========
memories, the specification's fixed power  23.650   23.650   21.500   21.500
memories, clock pins                       11.222   8.902    10.212   8.101
memories, other pins and leakage           1.371    1.319    1.352    1.305
clock tree, buffers and clock gates        4.334    4.244    3.944    3.862
registers, clock pins                      3.665    3.541    3.335    3.222
registers, other                           1.155    1.022    1.051    0.930
combinational logic                        5.363    4.847    4.880    4.411
standard cell leakage                      0.162    0.157    0.162    0.157
total                                      50.922   47.682   46.437   43.488
release 2.0                                68.977   68.041   62.865   62.013
change                                     -26.2%   -29.9%   -26.1%   -29.9%
========================================== ======== ======== ======== ========

Both grades meet the target (55.2 and 50.3 mW) with the memory gates alone:
the memory clock pins fell by 18.3 mW at 909 ps in the workload, against the
11.8 mW of the idle memories that the plan counted on, because the busy
memories' gates are shut in 32% to 53% of cycles and the metadata gate of
contexts 0 and 1 in 6%. The gates' open shares in the workload are 46.7%
(buckets), 93.6% (metadata, contexts 0 and 1), 59.8% (table, context 0),
64.8% and 68.1% (staging read and write) and 0 for the four idle memories;
in the mixed run 7.6% to 35.9% for the dynamic table's memories. Energy a
field fell from 262.9 to 194.1 pJ in the workload and from 336.5 to
235.8 pJ in the mixed run at 909 ps. The clock tree row rose by 0.23 mW with
the ten gates and a tree 22 ps deeper at SS.

The gates' enables have +123.7 ps or more of setup slack at SS at 909 ps and
+104.4 ps or more of hold at FF. The worst setup path is now the memory read
cycle at +25.9 ps (the table memories' clocks arrive behind their gates 62 ps
after the context registers that capture their reads), against +31.9 ps for
release 2.0's worst class; hold is +7.7 ps at FF in both modes. The drop fell
from 16.4 to 12.7 mV on VDD and from 13.4 to 11.3 mV on VSS at 909 ps (15.0
to 11.6 mV and 12.2 to 10.3 mV at 1.0 ns), with the grid and straps of
release 2.0. The SLVT share rose from 16.2% to 19.6% and the utilization at
the floorplan is 52.26%.

Area recovery
-------------

Four encoders sit on the SmartNIC, so the block's area is paid four times.
Release 3.0 is release 2.1's RTL in an outline 15.6% smaller (Floorplan),
built for 909 ps and judged at both grades from one layout, with release
2.1's function, cycle counts, pin sides, stack, port budgets, limits and
bench. Its workload power at TT must not exceed release 2.1's 50.92 mW at
909 ps and 46.44 mW at 1.0 ns.

Supply
~~~~~~

The SoC's 40 um feed arrays stay. On the 255.96 um die the VDD column at
x = 260 um is lost, and points that fall in the notch or off the die are left
out: 16 VDD and 17 VSS points remain, each taken on the nearest M7 strap of
its rail. ``signoff/power_sources.toml`` is written from the grid by ``make
power-sources``, and ``make power-sources-check`` fails when the committed
file differs from a fresh one. The staging macro stands between two VDD
columns (Floorplan). The grid keeps release 2.1's pitches, widths, landings and
the five VDD straps across the staging macro; the macro row's M6 straps end
at the row's halo, which brings the grid's share of M6 over logic to 19.5%.

The drop is given per rail at both grades for the workload, the throttled
mixed run and the workload with every memory clock gate held open
(``make drop-runs``). The last bounds the memories' clock power for traffic on
every context, since the mixed run draws less than the workload. It is a run
of the sign-off's own power and drop checks, whose bench forces the ten gate
latches of the simulated final netlist open, and a check afterwards holds
each memory clock pin's activity to ``clk``'s. The figures are in the record
of the whole run of release 3.0.

Clock tree and the memory read cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup class of release 2.1 was the memory read cycle, +25.9 ps at
909 ps SS: the table memory's clock arrived at 359.1 ps late-derated and the
capturing context register's at 297.5 ps early-derated, and clock
reconvergence gave back 14.7 ps of the 61.6 ps. The difference has two
parts. The tree balances each memory gate's clock pin with the registers'
leaves, and behind the gate come the gate itself and a buffer that the tree
builder puts in front of the memory's 25 fF clock pin, about 70 ps at SS. The
memory pins therefore land at the late end of the registers' range (the flow's
report of release 3.0's tree: registers 301 to 325 ps at SS, memories 311 to
325 ps), while many capturing registers sit at its early end. The constraints'
5% derates then act on the part of each clock path below the last common
buffer, about 230 ps on the memory's side and 170 ps on the register's, and
add about 20 ps.

In release 3.0's outline the tree's trunk is shorter: the mean insertion at
SS fell from 325.5 to 293.4 ps, and the same path now has its memory clock at
326.3 ps and its register at 269.3 ps, 57.0 ps apart with 14.8 ps given back.
The read cycle class is +26.0 ps, against +25.9 ps, and it is no longer the
only class near the top: the packer class is at +28.9 ps. A tree that clocks
the memories early on purpose was tried with 30 ps of useful skew under the
skew limit of 30 ps, and again with the limit at 62 ps: the builder held the
whole limit back for routing and spent no skew (its message CTS-0911), so the
tree keeps its 30 ps limit and no skew on purpose.

Repairs and power
~~~~~~~~~~~~~~~~~

In the first layout of the new outline (the tenth whole run, commit 59aa555)
the repairs added about 1,100 more cells than in release 2.1's, and the
workload drew 51.17 mW at 909 ps and 46.66 mW at 1.0 ns, 0.5% over release
2.1. The cells of release 2.1's netlist are the same in both; the denser
placement had more paths within the repairs' margins. From release 3.0 on,
every stage's repairs give the slack beyond their margins back for area and
power, which took the final cells from 58,448 to 57,697 and the flow's worst
setup at SS from +12.9 to +19.8 ps, and the workload to 50.47 mW and
46.02 mW. A narrower enable of the table memories' gates (the verify read's
row count in cycle 3, 9.1 points fewer clock edges of the busy table memory
in the RTL measurement, about 0.27 mW) was laid out twice and drew 51.29 and
51.05 mW, since synthesis and the repairs changed the rest of the netlist by
more, so the RTL stays release 2.1's.

The 8K derivative
-----------------

Bunting-HCE 8K is the same encoder with an 8 KiB dynamic table in each
context, for peers that advertise more than the protocol's default of 4,096
bytes (``SETTINGS_HEADER_TABLE_SIZE`` in HTTP/2,
``SETTINGS_QPACK_MAX_TABLE_CAPACITY`` in HTTP/3), so that long cookie and
authorization fields stay referenceable. It is built as the level
``bunting_hce_8k`` beside the base, from the same RTL with the define
``HCE_TABLE_8K``, which selects the table geometry in the packages. Its
ports, pin sides, modes, clocks, port budgets, stack, cycle targets and the
shape rule of the outline are the base's, at 1.0 GHz only. Without the define
the RTL elaborates to the base's design.

Function
~~~~~~~~

Everything in the chapters above holds, with these differences.

- The programmed capacity takes CAPACITY[13:0]. The effective capacity is the
  programmed one, at most 8,192, and in QPACK mode at most the peer maximum
  capacity. The initial capacity stays 4,096 in HPACK mode and 0 in QPACK
  mode.
- MaxEntries still comes from the peer maximum capacity, so the encoded
  Required Insert Count wraps at 2 x MaxEntries as in the base.
- A context holds up to 8,192/32 = 256 entries.
- The register map gains the capacity maximum, and the table size moves to a
  register of its own (Bunting-HCE interface, Registers of the 8K derivative).

Every count of bytes and every distance in entries grows by one bit.

=============================================== ======= ==========
quantity                                        base    derivative
=============================================== ======= ==========
table size, capacities, smallest capacity
written, size update and Set Dynamic Table
Capacity values                                 13 bits 14 bits
distance of an entry from the oldest live
entry: HPACK index less 62, window length,
Known Received Count, floors, lowest and
highest referenced entry of a section           8 bits  9 bits
entry numbers on the ports, insert count        16 bits 16 bits
entry number in a bucket slot                   8 bits  8 bits
=============================================== ======= ==========

The widths matter at the table's limits. HPACK at capacity 8,192 with 128
fields of 32 bytes holds exactly 0x2000 bytes, and the 129th insert must
evict entry 0. 195 live entries of 10 bytes put the oldest at HPACK index
62 + 194 = 256. With 256 live QPACK entries the Known Received Count can lie
256 entries above the oldest, and an insert that the floors allow must still
be taken.

Memories
~~~~~~~~

========================================= ================== ===== ============================================
instance                                  macro              count contents
========================================= ================== ===== ============================================
``u_dynamic/u_table_ram_0`` to ``_3``     fakeram7_256x256   4     one context's ring, 256 rows of 32 bytes
``u_dynamic/u_meta_ram_0`` to ``_3``      fakeram_256x64     4     one context's entry records, 256 records
``u_dynamic/u_name_bucket_ram``           fakeram_256x64     1     64 name buckets a context, as in the base
``u_dynamic/u_pair_bucket_ram``           fakeram_256x64     1     64 pair buckets a context, as in the base
``u_huffman/u_literal_ram``               fakeregfile_128x64 1     literal staging, as in the base
========================================= ================== ===== ============================================

The eleven macros take 15,666 um\ :sup:`2` against the base's 8,708. The
256x256 macro is 33.25 x 84 um, has all 523 signal pins on its west edge on
M4, and has no write mask, so rows are written whole. Every memory clock pin
has its own gate decoded from flops as in the base, twelve gates in all,
since the staging macro's read and write clocks are gated apart.

Ring. An entry of L bytes takes max(1, ceil(L/32)) rows from a row boundary.
That is at most (L + 32)/32 rows, with equality only for an empty entry, so a
full table of 8,192 bytes takes at most 256 rows, and exactly 256 only when
every entry is empty. The ring of 256 rows therefore never holds a live row
twice. An insert into a full ring writes the rows of the entries that its
evictions have freed before it.

Records. A record keeps the base's layout in the low bits of the 64-bit row
(ring row 8 bits, name length 12 bits, value length 12 bits), and each
context's records fill their own macro, addressed by entry number modulo 256.

Buckets and entry numbers. The buckets stay 64 name and 64 pair buckets of
four slots a context, 256 slots for up to 256 entries, so older candidates
are shifted out sooner and the hit rate at a full table of 8 KiB is lower than
the base's at 4 KiB. It is measured, not targeted. Slots keep entry numbers
modulo 256. A window of up to 256 live entries is still unambiguous modulo
256, but a full window covers every slot value, so a stale slot of an evicted
entry can name a live entry 256 numbers later. The verify compares that
entry's lengths and bytes with the field's, so such a slot gives a match only
when the live entry equals the field.

Pipeline
~~~~~~~~

The slot keeps four cycles and the base's schedule (Units and pipeline).
Verify reads and insert writes move 32 bytes a row, so a field of up to 64
bytes verifies in the slot's two table reads and inserts in its two writes,
and the extra slot that the base takes for verify and insert rows 2 and 3 is
never taken. The other extra slot, for evictions of more than two entries,
stays. The two eviction reads
of a slot still free room for a field of up to 32 bytes.

The throughput and latency targets are the base's (one field every 4 cycles
for fields of up to 32 bytes at eight lanes, at most 19 cycles from a field's
last input byte to its first representation byte on an idle block), measured
by the derivative's own bench runs.

The widest new logic is the 32-byte verify compare in the table's read
cycle, one more level of reduction than the base's 16 bytes, on the base's
worst timing class. Release 1.2, built for 1.0 ns, had about +51 ps on this
class, and one more level of about 24 ps leaves about +27 ps before the
longer wires to the south row of memories. A placement trial at 1.0 ns with
scan flops, gates, OCV and uncertainty confirms the margin before the
derivative's RTL freeze, and a path more than 5% of the period short is fixed
in the RTL.

Floorplan
~~~~~~~~~

The outline follows the shape rule (a 2:1 bounding box less its northeast
0.4W x 0.5H, an even row count), with a die bounding box of at most
58,000 um\ :sup:`2`: the specification's starting utilization of 52% with
the derivative's macros and about 8,000 um\ :sup:`2` of cells with scan
flops. Because the block is paid four times, the outline is the smallest that
closes in placement and global-route trials at 1.0 ns, and it is fixed at the
derivative's RTL freeze.

::

   y=H      +---------+---------+---------+---------+----+
            |   T0    |   T1    |   T2    |   T3    |regs|   notch
   y=H-84   +---------+---------+---------+---------+    +------------------------+
    west    |  ingest  static   dynamic-table control    repr |  Huffman, packer  S |
    pins    +---+----+---+----+---+----+--+                   |                    |
   y=0      |M0 | M1 |M2 | M3 |NB | PB |   south pins m_sec_*, m_enc_* east of the memories
            +---+----+---+----+---+----+----------------------+--------------------+

The four table macros stand in the north row of the west part as two
mirrored pairs, each pair facing one channel that carries its 1,046 signal
pins, twice the base's channel. The six 256x64 macros stand as three mirrored
pairs along the south edge of the west part, under the dynamic-table control
in the band between the rows, so every memory of the manager lies within one
band's height of it. The output pins move east of the south row. Ingest and
the static matcher stay at the west pins, and the arm holds the
representation builder's stream end, the Huffman unit and the staging macro
between two VDD feed columns.

Power, test and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

For the drop the 256x256 macro counts 5 mW (the specification's figures grow
by 1 mW per 64 bits of word), the others as in the base. The grid keeps the
base's layers, pitches and landings, with at most 20% of the M6 and M7 tracks
over logic, and its feed file is made from the grid. Scan keeps 16 chains on
``scan_in[15:0]``, and spares keep about 1% of the cells.

The derivative's bench is the base's bench built with ``HCE_TABLE_8K``, which
sets the capacity maximum, the CAPACITY mask, the scoreboard decoder's limit,
the capacity draws and the register map that the bench expects. Its design
description lists runs of its own that reach capacities above 4,096 and
tables of 129 to 256 entries, and the base's twelve runs stay as they are.
The derivative is judged by the sign-off command from the same commit as both
base grades.
