Early check of the placed design and the first drop run
=======================================================

Early check
-----------

``signoff run --early`` judged the placed DEF of run place-3 (commit b27e532) on 4 cores in
524 s, with ideal clocks and no parasitics. Every judged check passed:

=============  ======  =====================================================================
check          result  excerpt
=============  ======  =====================================================================
lock           pass    0 of 1 locked files are missing or changed
placement      pass    0 cells lie over 30 um from a tap (49,235 cells on rows)
sdc            pass    holds at 3 corners, in both modes
constrained    pass    0 inputs without set_input_delay, 0 register clock pins without a clock
exceptions     pass    0 of 4 exceptions without a reason, 0 that match no path
=============  ======  =====================================================================

The run timed 36,776 endpoints. It also noted that design.json named the shift-mode SDC
among the flow's files, which the main mode does not list, so design.json now names only
``constraints/func.sdc`` there. CI now gives the sign-off runs 14 cores.

First drop run
--------------

A drop run (``--only ir``) on the first database with a grid, ``5_grid.def`` with the feed
points of ``signoff/power_sources.toml``, ran for 597 s and stopped with an error:

::

   ERROR ir           0 of 1 items passed, 597 s
           error run: extraction found no routed net
   [WARNING RCX-0107] Nothing is extracted out of 48554 nets!

The drop analysis takes the power of the workload on extracted parasitics, so it cannot run
before routing, and whether it takes the kit's resistances for the reduced stack (review
finding 13) is not yet shown. The check moves to the first routed database.
