Second whole sign-off run
=========================

The second whole ``signoff run signoff/bunting_hce.toml --record`` ran on the routed layout of
commit b80d400 (new grid, staging macro on the VSS feed column, router markers at zero, a
buffer at every port), from a checkout of commit 82363ef, on 10 cores in 1,508 s. It ended
``SIGNOFF FAIL`` with 21 checks passed, two open and five failed, and wrote
``runs/signoff.csv``.

===========  ======  ==========================================================================
check        result  figure or first item
===========  ======  ==========================================================================
slack        pass    setup +30.9 ps (func, SS), hold +4.0 ps (func, FF)
routing      pass    no router marker, no open or short
structure    pass    the unused ports are listed under [[allow]] with their reasons
power        pass    62.5 mW
ir           fail    VDD within 2.5%; VSS 3.13% (21.9 mV) at the staging macro at (240, 53.1)
electrical   fail    s_axil_wstrb[1] feeds a gate beside its port buffer
drc          open    180 M4.S.2 markers inside the memories' abstracts (listed)
bench        open    core_reset checks the old first-cycle rule (listed)
coverage     error   the same run fails
mutants      error   the same run fails with no mutant on
gatesim      fail    the same run
===========  ======  ==========================================================================

=============  ===============  ===============
figure         first run        second run
=============  ===============  ===============
drop VDD       6.55%            within 2.5%
drop VSS       6.74%            3.13%
router marks   2                0
port buffers   60 missing       1 missing
setup (SS)     +37.6 ps         +30.9 ps
hold (FF)      +6.5 ps          +4.0 ps
=============  ===============  ===============

::

   FAIL  ir           1 of 2 items passed, 1492 s
           fail drop/VSS: 3.129 % (at most 2.5), 21.9 mV at u_huffman.u_literal_ram.u_macro (240, 53.136)
   FAIL  electrical   12 of 13 items passed, 484 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wstrb[1]

Setup repair had hung a gate beside the port buffer of ``s_axil_wstrb[1]``, so the port nets
are now held after placement repair (commit b4cca20). The staging macro stood flush with the
notch, with its VSS feed point 30 um below its top, so it is now centred on that feed point
in both directions (commit df1fd33).

Not checked: the DRC deck ran on sampled windows only. The bench, coverage, mutant and
gate-level results wait for the bench's core_reset run to follow the rule of the registered
ready outputs.
