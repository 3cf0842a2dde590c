Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slacks are
in ps at the slow corner in the functional mode, with ideal clocks before the clock tree. The
record of each run gives the cause and the fix.

==========  =======  ================  ========  =========  =========  ========  =====  =========  ======  ============================
run         commit   stage             WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    area um2   cells   record
==========  =======  ================  ========  =========  =========  ========  =====  =========  ======  ============================
place-1     d25b24c  detailed place    -31.2     -106.6     -7.2       n/a       n/a    16,241     n/a     2026-12-22-placement.rst
place-2     67b484a  detailed place    -81.0     -2,403.4   -7.1       n/a       n/a    16,207     n/a     2026-12-22-placement.rst
place-3     b27e532  detailed place    -30.0     -82.8      -7.1       n/a       n/a    16,177     49,433  2026-12-22-placement.rst
signoff-1   816a7a4  routed, sign-off  +37.6     0          +6.5       0         96     16,614     54,112  2026-12-22-signoff-1.rst
signoff-2   b80d400  routed, sign-off  +30.9     0          +4.0       0         180    16,638     54,674  2026-12-22-signoff-2.rst
signoff-3   c326819  routed, sign-off  +34.3     0          +0.5       0         166    16,702     54,976  2026-12-22-signoff-3.rst
signoff-4   2deb5b5  routed, sign-off  +35.2     0          +7.5       0         0      16,678     55,071  2026-12-22-signoff-4.rst
signoff-5   03b7279  routed, sign-off  +34.0     0          +3.6       0         0      16,749     55,688  2026-12-23-signoff-5.rst
signoff-6   8ca5c9e  routed, sign-off  +48.0     0          +6.5       0         0      16,832     56,391  2026-12-23-signoff-6.rst
signoff-7   db16398  metal change      +48.0     0          +6.5       0         0      16,832     56,391  2026-12-23-eco-1.3.rst
signoff-8   9ea1631  sign-off, 909 ps  +35.2     0          +3.8       0         0      16,986     57,380  2026-12-23-signoff-8.rst
signoff-8   9ea1631  sign-off, 1.0 ns  +126.2    0          +3.8       0         0      16,986     57,380  2026-12-23-signoff-8.rst
signoff-9   1ca05ad  sign-off, 909 ps  +25.9     0          +7.7       0         0      16,978     57,356  2026-12-23-signoff-9.rst
signoff-9   1ca05ad  sign-off, 1.0 ns  +116.9    0          +7.7       0         0      16,978     57,356  2026-12-23-signoff-9.rst
signoff-10  59aa555  sign-off, 909 ps  +7.3      0          +7.6       0         0      17,095     58,448  2026-12-24-signoff-11.rst
signoff-10  59aa555  sign-off, 1.0 ns  +98.3     0          +7.6       0         0      17,095     58,448  2026-12-24-signoff-11.rst
signoff-11  d1d9563  sign-off, 909 ps  +26.2     0          +6.3       0         0      16,986     57,697  2026-12-24-signoff-11.rst
signoff-11  d1d9563  sign-off, 1.0 ns  +117.2    0          +6.3       0         0      16,986     57,697  2026-12-24-signoff-11.rst
signoff-12  eb6055d  sign-off, 909 ps  +24.2     0          +8.0       0         0      17,083     58,957  2026-12-25-signoff-12.rst
signoff-12  eb6055d  sign-off, 1.0 ns  +115.2    0          +8.0       0         0      17,083     58,957  2026-12-25-signoff-12.rst
==========  =======  ================  ========  =========  =========  ========  =====  =========  ======  ============================

Area is the standard-cell and macro area. For the placed runs, cells counts every instance of the
placed netlist, taps and scan flops included; for the routed runs it counts the cells after the
ECO without taps and fillers. Slacks of the routed runs are the sign-off command's: setup at SS
and hold at FF, with extracted parasitics. Overflow is that of global routing, and DRC is the
count of judged markers of the deck in its sampled windows (all M4.S.2 inside the memories'
abstracts until the placeholders of signoff-4). Overflow and DRC count are not
applicable before routing. Other records: ``2026-12-22-cells.rst``,
``2026-12-22-early-and-drop.rst``, ``2026-12-22-router-markers.rst``, ``2026-12-22-grid-drop.rst``,
``2026-12-22-drc-m4.rst``, ``2026-12-22-latency.rst``, ``2026-12-22-closure.rst``,
``2026-12-22-release.rst``, ``2026-12-23-latency.rst``, ``2026-12-23-release.rst``,
``2026-12-23-bench-build.rst``, ``2026-12-23-lanes4.rst``, ``2026-12-23-release-1.2.rst``
``2026-12-23-framing-bench.rst``, ``2026-12-23-release-1.3.rst``, ``2026-12-23-release-2.0.rst``,
``2026-12-23-release-2.0-rebuild.rst``, ``2026-12-23-power-2.0.rst``, ``2026-12-23-signoff-9.rst``,
``2026-12-23-power-2.1.rst``, ``2026-12-23-release-2.1.rst``,
``2026-12-24-release-2.1-rebuild.rst``, ``2026-12-24-drop-3.0.rst`` and ``2026-12-24-release-3.0.rst``.
``signoff.csv`` holds the figures of the last run made with ``--record`` for each configuration:
``bunting_hce`` and ``bunting_hce_1100`` (signoff-11, one layout judged at 1.0 ns and at 909 ps) and
``bunting_hce_eco`` (signoff-7, which release 1.3's own commit judges).
