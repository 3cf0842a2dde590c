Bench build time
================

The sign-off command builds the bench in Verilator for its bench, coverage and mutant checks, and
rebuilds it for every mutant. At commit cd5337e one build took 554 s, 543 s of it in the C++
compiler, and the bench, mutant and coverage step of ``make ci`` took 3,056 s on four cores.

Cause
-----

The simulator copies an automatic task that waits on time into every process that calls it, at
every call site, and compiles the initial process as one coroutine. That coroutine was 104,763
lines of C++ (7.1 MB). Two reduced copies of the bench showed where it came from: with only the
latency run it was 18,715 lines, and with every run but the latency run 87,994 lines. The many
register writes, reads, configurations and idle waits of the other runs cost more than the
latency search.

Fix
---

Commit 21008a4 moves the tests and their steps, from the register access to the static-table
run, into methods of one class, ``bench_tests``, which are compiled once each. The run names and
plusargs are unchanged. The first build of the change crashed the latency run with a double free
where a string argument was a conditional expression or an array element and the call
suspended. Those two arguments are now passed in variables, and a comment in the bench gives
the rule.

Build of the bench as the sign-off command makes it, pinned to three cores with three jobs
(the "before" build shared the machine with another sign-off run's builds):

==============  =========  ===========  =======  ===============================
build           verilate   C++ compile  total    largest coroutine
==============  =========  ===========  =======  ===============================
cd5337e         11 s       543 s        554 s    104,763 lines (initial process)
21008a4         3 s        24 s         27 s     1,455 lines (``test_review``)
==============  =========  ===========  =======  ===============================

All twelve runs end with BENCH PASS before and after. Their full logs, with and without
``+trace`` (each field's accept cycle and each section's decode), are equal except for the
source line of ``$finish`` in the simulator's closing message. The figures are unchanged: 19
cycles at most over 2,398 fields, 254 cycles for the capacity reduction, 4.00 cycles a field at
8 lanes. In the four-state simulator the twelve runs pass in 5.8 s and their logs equal those of
cd5337e byte for byte. ``signoff run --only lock,design,bench`` passed its three checks (15 of
15 bench items) in 38 s.

``.ci/run`` on a clean checkout of 1c87a14, with ``-j 14``, ran the bench, coverage and mutant
step in 159 s, against 3,056 s on four cores at f607f3c. Its results equal the fifth run's:
coverage 99.81% of lines and 99.51% of branches, 29 of 30 mutants caught with the same survivor
(21) and 20 of 20 control mutants.

Weaknesses of the bench
-----------------------

Read in the bench while it was restructured. Commit 48cc00b mended three of them: case 6 of the
``review`` run now compares with ``LATENCY_LIMIT`` instead of a literal 19, the colliding field of
``colliding-39-followed`` and the field behind it are held to their predicted form, name source
and evictions, and ``send_colliding_field`` prints a latency only for a measured field. Each new
check failed once on a corrupted copy of the bench (a limit of 17, a wrong predicted form,
eviction count, name source and timing serial). The field behind the colliding one arrives on a
busy block, so it is timed apart and is not held to the limit. It takes 20 cycles, because its
first beat waits behind the colliding field's representation on ``m_sec``.

These stand:

- The ``$isunknown`` checks of the output and register monitors can never fire in the sign-off
  command's two-state build. ``make ci`` now runs the bench in the four-state simulator too.
- Case 6 of the ``review`` run reads the run's latency maximum, not its own field's, which holds
  only while it is the run's one measured field.
- ``send_colliding_field`` takes the pair candidate's number as 63, not from the model, and its
  path without measuring is never called.
- No check holds one field to the limit as it leaves. Only the maximum at the end of the run is
  compared, so that failure names no field, though the worst fields are listed beside it.
- The latency run's count of 2,398 fields is written twice as a fixed number, so a change of the
  search plan must change both.
- ``make bench-runs`` runs the unseeded runs at seed 0 and the sign-off command at seed 1, so
  their logs can't be compared line by line.
- The form check counts the scoreboard's totals, so it assumes that nothing else is sent while a
  field is measured.
- The ``register_reset`` run waits for its forked traffic without a limit of its own. Only the
  watchdog bounds it.
- The string-argument rule above is a hazard for later edits. Breaking it crashes a run, and
  does not pass one.
