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

Read in the bench while it was restructured, and not changed:

- The ``$isunknown`` checks of the output and register monitors can never fire in the sign-off
  command's two-state build. Only the four-state simulator runs them.
- Case 6 of the ``review`` run compares with a literal 19, not ``LATENCY_LIMIT``.
- The followed field of ``send_colliding_pair`` is not timed or compared with the predicted form
  and eviction count. Only its dynamic-name and insert checks remain.
- ``send_colliding_field`` prints the last measured latency also when it is called without
  measuring. Both callers measure.
- The latency run's count of 2,398 fields is a fixed number, so a change of the search plan must
  change it too.
- The ``register_reset`` run waits for its forked traffic without a limit of its own. Only the
  watchdog bounds it.
- The string-argument rule above is a hazard for later edits. Breaking it crashes a run, and
  does not pass one.
