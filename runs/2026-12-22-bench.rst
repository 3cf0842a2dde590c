Bench, mutants and coverage
===========================

The bench has twelve runs, each ending with BENCH PASS, all together 2.43 s in Verilator and
about 7 s in the four-state simulator on four jobs. ``signoff run --only
lock,design,bench,mutants,coverage`` on commit a836683 passed every requested check:

=========  ======================================================================
check      figure
=========  ======================================================================
bench      15 of 15 items, 4.00 cycles a field, latency 19 cycles
coverage   99.807% of lines (1,552 of 1,555), 99.483% of branches (770 of 774)
mutants    28 of 30 caught (93.3%), control 18 of 20 (90%)
=========  ======================================================================

The first mutant run at commit 67b484a left eight survivors. Four got tests that catch them:
the ``static`` run (every entry of both static tables, then each with one byte of its name or
value changed), a restart written while the context's last section waits behind a held
``m_sec`` in the ``review`` run, read-back of every context's registers with a byte write in
the ``registers`` run, and a write presented during a register reset in the
``register_reset`` run. Four survive, and no test that follows the specification was found
for them:

=========================================================  ==================================================
mutant                                                     reason
=========================================================  ==================================================
``u_dynamic.l_extra_evict_q`` stuck at 1                   adds eviction reads in extra slots of fields that
                                                           are never inserted, whose bookkeeping no decision
                                                           or later field reads
``u_dynamic.cycle_0`` stuck at 1 in the load of            the added loads give ``l_freed_q`` + 0 in cycles 1
``l_freed_q``                                              and 2, and cycle 3 overwrites the register
``u_repr.u_enc_stream.accept`` stuck at 0 for              the register keeps its power-up value; the
``residual_last``                                          four-state simulator shows ``m_enc_tlast`` unknown,
                                                           but the sign-off bench powers it up at 1
``u_repr.u_front.second_command[0]`` stuck at 0            frees one staging row later, which changes only
                                                           the cycle at which a beat waits, and the
                                                           specification fixes no such cycle
=========================================================  ==================================================

These four are a weakness of the bench, not a proof: the first two rest on reading the RTL,
and the last two on what the specification leaves free.
