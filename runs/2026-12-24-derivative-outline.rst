Outline of the 8K derivative
============================

The derivative's outline was chosen from placement and global-route trials at
1.0 ns, each through ``make 8k-place`` and the global route stage with scan
flops, memory clock gates, OCV and uncertainty. The table channel's width is
set with the outline, because the north row must leave room for the register
column before the notch: four 33.25 um memories, two channels and a 2 um back
gap take 135 um plus twice the channel, in a west part of 0.6W. The south row
of six 256x64 memories with 12 um channels is 140.3 um wide in every trial.

The first trials ran on a stand-in netlist (release 2.1's RTL with its
table memories widened to the 256x256 macro and two metadata memories added),
to bring up the scripts while the derivative's RTL was written. The figures
below are those of the derivative's RTL at its freeze (commit 9d999c3), with
the trial script's settings in flow/settings_8k.tcl.

====== ======= ============== =========== ========== ======== ======== ======== ====================
rows   channel die (um)       bounding    utilization placed  global   hold FF  note
       (um)                   box (um2)   at floor-   setup    route    after
                                          plan        (ps)     setup    route
                                                               (ps)     (ps)
====== ======= ============== =========== ========== ======== ======== ======== ====================
600    20      326.16x164.16  53,542.4    55.12%      -19.6    +14.4    +7.0
578    20      314.28x158.22  49,725.4    59.40%      -1.8     +20.2    +6.6
560    18      304.56x153.36  46,707.3    63.28%      -27.3    +6.2     +7.4     chosen
550    16      299.16x150.66  45,072.4    65.60%      +4.4     -6.6     +6.9     misses after repair
540    15      293.76x147.96  43,465.0    67.85%      \-       \-       \-       register column too
                                                                                 narrow for its spares
====== ======= ============== =========== ========== ======== ======== ======== ====================

Every trial had no global-route overflow. The placed figure is the worst
setup slack after placement's repair with ideal clocks, and the global-route
figure that after the repair on the global routes. At 540 rows the register
column is 4.8 um wide, and the spare stage failed (``unit u_regs got 1 of 2
spare islands``). At 550 rows the band between the rows is 18.5 um tall and
the read cycle missed by 6.6 ps after repair. 560 rows is the smallest outline
that met setup after global routing, so it was fixed at the freeze.

Read cycle at placement. The worst placed path of the 560-row trial is the
table's read cycle (``scripts/path_summary --classes``): 27 levels from
``u_table_ram_2`` to the next insert's write of ``u_table_ram_1``, -27.3 ps,
2.7% of the period. That is within the 5% that the specification allows before
an RTL change, so the 32-byte compare stays as written, and the repairs met it
(+6.2 ps after global routing, +10.3 ps after detailed routing).

The full layout of the chosen outline (``make 8k-final``) met setup at SS by
+10.3 ps and hold at FF by +7.9 ps after the hold ECO, with one detailed-route
marker in the flow's check.

Region densities of the chosen layout (``scripts/region_budget`` with
``HCE_VARIANT=8k``, stage ``9_detail_place``, taps and fill left out):

========== ============= ========== ========== ======= ======= =======
region     x (um)        y (um)     placeable  placed  density final
                                    (um2)      (um2)
========== ============= ========== ========== ======= ======= =======
band       1.1-182.5     1.1-68.3   6,509.4    3,157.0 48.5%   53.8%
channels   1.1-174.1     68.3-152.3 2,184.6    836.4   38.3%   42.5%
registers  174.1-182.5   68.3-152.3 709.2      196.4   27.7%   31.3%
arm        182.5-303.5   1.1-76.7   8,679.8    3,722.6 42.9%   44.5%
logic                               18,083.0   7,912.5 43.8%   47.1%
========== ============= ========== ========== ======= ======= =======

The band includes the south row's channels. The outline is held by the
memories' geometry rather than by the logic's density: W is set by the north
row and the register column, and H = W/2 by the two rows and the band between
them.
