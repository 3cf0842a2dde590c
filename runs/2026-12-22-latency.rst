Latency of closing QPACK fields
===============================

The latency trace bench (``latency_trace_tb``, tests ``cases``, ``slow_value``, ``full_table``
and ``qpack``) showed that a QPACK field that closes its section took three cycles more than the
same field in HPACK mode. ``u_dynamic`` decided it in cycle 6 but set its decision valid only
from ``p_late_q``, once the section prefix was in the decision register, so ``u_front`` took it
in cycle 10 instead of 7.

At commit 456ecbf the decision leaves at once. The prefix is still written into the decision
register in slot cycle 3, now with ``prefix_valid``, and no slot can load the register before
then. ``u_front`` copies the prefix into its held decision when it has taken the decision
already, and holds back the prefix piece until then, so the prefix beat still follows the field
line. The output beats of all four tests are the same as before the change.

==================================================== ======= ======
field (test)                                         before  after
==================================================== ======= ======
QPACK static full match, closing (qpack-static)      13      10
QPACK 12 + 18 bytes, new, closing (qpack-plain)      18      15
QPACK 40 + 24 bytes, colliding, closing              22      19
HPACK fields (cases)                                 10-19   10-19
7 + 24 bytes, five-bit value (short-name)            16      16
64 bytes, three evictions (evicting-64)              19      19
39 + 25 bytes, colliding, five-bit value             20      20
==================================================== ======= ======

``signoff run --only lock,design,bench`` passed on 456ecbf and on b67eb51 with 15 of 15 bench
items, 4.00 cycles a field and a bench latency of 19 cycles.

Synthesis (``make synth``) before and after:

========================= ============ ============
figure                    70c495b      456ecbf
========================= ============ ============
cells                     46,301       46,418
registers                 8,452        8,454
worst slack, ideal (ps)   -225.1       -280.5
total negative slack (ps) -77,514.6    -136,442.4
========================= ============ ============

The worst paths of the new netlist run from ``u_sec_piece_fifo/read_pointer`` into
``u_sec_stream`` and from ``u_ingest/order_q`` into the table bytes of the context state, and
the change alters neither. The paths that start at the new logic have slack to spare: from
``u_front/prefix_waiting`` +119.6 ps (through ``decision_ready`` into the context state), into
it +104.2 ps, and into ``out_valid_q`` +86.1 ps against +35.5 ps before. The layout was not run
again, so the routed slack of the change is unchecked.

The 39 + 25-byte colliding field stays at 20 cycles. Its value starts at the last byte of a
staging row, so the first word needs reads in cycles 12, 13 and 14. The first read follows the
decision taken in cycle 11 by one cycle. An earlier read needs either a path from the decision
register through ``u_front`` and ``u_reader`` to the staging address in the cycle that the
decision is taken, or value rows that start on a row boundary, and neither was tried.
