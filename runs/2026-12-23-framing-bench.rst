Bench for the framing check
===========================

Commit 82daeb8 added the framing check of the field input, the framing fault bits 15:12 of STATUS
and ID version 0x02. The bench at that commit failed only the ``registers`` and
``register_reset`` runs, and only on the ID value:

::

    register_reset.log: FAILED [cycle 980]: ID: 000 reads 48434502, expected 48434501
    registers.log:      FAILED [cycle 280]: ID: 000 reads 48434502, expected 48434501
    registers.log:      FAILED [cycle 820]: ID after a write: 000 reads 48434502, expected 48434501

Commit 9e097dd takes the ID from one constant, 0x48434502, and all twelve runs passed again.

Bench
-----

A monitor in the bench predicts the four fault bits at every ``clk`` edge. It sees the beats
taken on ``s_field``, STATUS writes as they are accepted, core resets and the register reset
window. It follows the framing by the lengths, skips the beats that ingest discards after a core
reset and the beat taken in a reset's first cycle. Every STATUS read in every run is compared with
the prediction for the cycle that ends on the edge accepting the read. At the end of each run,
``check_status`` requires the framing bits to read 0. The existing runs are well framed, so each
of their STATUS reads now holds the bits to zero.

The test ``framing`` misframes chosen beats through the field driver by flipping ``tkeep``,
``tlast`` or the first flag. It can also cut a field short. Fields whose only faults are in
``tkeep`` or ``tlast`` keep the framing of their lengths, so the scoreboard checks their outputs
as usual. Fields with a first-flag fault are not scored, and a core reset follows them.

=============================  ==============================================================
step                           cases
=============================  ==============================================================
fault kinds                    tlast early, tlast missing, tkeep of a middle beat, of the last
                               beat and of an empty field, on each of the four contexts
clear                          write 1 clears the named bits only, ``wstrb[1]`` clear or a 0
                               bit leaves them, writes of ones to ID, STATE and unmapped
                               addresses leave them, data or address late, pending restarts of
                               contexts 0 and 3 and the lane count unchanged
lengths                        0, 1, 7, 8, 9, 16, 63, 64, 65 and 4095 + 4095 bytes well framed,
                               then an empty field without tlast, 8 and 24 bytes misframed and
                               the longest field with tkeep 0xFF on its last beat
contexts                       one-beat and three-beat fields of the four contexts back to
                               back, every other one misframed, a fault on a section's first beat
set edge                       16 reads accepted 1 to 5 edges after a faulty beat; the bit must
                               read 0 up to 2 edges and 1 from 3 edges
clear edge                     18 clears with a faulty beat taken 6 edges before to 3 edges
                               after the write is accepted; the bit must read 1 from -1 (set wins)
repeat                         a clear in the middle of a 60-beat field misframed on every beat
core reset                     mid-field, the cut field's later beats discarded unchecked, a
                               field discarded before the first section start, a fault on the
                               first beat after the sweep, a faulty beat taken in the first
                               cycle of a one-cycle reset
register reset                 mid-field with a fault inside the window, then 20 faults falling
                               from 6 edges before to 4 edges after the readies rise
first flags                    the flag missing on a one-beat and on an empty field, a field
                               cut short by the next field's first beat on its own or the next
                               context
QPACK                          a misframed QPACK field scored as usual, STATUS writes of ones
                               leave context 0's PEER_MAXIMUM, and after a restart the Required
                               Insert Count 20 is encoded as 0x05 for a peer maximum of 256
=============================  ==============================================================

The sign-off command's bench takes twelve runs at most, and ``design.json`` held twelve. A 13th
run failed its design check (``bench/runs: 13 runs (at most 12)``). The bench now accepts a list
of tests in ``+test``, run in turn from their own resets, and the entry ``+test=registers`` became
``+test=registers,framing``. The framing test takes about 10,500 cycles.

Runs
----

The runs were pinned to cores 11 to 14 with ``taskset -c 11-14``, four jobs for make
(``BENCH_JOBS=4``) and ``-j 4`` for ``signoff run signoff/bunting_hce.toml``. The bench is that of
commit 42d5354, except the design and bench run, made at ba37396.

================================================  ======  ===========================
command                                           time    result
================================================  ======  ===========================
``make bench-runs``                               4.5 s   12 of 12 runs pass
``make bench-runs-lanes4``                        4.2 s   12 of 12 runs pass
``signoff run ... --only design,bench``           32 s    14 of 14 and 15 of 15 items
``signoff run ... --only lock,design,bench,``     243 s   5 checks pass, PARTIAL
``mutants,coverage``
================================================  ======  ===========================

In the four-state simulator the ``registers,framing`` run takes 0.9 s. In the sign-off command's
Verilator build the twelve runs pass in 4.9 s of simulation.

Coverage and drawn mutants
--------------------------

==========================  ======================  =====================
figure                      1c87a14 (before)        42d5354
==========================  ======================  =====================
lines                       99.81%                  99.878% (1638 of 1640)
branches                    99.51%                  99.639% (828 of 831)
mutants, all                29 of 30                29 of 30
mutants, control logic      20 of 20                20 of 20
==========================  ======================  =====================

Every line of the new logic is covered. The uncovered points are the two lines at
``hce_dynamic_context.sv:124`` and the two arms in ``hce_huffman_lanes.sv`` of the earlier runs.
None of the mutants that the sign-off command drew falls in the framing check, in
``framing_fault_q``, ``write_status`` or the STATUS event path. The survivor is mutant 21,
``l_extra_evict_q`` stuck at 1, argued in ``runs/2026-12-22-bench.rst``. One drawn mutant in the
context write enables (number 94) is now caught first by ``registers,framing``.

Mutants of the new logic
------------------------

Thirty-two copies of the RTL, each with one change, were kept in a scratch folder outside the
repository. Every bench run was run on each copy in the four-state simulator. The table names the
first directed check that failed in the framing run. Where the mutant changes the fault bits
(all but m17, m23, m28 and m33), the monitor's comparison of a STATUS read failed two cycles
earlier.

===  ============================================================  ========================================
id   change                                                        first failing check
===  ============================================================  ========================================
m01  tkeep compare inverted                                        tkeep of an empty field (all runs fail)
m02  first-flag condition inverted                                 check_status (all runs fail)
m03  clear ignores ``wstrb[1]``                                    clear
m04  clear wins over a fault at the same edge                      clear edge, beat taken at -1
m05  register reset term removed                                   register reset in mid-field
m06  context decode off by one                                     tlast early, context 0
m07  beat valid of the check not reset                             beat in a core reset's first cycle
m08  discarded beats checked                                       core reset in mid-field (also
                                                                   ``core_reset``, ``review``)
m09  first section start after a reset unchecked                   tlast early, context 0
m10  tlast not compared                                            tlast early, context 0
m11  context taken from the next beat                              clear (faults of back-to-back fields)
m12  fault recorded one edge late                                  set edge, read 3 edges after
m13  clear one edge late                                           clear edge, beat taken at -1
m14  any write outside the contexts clears                         writes of ones to other addresses
m15  clear mask read from bits 11:8                                tlast early, context 0
m16  tkeep compared in its low half only                           tkeep of a middle beat
m17  STATUS write taken as PEER_MAXIMUM by context 0               scoreboard, prefix after the restart
m18  core reset term removed                                       core reset in mid-field
m19  fault recorded one edge early                                 set edge, read 2 edges after
m20  fault valid of ingest not reset                               survives
m21  clear taken with any strobe                                   clear
m22  STATUS bits in reverse context order                          tlast early, context 0
m23  STATUS write taken as CONTROL by context 0                    scoreboard, encoder instruction
m24  first flag not checked where no field is open                 first flag missing (empty field)
m25  first flag not checked inside an open field                   first flag inside an open field
m26  clear of one bit clears all                                   clear
m27  held beat checked again every cycle                           well framed at every length (all runs)
m28  STATUS write clears context 0's pending restart               check_status, pending restarts
m30  beats of an oversized field unchecked                         misframed at 8 and 24 bytes, longest
m31  section starts of odd contexts unchecked                      tlast early, context 0
m32  fault recorded only when the one before was clean             clear, then the repeat step
m33  STATUS write stored in context 0's PEER_MAXIMUM               PEER_MAXIMUM after STATUS writes
===  ============================================================  ========================================

On the first pass m14 and m24 survived. The clear step now writes ones to ID, STATE and unmapped
addresses with faults set (commit a93ddd3). The first-flag step now also sends an empty field
without its first flag, because on a one-beat field with bytes the tkeep compare caught the beat
anyway (commit 1b7305c). Both are now caught. The restart check moved to contexts 0 and 3, because
a STATUS write reaches the core as an event of context 0, and the last first-flag fault is left
for the core reset to clear. These two changes made m28 and m18 fail there as well.

Every directed check and every stimulus check of the bench failed at least once. The checks
not reached by a mutant (the lane count, "clear after the repeated fault", the stimulus checks
that begin with ``bench:``) failed on a copy of the bench with the sweeps' delays fixed, the
register reset and the repeat's clear moved, and a wrong lane count expected.

Open question and misses
------------------------

No test fails, and no fault of the RTL against the specification was found. Mutant m20 survives.
It differs from the RTL only when a faulty beat is taken in the last cycle before a core reset of
one cycle. The specification says that the fault is set at the second edge after the beat, which
falls after that reset, and also that the reset drops the fields in flight. The RTL records no
fault there, and m20 records it. A probe outside the repository confirmed the difference at that
timing alone. The bench did not predict this case, and the specification should settle it. A
fault that falls due on the very edge at which the readies rise after a register reset is not
predicted either, for the same reason.

The interface document now settles the first case: the fault of a beat taken in the two cycles
before a core reset is dropped with the fields in flight. After release 1.3 the bench's STATUS
monitor drops faults that fall due after a core reset's first edge, where it had left them
unpredicted, and the framing run has a directed check of a faulty beat taken in the last cycle
before a one-cycle reset. ``make bench-runs`` passes every run with it, and the sign-off command's
bench passes (15 of 15 items). With m20 in a scratch copy of the RTL, the framing run fails that
check and two STATUS reads, so m20 is now caught. The register reset's edge case stays
unpredicted.

Weaknesses
----------

- The set and clear edges are seen through STATUS reads only. The set edge follows from reads
  accepted two and three edges after the beat, and this assumes that a read returns STATUS as it
  stands in the cycle that ends on the edge accepting it. The clear edge follows from the
  set-wins sweep.
- After a continuation beat with no field open, the monitor predicts nothing until a core reset,
  and the outputs of fields with first-flag faults are never scored. Ingest's handling of those
  fields is not in the specification.
- Register resets of one ``axil_clk`` cycle and a faulty beat held in the input register while a
  clear lands are not tested. That a held beat is checked once is shown only by the well-framed
  runs, in which beats are held (m27).
- The fault kinds run on HPACK contexts, with one QPACK field. Faults at four Huffman lanes are
  run by ``bench-runs-lanes4`` but not checked against any figure.
- The hand mutants ran in the four-state simulator only, and the sign-off command's draw placed
  none in the new logic.
