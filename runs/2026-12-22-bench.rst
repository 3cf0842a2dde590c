Bench, mutants and coverage
===========================

The bench has twelve runs, each ending with BENCH PASS, all together 2.72 s in Verilator and
about 7 s in the four-state simulator on four jobs. ``signoff run --only
lock,design,bench,mutants,coverage`` passed every requested check on both commits below. The
second run, with the tests of commit ce4115d, is in build/mutants_rerun/run1.

=========  ==================================================  ==================================================
check      commit a836683                                      commit 70c495b
=========  ==================================================  ==================================================
bench      15 of 15 items, 4.00 cycles a field, latency 19     15 of 15 items, 4.00 cycles a field, latency 19
coverage   99.807% of lines (1,552 of 1,555), 99.483% of       99.807% of lines (1,552 of 1,555), 99.483% of
           branches (770 of 774)                               branches (770 of 774)
mutants    28 of 30 caught (93.3%), control 18 of 20 (90%)     29 of 30 caught (96.7%), control 18 of 20 (90%)
=========  ==================================================  ==================================================

The first mutant run at commit 67b484a left eight survivors. Four got tests that catch them:
the ``static`` run (every entry of both static tables, then each with one byte of its name or
value changed), a restart written while the context's last section waits behind a held
``m_sec`` in the ``review`` run, read-back of every context's registers with a byte write in
the ``registers`` run, and a write presented during a register reset in the
``register_reset`` run.

Survivors
---------

Four mutants survived at commit a836683. One is now caught, and for the other three no output
of the mutant run can differ from the design's. Each mutant was also run by hand on a copy of the
RTL in build/mutants_rerun/mutated_rtl/, over all twelve runs in the four-state simulator.

=========================================================  ==========================================
mutant                                                     outcome at commit 70c495b
=========================================================  ==========================================
``u_repr.u_front.second_command[0]`` stuck at 0            caught by ``test=oversized`` (mutant 6)
``u_repr.u_enc_stream.accept`` stuck at 0 for              survives; the mutant run's start hides it
``residual_last``
``u_dynamic.l_extra_evict_q`` stuck at 1                   survives; no output can differ
``u_dynamic.cycle_0`` stuck at 1 in the load of            survives; no output can differ
``l_freed_q``
=========================================================  ==========================================

Staging row
~~~~~~~~~~~

Bit 0 of ``second_command`` is the release of the field's staging rows, which rides with the
last string command of a field with a literal name. Without it the Huffman reader frees rows
only as far as the row it reads, so the last row of such a field stays until a later field's
read passes it. A field whose name and value are both empty is never read at all, so a run of
them keeps every row. The mutant costs no cycle in the workload or latency runs (4.00 cycles a
field and 19 cycles, as without it).

The ``oversized`` run now ends with 256 empty fields on context 2, each with ``no_insert`` or
``never_indexed`` so that it is sent with a literal name, then a field of 512 bytes. The mutant
fills the ring after 128 of them and ingest stops::

   FAILED [cycle 26298]: watchdog: s_field stalled for 20000 cycles on field 150 ctx 2 []: [] (0+0) start (known 0, floor 0, counted 0) no-insert

The design passes the run. The specification (Literal staging) now states that a field's rows
are freed once the Huffman encoder has passed its last string, also for a field that is sent
indexed or whose strings are empty.

Last flag of the encoder stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder stream ties ``piece_last`` to 1, because every instruction is a packet of its own,
so ``residual_last`` is 1 from the first piece accepted. It is read only for a beat flushed from
the residual, which needs an accepted piece first, and it has no reset. The mutant keeps the
power-up value. The mutant run starts every register at all ones (``+verilator+rand+reset+1``
in its command lines), where the mutant's value is the design's in every cycle, so no test can
catch it there. From any other start it fails at the first flushed encoder beat:

==========================================  ====================================================
start                                       mutant in the ``review`` run
==========================================  ====================================================
two states, all zeros (the bench stage's)   BENCH FAIL, first ``m_enc`` beat with last 0
two states, all ones (the mutant run's)     BENCH PASS
four states                                 BENCH FAIL (8 of the 12 runs fail)
==========================================  ====================================================

In four states the comparison of ``m_enc_tlast`` with each instruction's end fails, and so does
the new check that every ready and valid output is known out of reset, and that ``tkeep``,
``tlast``, ``tid`` and ``tuser`` are known on every valid beat::

   FAILED [cycle 331]: m_enc beat with unknown controls: keep 0011 last x tid 01

Note that in two states an unknown value can't occur, so the new check only acts in the
four-state simulator, which is not part of the sign-off command.

Eviction bookkeeping
~~~~~~~~~~~~~~~~~~~~

For both mutants hce_dynamic_table.sv was read in full for the lookup stage: the late record
and the sums of freed bytes, the representation policy and the slot control at cycle 0, the table
state loads, the eviction reads of cycles 2 and 3, every always_ff that loads ``l_reads_q``,
``l_freed_q``, ``l_enough_q``, ``l_count_q``, ``l_threshold_q``, ``l_bytes_kept_q``,
``l_read_late_q`` and ``eviction_read_early_q``, the metadata macro's port, and the decision and
prefix registers, which take none of these.

``l_extra_evict_q`` stuck at 1 adds eviction reads only in an extra slot whose field had
``evict_wanted`` low when the slot was taken. Such a read still needs ``l_enough_q`` low and
fewer reads than live entries, so the added reads come only from fields that are not insertable
or that have a static full match. Both conditions hold for the whole lookup of the field,
because its field, mode and static result are loaded before its first extra slot. Neither field
is inserted, so ``evict_wanted``, ``evict_more`` and ``insert`` stay low, and no table state,
window, record, ring or bucket write follows. Every register that the reads change is cleared in
cycle 1 of the next field's slot or prologue, or loaded again in every cycle 3 (``l_threshold_q``,
``l_bytes_kept_q``) or in every cycle (``l_read_late_q``, ``eviction_read_early_q``), before it
is read. The metadata macro's output is read only in the cycle after a read of its own.

``cycle_0`` stuck at 1 in the load of ``l_freed_q`` adds loads of ``l_freed_q + late_size`` in
cycles 1 and 2, where they are not overridden. ``late_size`` is zero unless ``l_read_late_q`` is
set, which is loaded in every cycle with an eviction read in cycle 3, so it is set only in
cycle 0. The loads therefore keep the register as it is. The slot counter is one-hot from the
first clock edge, which is in reset in every run.

Both arguments were checked in simulation with a probe added to each mutant's copy. The
``capacity`` run now fills context 0 to 384 of 400 bytes and sends three fields that take a
second slot without an insert (a ``no_insert`` copy of a 64-byte entry, a ``never_indexed`` field
and a 148-byte field that share its name), each followed by an insert that evicts. A reduction to
200 bytes follows, whose section starts with another such field. The first mutant made 8 added
reads in these 4 fields, and none of them reached an insert or a capacity change. Over all
twelve runs it made 21 added reads in 11 fields, none reaching one. None of the 17,221 added
loads of the second mutant changed ``l_freed_q``.
Both mutants pass every run. The QPACK floors were not driven against these mutants, because
they read ``eviction_count`` only for an insert or a capacity change.

Not done
~~~~~~~~

No formal proof was run for the three survivors. The sign-off command's own proof did not
finish within its time for them.

Latency cases
-------------

The latency run now also sends the fields that the latency trace bench found to be slower than
its other fields, with the same contents as the trace bench. Each field is alone in its section
and goes into an idle block. A context that has not been used before holds each group, so the
table state matches the trace bench's. Every field passes through the decoders and the
scoreboard as the other fields do. The bench also checks that each case is built as intended:
the value starts at the last byte of a staging row and every value byte takes a five-bit code,
the colliding field keeps its candidate's pair hash and is sent with a dynamic name reference and
inserted, and the 64-byte field evicts exactly three entries. Each case prints its own
``latency of`` line.

=======================================================  =======  ==========  ==============
field (label)                                            context  bench run1  trace bench
=======================================================  =======  ==========  ==============
7 + 24 bytes, static name, five-bit value (short-name)   3        16          16
39 + 25 bytes, colliding, five-bit value (colliding-39)  3        20          20
32 + 32 bytes, new, three evictions (evicting-64)        2        19          19
QPACK static full match, closing (qpack-static)          1        10          10
QPACK 12 + 18 bytes, new, closing (qpack-plain)          1        15          15
QPACK 40 + 24 bytes, colliding, closing                  1        19          19
=======================================================  =======  ==========  ==============

The trace bench was run on all four of its tests at commit 25346f0, which has the same RTL as
72392db. Its cycle counts are equal to the bench's for every field. The QPACK fields take the
figures of commit 456ecbf, which sends the decision of a closing field without waiting for
its prefix.

``signoff run --only lock,design,bench,mutants,coverage`` at commit 72392db
(build/bench_latency/run1) passed every requested check:

=========  ==================================================  ==================================================
check      commit 25346f0 (before)                             commit 72392db (run1)
=========  ==================================================  ==================================================
bench      latency 19 (simulator run of ``test=latency``)      15 of 15 items, 4.00 cycles a field, latency 20
coverage   not run                                             99.808% of lines (1,560 of 1,563), 99.484% of
                                                               branches (771 of 775)
mutants    not run                                             29 of 30 caught (96.7%), control 19 of 20 (95%)
=========  ==================================================  ==================================================

The latency figure is now 20, from the colliding 39 + 25-byte field. ``signoff run --only
design,bench,goals`` on the same commit (build/bench_latency/run2) fails the latency goal on it::

   FAIL  goals        1 of 3 items passed, 0 s
           fail bench_field_latency_cycles: 20 (at most 19)

That case stays in the run and is a known miss. Two more cases have no margin (evicting-64 and
qpack-colliding at 19). The die area goal errs in that run only because no layout check was
requested, and the throughput goal passes (``cycles_per_field_at_8_lanes`` 4).

The two survivors are the ones described above (``l_extra_evict_q`` and ``cycle_0`` in the load
of ``l_freed_q``). Before this change the table of context 0 was already full in the latency run
(22 evictions over its 76 fields), so the earlier fields were not measured against a nearly
empty table.
