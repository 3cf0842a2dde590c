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
beat and does not use ``tkeep`` or ``tlast`` to delimit it.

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
L <= 32               matched in full and by name, may be inserted, Huffman where shorter
32 < L <= 64          as above; a failed pair candidate is not followed by a name lookup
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

    h = XOR over i of rotl16({b\ :sub:`i`, b\ :sub:`i` XOR 8'hA5}, (3 p\ :sub:`i`) mod 16) XOR {x, y}

where rotl16 rotates left and {a, b} puts a in the upper byte. The name hash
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
- A pair candidate that fails in its name as well gives no dynamic name match
  for L > 32. For L <= 32 the name bucket is then looked up.
- Without a pair candidate, and for 64 < L <= 512 with a name of at most 64
  bytes, the name bucket is looked up, and a candidate whose name equals the
  field's name is the dynamic name match.

Representation policy
---------------------

The representation is chosen by the first rule that applies.

1. Oversized field: literal, literal name, no Huffman coding, no insertion.
2. ``never_indexed``: the never-indexed literal form, with the static name
   match, else the dynamic name match, else a literal name. Full matches are
   not used and the field is not inserted, so that later hops keep the value
   out of their tables too.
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
  by every section whose prefix the eviction floor does not yet count.

The block numbers each context's prefixes from 0 as they are produced. The
first field of a section carries in ``floor_sequence`` the number of that
context's prefixes, modulo 8, that its eviction floor counts. The block keeps
the lowest referenced entry of each of the context's last eight prefixes, and
its own floor takes every prefix after the counted ones. At most seven
prefixes of a context may be uncounted at a section start. A prefix is counted
once the SoC has seen it leave on ``m_sec`` and taken its ``m_sec_tuser[16:1]``
into the floor.

A section that starts while an earlier one is still in the pipeline is held to
the earlier one's references too, because the earlier prefix is not yet
counted.

Capacity, mode and restart
--------------------------

Each context has a mode, a capacity and a peer maximum capacity in the
registers. The core keeps its own copy of each, loaded only by register
writes, which are carried into the core clock domain as they happen. A write
is applied at the context's next section start in processing order, so a
section never sees a change part-way. A restart is requested by a write of a
different mode or of the restart bit, and a pending restart is not cancelled
by a later write.

At a section start the core first applies a pending restart: the table is
emptied, the insert count and the prefix count are zeroed, the floors and any
pending capacity reduction are cleared, MaxEntries is taken from the peer
maximum capacity, and the capacity takes the protocol's initial value (4,096
in HPACK, 0 in QPACK). A capacity change is then pending if the programmed
capacity differs from that value.

A pending capacity change is then applied. The effective capacity is the
programmed one, at most 4,096, and in QPACK mode at most the peer maximum
capacity.

- HPACK: the section begins with Dynamic Table Size Updates, the smallest
  capacity written since the last applied change and then the new one, or the
  new one alone when it is the smaller. The table is evicted to the smallest
  value, as a decoder would.
- QPACK: Set Dynamic Table Capacity leaves on the encoder stream ahead of any
  insertion of the section, and the table is evicted to the new capacity. A
  reduction that would evict an entry at or above the eviction bound stays
  pending, the STATUS register shows it, and no field of the context is
  inserted until a later section start finds that the floors allow it.

Resets
------

Both resets are synchronous and active low. A core reset (``rst_n``) empties
every context's table, sets every context to HPACK with capacity 4,096, drops
the fields in flight and cuts both output streams, whose receivers drop a
packet left without ``tlast``. The register values stay, and software writes
them again to restart its contexts. After the reset, an initialization sweep
writes all 256 rows of both bucket macros with zeros, ``s_field_tready`` stays
low for its 256 cycles, and ingest then discards each context's beats until a
first beat with ``section_start`` arrives on that context, so that the rest of
a cut section is dropped whole.

A register reset (``axil_rst_n``) alone returns the registers to their reset
values. ``s_axil_*`` accepts nothing while it lasts. It creates no write, so
the core goes on with the modes and capacities that it holds. A transfer in
the first cycle after either reset ends is served normally.

Literal staging
---------------

Ingest writes every byte of every field into the literal staging macro, 128
rows of eight bytes used as a ring. The name starts on a new row and so does
the value. A literal can leave the staging macro only once its field's
representation is chosen, which needs the field's last beat, so a field that
is not oversized must fit the ring whole: its rows, ceil(n/8) + ceil(v/8), are
at most 66 for L <= 512, and the older fields whose literals still wait drain
without new input. An oversized field is decided at its first beat from its
lengths and streams through the ring as a FIFO, with ingest stalled while the
ring is full.
