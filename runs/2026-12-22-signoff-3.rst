Third whole sign-off run
========================

The third whole ``signoff run signoff/bunting_hce.toml --record`` ran on the routed layout of
commit c326819 (port nets held where they end on one buffer, staging macro centred on its VSS
feed point) with the feed points of commit 5eb22f2, from a checkout of that commit, on 10 cores
in about 1,450 s. It ended ``SIGNOFF FAIL`` with 22 checks passed, two open and four failed.

===========  ======  ==========================================================================
check        result  figure or first item
===========  ======  ==========================================================================
slack        pass    setup +34.3 ps (func, SS), hold +0.5 ps (func, FF)
electrical   pass    every port buffered, no slew or load over its limit
routing      pass    no router marker, no open or short
ir           fail    VDD within 2.5%; VSS 2.65% (18.6 mV) at the staging macro at (240, 39.7)
drc          open    166 M4.S.2 markers inside the memories' abstracts (listed)
bench        open    core_reset still checked the old first-cycle rule in this checkout
coverage     error   the same run fails
mutants      error   the same run fails with no mutant on
gatesim      fail    the same run
power        pass    62.8 mW
===========  ======  ==========================================================================

=============  ===========  ===========  ===========
figure         first run    second run   third run
=============  ===========  ===========  ===========
drop VDD       6.55%        within 2.5%  within 2.5%
drop VSS       6.74%        3.13%        2.65%
router marks   2            0            0
port buffers   60 missing   1 missing    none missing
setup (SS)     +37.6 ps     +30.9 ps     +34.3 ps
hold (FF)      +6.5 ps      +4.0 ps      +0.5 ps
=============  ===========  ===========  ===========

::

   FAIL  ir           1 of 2 items passed, 1431 s
           fail drop/VSS: 2.6514 % (at most 2.5), 18.6 mV at u_huffman.u_literal_ram.u_macro (240, 39.744)
   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        36 of 36 items passed, 716 s

The VSS drop now peaks at the staging macro directly under its feed point, so what is left lies
in the vias and straps between the M7 feed and the macro's M4 pins, not in the spread of the
grid. It is listed in ``signoff/pending``. Hold at the fast corner is met with 0.5 ps to spare.

The bench follows the rule of the registered readies from commit f50f4ff on, after this
checkout. With the current testbench, ``--only lock,design,bench,mutants,coverage`` at commit
9addb95 passed every check (``2026-12-22-bench.rst``), and ``--only gatesim`` at commit 2634acd
on the same layout passed 24 of 24 items, the synthesized and the final netlist from several
start states.
