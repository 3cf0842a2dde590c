Readies in the first reset cycle
================================

The requirements ask that no port accepts a transfer while the logic behind
it is in reset. Every ready output of the block comes from a register, so a
beat on ``s_field`` or an AXI4-Lite address, data or read address offered in
the cycle that ends on the first edge sampling ``rst_n`` or ``axil_rst_n`` low
is taken at that edge and dropped by the same reset. The testbench's check of
that edge was restored, and it fails on this RTL.

Three attempts were made to meet the requirement. None can, so it stays a
listed miss.

1. Gate in the RTL. Commit 1ad6597 took ``s_field_tready = tready_q & rst_n``
   and ``axil_rst_n`` into ``s_axil_awready``, ``s_axil_wready`` and
   ``s_axil_arready``, and placed each reset pin beside its readies (west
   edge: ``rst_n`` next to ``s_field_tready``; notch edge: ``axil_rst_n``
   between ``s_axil_arready`` and ``s_axil_awready``). ``make final`` built
   the layout at 909 ps, and the routed database after the ECO (13_eco, with
   its own parasitics) was timed at both grades with the tree built.
2. Least logic. The paths of the first attempt hold an input buffer, the AND
   gate and an output buffer (69 to 82 ps). Taking all of that logic out
   leaves the bound in the second column below, which no sizing, buffer
   removal or pin move can pass.
3. Any clock tree. The ports count from the mean clock arrival, and the
   launch and capture take the late and the early 5% derate on about 200 ps
   of latency, 35 ps in all. With an ideal tree and no logic the locked port
   budgets alone leave the third column.

===================================== ======== =============== ============ ===============
path                                  grade    attempt 1 (ps)  no logic     no logic, ideal
                                                               (ps)         clock (ps)
===================================== ======== =============== ============ ===============
``rst_n`` to ``s_field_tready``       1.1 GHz  -136.7          -54.8        -21
``axil_rst_n`` to ``s_axil_*ready``   1.1 GHz  -215.8          -146.8       -112
``rst_n`` to ``s_field_tready``       1.0 GHz  -45.7           +36.2        +70
``axil_rst_n`` to ``s_axil_*ready``   1.0 GHz  -33.8           +35.2        +70
===================================== ======== =============== ============ ===============

The budgets are 450 ps for ``rst_n`` and for ``s_field_tready``, 900 ps for
``axil_rst_n`` (45% of the register clock) and 1,000 ps for the AXI4-Lite
outputs, with 30 ps of setup uncertainty. The 1.1 GHz grade keeps the budgets
in ps, so at 909 ps no gate fits. At 1.0 GHz a single AND gate between
unbuffered ports might leave a few ps, but one RTL and one layout serve both
grades.

A reset that reaches ingest and the register unit one cycle late through a
register was also weighed. It still takes the transfer at the edge that
samples the reset low, and the register unit then drops the access one
register cycle later with no response, so it was not built.

The readies come from registers again (commit e72e2b3), with the pins of
release 3.0. The miss stands in ``signoff/pending``, in the README's open
items and targets table, and in the specification (Resets), the interface and
the integration notes.
