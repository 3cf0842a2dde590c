Fifth whole sign-off run
========================

The fifth run judges the RTL with the latency changes of ``2026-12-23-latency.rst``, laid out
again at the frozen outline. A clean checkout of commit 03b7279 was built from nothing with
``make signoff SIGNOFF_FLAGS=--record``, which made the layout on eight cores with eight threads,
ran ``signoff run signoff/bunting_hce.toml --record -j 14`` and then the project's own checks. It
took 51 min 21 s in all, 2,880 s of it in the sign-off command. The verdict is PASS, with no
pending row.

::

   SIGNOFF PASS bunting_hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        3 of 3 items passed, 0 s
   make signoff: 0 failed

The sign-off command took twice as long as in the fourth run. Most of the difference is the
bench: the latency run's search makes the simulator's build of the bench slower, and the bench
check ended after 1,640 s where it took 189 s before. The gate-level runs repeat the latency run
on both netlists from four power-up states.

Checks
------

=============  ======  ==========================================================================
check          result  figure or note
=============  ======  ==========================================================================
lock           pass    2 of 2
design         pass    14 of 14
bench          pass    15 of 15, 12 runs, 4.00 cycles a field, latency 19 cycles
coverage       pass    99.81% of lines (1,613 of 1,616), 99.51% of branches (815 of 819)
mutants        pass    96.7% (29 of 30), control 100% (20 of 20)
gatesim        pass    24 of 24, synthesized and final netlist, four power-up states
size           pass    47,711 cells, buffers and ties aside (47,945 synthesized)
equiv          pass    175 outputs, 8,547 registers and 1,002 macro inputs, with scan_en = 0
rtl            pass    7 of 7
structure      pass    7 of 7
crossings      pass    2 of 2
placement      pass    4 of 4
macros         pass    15 of 15
grid           pass    7 of 7
routing        pass    no open, short or rule violation, nothing above M7
power          pass    62.20 mW at TT on the workload, 49.74 mW of it in the memories
ir             pass    VDD 15.9 mV (2.27%), VSS 11.9 mV (1.69%)
drc            pass    no marker in 84 of 420 windows (69,549 markers in 15 rules that stock
                       blocks break too are not judged)
lvs            pass    421 ports, 57,407 nets, no open or short, memories as black boxes
corners        pass    11 of 11, one set of RC rules for the slow and the fast corner
parasitics     pass    3 of 3
slack          pass    36 of 36
clocks         pass    13 of 13
electrical     pass    13 of 13
sdc            pass    20 of 20
constrained    pass    19 of 19
exceptions     pass    3 of 3
goals          pass    die area 39,121 um2 (at most 39,121.1), 4 cycles a field, latency 19
                       (at most 19)
frozen         n/a     the configuration freezes nothing
antenna        n/a     the kit has no antenna rules
rebuilt        n/a     no committed view is listed
levels         n/a     no hardened block
faults         n/a     no planted fault is listed
record         n/a     17 figures written to ``runs/signoff.csv``, not compared
=============  ======  ==========================================================================

The project's own checks after the sign-off command: scan shift of all 16 chains (663 cycles),
no unknown control output after reset on the final netlist, 39 GDS layers with none above M7,
grid track share, clock report, floorplan (utilization 52.36% with scan flops, 0.56 points over
the freeze) and 7.0% SLVT of 55,688 cells. All passed.

Slack by mode and corner (ns):

======  ======  =======  =======
mode    corner  setup    hold
======  ======  =======  =======
func    SS      +0.034   +0.018
func    TT      +0.196   +0.012
func    FF      +0.250   +0.007
shift   SS      +7.329   +0.018
shift   TT      +7.541   +0.012
shift   FF      +7.656   +0.004
======  ======  =======  =======

Worst paths
-----------

``scripts/path_summary`` on the run's ``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``
and ``timing/shift/FF/hold.rpt`` (times in ps; launch and capture are the clock latencies of the
two ends):

::

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
       34.0  func   clk          24    892.6     345.5      288.5  u_ingest.in_tuser[1]$_DFF_P_ -> u_ingest.pair_hash_q[5]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 78.0 ps
       35.8  func   clk          27    894.4     340.9      286.6  u_dynamic.p_highest_q[0]$_DFFE_PP_ -> u_dynamic.p_modulo_plus_q[15]$_DFFE_PP_; FAx1_ASAP7_75t_L 71.0 ps
       36.1  func   clk          31    877.3     344.5      281.8  u_dynamic.out_q[176]$_DFFE_PP_ -> u_huffman.u_reader.commands[0][20]$_DFFE_PP_; SDFHx4_ASAP7_75t_L 58.2 ps
       36.9  func   clk          25    882.3     345.5      288.5  u_ingest.in_tuser[1]$_DFF_P_ -> u_ingest.pair_hash_q[3]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 77.4 ps
       38.7  func   clk          23    887.9     345.5      288.8  u_ingest.in_tuser[1]$_DFF_P_ -> u_ingest.pair_hash_q[0]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 77.4 ps

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
        6.6  func   clk           2     32.5     157.6      187.8  u_repr.u_sec_stream.residual[56]$_DFF_P_ -> u_repr.u_sec_stream.residual[71]$_DFF_P_; SDFHx1_ASAP7_75t_L 32.3 ps
        6.7  func   clk           2     30.7     156.8      186.7  u_dynamic.c_pair_row_q[5]$_DFFE_PP_ -> u_dynamic.c_pair_row_q[15]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 30.5 ps

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
        3.6  shift  clk           5     51.8     162.5      196.5  s_axil_wdata[4] -> u_regs.w_data_held[4]$_DFF_P_; BUFx2_ASAP7_75t_R 16.4 ps
        4.7  shift  clk           4     52.1     162.5      195.8  s_axil_wdata[16] -> u_regs.w_data_held[16]$_DFF_P_; BUFx4_ASAP7_75t_R 28.7 ps

What limits them:

- The pair hash of ``u_ingest`` (three of the five setup paths) takes the first beat's lengths
  in ``in_tuser`` through the byte select and the hash's XOR tree in one cycle, as in the fourth
  run. In the report the capture clock arrives about 57 ps before the launch clock, most of it the
  5% derate of late launch and early capture on the insertion delay.
- The third path is the new one of the first latency change: the decision register of
  ``u_dynamic`` through ``u_front``'s first command into the reader's command queue, 31 levels.
  The path into the staging macro's read address had +109.6 ps in the flow's timing at the ECO
  stage.
- The packer to section-stream paths are no longer among the five worst (they were two of them
  in the fourth run), after the placement repair's margin of 35 ps.
- Hold in the functional mode is limited by scan-shift hops (QN to SI) with no logic between
  them, as before. In the shift mode the worst hold is now at the register inputs from
  ``s_axil_wdata``, +3.6 ps with the BUFx2 driver. The hold ECO closes input hold at zero input
  transition in the functional mode only, and there these inputs meet by +6.28 ps.

Drop
----

=====  ===========  ==========  ===============================================
rail   drop         of 0.7 V    place
=====  ===========  ==========  ===============================================
VDD    15.9 mV      2.27%       ``u_huffman.u_literal_ram.u_macro`` (240, 40.1)
VSS    11.9 mV      1.69%       ``clkbuf_leaf_132_clk`` (67.9, 96.7), macro row
=====  ===========  ==========  ===============================================

Static, at TT, with the workload's 62.20 mW and the memories' stated power, from 19 VDD and
17 VSS points of the 40 um arrays on M7. VDD keeps 1.6 mV of margin at the staging macro.

Clock
-----

The sign-off command's mean arrival at the registers of ``clk`` is 312.6 ps (SS), 226.0 ps (TT)
and 176.4 ps (FF), and of ``axil_clk`` 316.9, 232.2 and 183.5 ps. Skew is 31.2 ps over the
registers, port skew at most 15.3 ps (limit 50), and clock slew 33.0 ps at TT (limit 60). The
tree is shallower than in the fourth run (358.8 ps at SS), and its skew larger (22.2 ps there).

Before and after
----------------

=====================================  ========================  ========================
figure                                 signoff-4, 2deb5b5        signoff-5, 03b7279
=====================================  ========================  ========================
field latency (bench, max)             20 cycles                 19 cycles
fields timed by the latency run        82                        2,398
throughput at 8 lanes                  4.00                      4.00
setup, func SS / TT / FF (ps)          +35.2 / +177.1 / +236.2   +34.0 / +195.9 / +250.3
hold, func SS / TT / FF (ps)           +18.1 / +12.5 / +7.5      +18.5 / +11.7 / +6.6
setup, shift SS / TT / FF (ns)         +7.42 / +7.60 / +7.70     +7.33 / +7.54 / +7.66
hold, shift SS / TT / FF (ps)          +18.1 / +12.5 / +7.5      +18.5 / +11.7 / +3.6
synthesized cells                      46,409                    47,945
placed cells, ECO, no fill or taps     55,071                    55,688
cell area after the ECO (um2)          7,969.9                   8,041.1
utilization at floorplan, scan flops   51.84%                    52.36%
drop VDD / VSS                         2.28% / 1.70%             2.27% / 1.69%
power, workload at TT                  62.64 mW                  62.20 mW
clock insertion, clk at SS             358.8 ps                  312.6 ps
SLVT share of the final cells          7.7%                      7.0%
=====================================  ========================  ========================

Not run or not judged
---------------------

As in the fourth run: DRC judges 84 of 420 windows, LVS traces metal to pins without device
extraction, the memories are black boxes with typical views only, and both SPEF corners come from
the kit's one RC rule set. The shift mode's input hold at zero input transition (+1.65 ps in the
flow's timing) is not judged by the sign-off command, whose SDC has the BUFx2 driver.
