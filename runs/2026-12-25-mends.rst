Three mends of release 3.0's RTL
================================

Three defects of release 3.0 showed at the ports of both configurations. Each
was mended at its cause in the shared RTL and in the specification's rule, and
each got a test that fails on release 3.0's RTL and passes on the mended one.
The bench's model and tests were written from the specification's new rules
(commit ef1b40a) before the mended RTL was merged.

Peer maximum capacity of 0
--------------------------

RFC 9204, section 3.2.3, forbids any encoder instruction while the peer's
maximum table capacity is 0. At a QPACK section start the dynamic-table manager
set ``l_set_capacity_q`` for every pending capacity change, so a restart into
QPACK with PEER_MAXIMUM at its reset value sent Set Dynamic Table Capacity 0.
The instruction is now held back while the peer maximum of the section's mode
is 0 (commit 93507c4). The capacity run checks three cases on context 0: a
restart into QPACK, a CAPACITY write of 0, and a core reset followed by a
CONTROL write alone. On release 3.0's RTL each gave::

   m_enc beat on context 0 with none expected: data 00000020 keep 1 last 1

Writes in a core reset
----------------------

The register unit handed each write to the core as a one-cycle pulse, which
the core's register copies ignore while ``rst_n`` is low. The pulse is now
presented again in each register cycle until the core is out of reset, and no
other write fires until then (commit 9fdf850). The core_reset run writes
CAPACITY = 100 and CONTROL = QPACK in 8-cycle resets, and PEER_MAXIMUM, a
restart, a STATUS clear and several CAPACITY writes on two contexts in 40-cycle
resets. On release 3.0's RTL the first section after the reset started with
0x40 where 0x3F 0x45 (a size update to 100) was expected, the QPACK write left
the context in HPACK, and the second write of a long reset was answered inside
the reset.

Rate with failing pair candidates
---------------------------------

For a field of up to 32 bytes a pair candidate that failed in its name was
followed by a name lookup in an extra slot. The specified hash made such
candidates frequent: the two bytes of each term {b, b XOR 8'hA5} differ by a
value of the position alone, so for fields of equal lengths the tag's upper six
bits followed from the bucket, and 200,000 random 10 + 12-byte fields fell into
256 of the 16,384 bucket and tag values. Two changes were made.

- Hash (commit 2db846c): the low byte of each term is b XOR rotl8(b, 1) XOR
  8'hA5. The same 200,000 fields fall into all 16,384 values.
- Lookup (commit dd5edd6): a pair candidate that fails in its name ends the
  lookup for every field of up to 64 bytes, so no field takes an extra slot for
  a name lookup. A workload built against the hash, whatever the hash, then
  costs name matches and no cycles. The slot model (commit dc20886) finds no
  error in 7,958,137 states.

The workload run now puts fields of equal lengths (6 + 16 bytes, half of the
new fields) on a full table of 4,096 bytes, and the oversized run measures the
two workloads below at eight lanes in both configurations.

================================================ ============== ===========
figure, cycles a field at 8 lanes                release 3.0    mended
================================================ ============== ===========
workload run, equal lengths on a full table      4.12           4.00
1,500 fields of 6 + 16 bytes, 30% repeats        4.529          4.000
1,200 fields of 10 + 14 bytes whose pair hash    5.096          4.000
hits a recent field of another name
================================================ ============== ===========

The latency run times 2,404 fields, none over 19 cycles, and 70 take 19, all
of them literals with three evictions.

Layout
------

The mended RTL was laid out again in release 3.0's outline and pins. Its
placement led the clock tree builder to keep to one buffer family (CTS-0934)
and build ten levels of 672 buffers, against release 3.0's eight levels of
553, and the workload's header-text mix drew 51.52 mW at 909 ps, over the
target of 50.92 mW. Naming the regular-Vt buffers from BUFx2 to BUFx24, which
release 3.0's tree used, gave 577 buffers (commit 9acd313):

====================================== ============= ============= =============
figure (flow, 909 ps)                  release 3.0   builder's     named
                                                     choice        buffers
====================================== ============= ============= =============
clock buffers                          553           672           577
tree latency at build (ps)             310 to 333    350 to 364    388 to 405
setup after the ECO, SS (ps)           \-            +19.4         +15.1
hold after the ECO, FF (ps)            \-            +8.2          +8.1
power, header-text mix, 909 ps (mW)    50.47         51.52         50.90
power, header-text mix, 1.0 ns (mW)    46.02         \-            46.41
====================================== ============= ============= =============

The power figures are those of ``signoff run --only power`` on each layout.
The margins against release 2.1's 50.92 and 46.44 mW are 0.02 and 0.03 mW.
The workload run's own mix draws 52.14 mW at 909 ps on the builder's tree,
so the power target stays on the mix on which it was set (``+header_text``).

On this layout the metal change stage's test change must read
``u_regs._0171_``, which the layout wires on M6, and changes M6 and V5, so
the stage left CI (commit eb6055d).

The survivor of the first mutant draw on the mended RTL, bit 4 of a prefix
floor's distance stuck at 1 on context 0, got a test in the capacity run
(commit d463de6): two to seven uncounted prefixes on a full QPACK table, the
oldest on entry 1 or 33, and a section of inserts that must stop at it. A hand
copy of that mutant fails it. The other survivor, ``l_extra_evict_q`` stuck at
1, passes every run: an extra slot whose field wants no evictions then still
reads the oldest entries' records, bounded by the same counters, and since
such a field is not inserted no table, ring or bucket write follows, so only
the metadata memory's reads change.
