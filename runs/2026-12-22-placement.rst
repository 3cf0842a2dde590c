Placement of the full design
============================

Three placements of the whole design ran with ``make place`` (synthesis, floorplan, macros,
pins, taps, grid, scan-flop swap, timing-driven global placement, repair and detailed
placement) at 8 threads. Timing is the slow corner in the functional mode with ideal clocks,
5% derates (10% on the macros) and 30 ps of setup uncertainty, from
``build/flow/reports/place_setup.rpt``.

Run place-1
-----------

At commit d25b24c the worst path was the combinational reset gate of the AXI4-Lite ready
outputs, which the register unit holds low during a register reset:

::

   900.0  900.0 v input external delay
     7.0  906.9 v axil_rst_n (in)
    26.6  933.5 v rebuffer2761/Y (BUFx6f_ASAP7_75t_SL)
    60.0  993.5 v _3683_/Y (AND2x4_ASAP7_75t_SL)
     7.8 1001.2 v s_axil_wready (out)
                 -31.2   slack (VIOLATED)

The port budgets of the limits leave 100 ps between ``axil_rst_n`` and the ready outputs,
less 30 ps of uncertainty.

Run place-2
-----------

At commit 67b484a (field offered one cycle earlier, ready gated with ``rst_n``) the worst path
moved to the insert decision, which drives the chip enables of the four ring macros:

::

   239.8  239.8 v u_dynamic.u_table_ram_0.u_macro/rd_out[108] (fakeram_256x128)
    ...   (row compare, verification, insert decision)
    74.2  853.8 v u_dynamic._20354_/Y (AO332x2_ASAP7_75t_SL)    fanout 4, 23.1 fF, 111.5 ps slew
   119.5  973.3 v u_dynamic.u_table_ram_0._002_/Y (AO32x2_ASAP7_75t_SL)
          1001.0 v u_dynamic.u_table_ram_0.u_macro/ce_in (fakeram_256x128)
                 -81.0   slack (VIOLATED)

One gate of synthesis drove all four macros 100 um apart at a slew of 111 ps. Placement
repaired only slews and loads, so the sizing of synthesis was judged on placed wires that it
never saw.

Run place-3
-----------

Commit b27e532 adds setup repair after design repair in the placement stage. The clk group
met within 0.1 ps, and the worst path is the AXI4-Lite ready gate again:

=================  ========  ========  =========
run                WNS (ps)  TNS (ps)  clk group
=================  ========  ========  =========
place-2            -81.0     -2,403.4  -81.0
place-3            -30.0     -82.8     -0.1
=================  ========  ========  =========

::

   u_dynamic.u_table_ram_0.u_macro/rd_out[108]      239.8
   ... 28 gates (row compare, verification, decision, context state)
   u_dynamic.g_context[2].u_context.state[121]/D     933.8   required 933.6   -0.1 (VIOLATED)

   s_axil_wready (output)   required 970.0   arrival 1000.0   -30.0 (VIOLATED)
   s_axil_rvalid (output)   required 970.0   arrival  997.9   -27.9 (VIOLATED)
   s_axil_bvalid (output)   required 970.0   arrival  980.9   -10.9 (VIOLATED)
   s_axil_awready (output)  required 970.0   arrival  979.2    -9.2 (VIOLATED)
   s_axil_arready (output)  required 970.0   arrival  974.5    -4.5 (VIOLATED)

The worst slack of -30.0 ps is 3% of the period and within the placed target of -50 ps. The
ring-row compare to the context state spends 240 ps in the macro and 28 gates after it, so it
has no margin for the clock tree and the routed wires. The AXI4-Lite ready outputs keep the
reset gate, which the specification asks for (Resets), and stay open until the clock-tree
stage. Repair swapped many cells between threshold voltages; the SLVT share of the placed
netlist is 8.8% (limit 35%). Placed hold is -7.1 ps with ideal clocks and is repaired after
the clock tree.

Not checked in these runs: routing, the fast corner, the shift mode (checked only for
unconstrained endpoints by ``make flow-ci``), and the placement picture, which was looked at
for run place-3 only. That picture is no longer in the repository. ``make place`` writes it to
``build/flow/place.png``, and the README shows the routed layout instead.
