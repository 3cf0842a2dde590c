Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slacks are
in ps at the slow corner in the functional mode, with ideal clocks before the clock tree. The
record of each run gives the cause and the fix.

=========  =======  ================  ========  =========  =========  ========  =====  =========  ======  ============================
run        commit   stage             WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    area um2   cells   record
=========  =======  ================  ========  =========  =========  ========  =====  =========  ======  ============================
place-1    d25b24c  detailed place    -31.2     -106.6     -7.2       n/a       n/a    16,241     n/a     2026-12-22-placement.rst
place-2    67b484a  detailed place    -81.0     -2,403.4   -7.1       n/a       n/a    16,207     n/a     2026-12-22-placement.rst
place-3    b27e532  detailed place    -30.0     -82.8      -7.1       n/a       n/a    16,177     49,433  2026-12-22-placement.rst
=========  =======  ================  ========  =========  =========  ========  =====  =========  ======  ============================

Area is the standard-cell and macro area that the placer reports. Cells counts every instance of
the placed netlist, taps and scan flops included, and is given only where the netlist of that run
was counted. Overflow and DRC count are not applicable before routing.
