First whole sign-off run
========================

The first whole ``signoff run signoff/bunting_hce.toml`` ran on the routed layout of commit
816a7a4 (``make final``), in both modes and at the SS, TT and FF corners, on 10 cores in
1,634 s. It ended ``SIGNOFF FAIL`` with 19 checks passed, one open (bench) and nine failed.
The block is flat, so its timing is the flat timing of ``bunting_hce``.

===========  ======  ==========================================================================
check        result  figure or first item
===========  ======  ==========================================================================
slack        pass    setup +37.6 ps (func, SS), hold +6.5 ps (func, FF), 36,771 endpoints
clocks       pass    clk latency 396 ps (SS), skew 20.5 ps, port skew 8.9 ps
lvs          pass    metal and vias traced to the cells' pins (the kit has no LVS deck)
equiv, rtl   pass    final netlist equal to the RTL with scan_en = 0
power        pass    62.4 mW, of which 49.7 mW in the nine macros
bench        open    core_reset fails: it checks the old rule that s_field_tready is low in the
                     first cycle of a core reset
coverage     error   the same run fails, so coverage was not measured
mutants      error   the same run fails with no mutant on
gatesim      fail    the same run, on the synthesized and the final netlist
structure    fail    26 unread inputs and 4 constant outputs not yet listed under [[allow]]
electrical   fail    60 ports meet logic with no buffer between
routing      fail    2 M4 spacing markers at the pins of the two bucket macros
drc          fail    96 M4.S.2 markers (84 of 420 windows), first at (29.85, 79.55) at the pin
                     edge of ``u_table_ram_1``
ir           fail    6.55% on VDD, 6.74% on VSS (at most 2.5%), worst at the staging macro
record       error   no row in runs/signoff.csv yet
===========  ======  ==========================================================================

::

   FAIL  ir           0 of 2 items passed, 1450 s
           fail drop/VDD: 6.5524 % (at most 2.5), 45.9 mV at u_huffman.u_literal_ram.u_macro (273.38, 53.52)
           fail drop/VSS: 6.7396 % (at most 2.5), 47.2 mV at u_huffman.u_literal_ram.u_macro (273.38, 53.136)
   FAIL  drc          3 of 4 items passed, 1508 s
           fail rule/M4.S.2: 96 of 'Min. horizontal spacing between M4 : 40nm' at (29.85, 79.55) ...
   PASS  slack        36 of 36 items passed, 575 s

The drop run on this routed database also answers review finding 13: the analysis ran on the
reduced stack and reported a drop, so it took resistances for M1 to M7. A map of the VDD drop
in 20 um bins showed 10 to 15 mV over the logic in the south and 25 to 42 mV over the macro row,
where the macros block M1 to M4, against a limit of 17.5 mV.

Fixes that followed: [[allow]] entries with their reasons for the unused ports (commit
ac18911), a buffer at every port in placement repair (commit f7bbd6a), and the bench's
core_reset run to follow the rule of the registered ready outputs. The router markers, the
M4.S.2 markers at the macro pins and the drop are worked on in the layout, and a second whole
run follows.

Not checked: the DRC deck ran on 84 of 420 windows only, as the command samples them.
