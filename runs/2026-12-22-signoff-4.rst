Fourth whole sign-off run
=========================

The fourth run is the first in which the layout and the testbench come from one commit. A
clean checkout of commit 2deb5b5 was built from nothing with ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 FLOW_CPUS=0-7``, which made the layout on eight cores
with eight threads, ran ``signoff run signoff/bunting_hce.toml --record -j 14`` and then the
project's own checks. It took 28 min 23 s in all, 1,469 s of it in the sign-off command. The
verdict is OPEN on the latency goal alone, which stands on the pending list.

::

   SIGNOFF OPEN bunting_hce (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_field_latency_cycles: 20 (at most 19) [open: 20 cycles (limit 19) for the HPACK 39 + 25-byte field ...]

Checks
------

=============  ======  ==========================================================================
check          result  figure or note
=============  ======  ==========================================================================
lock           pass    2 of 2
design         pass    14 of 14
bench          pass    15 of 15, 12 runs, 4.00 cycles a field, latency 20 cycles
coverage       pass    99.81% of lines (1,560 of 1,563), 99.48% of branches (771 of 775)
mutants        pass    96.7% (29 of 30), control 95% (19 of 20)
gatesim        pass    24 of 24, synthesized and final netlist, four power-up states
size           pass    46,227 cells, buffers and ties aside (46,409 synthesized)
equiv          pass    175 outputs, 8,454 registers and 1,002 macro inputs, with scan_en = 0
rtl            pass    7 of 7
structure      pass    7 of 7
crossings      pass    2 of 2
placement      pass    4 of 4
macros         pass    15 of 15
grid           pass    7 of 7
routing        pass    no open, short or rule violation, nothing above M7
power          pass    62.64 mW at TT on the workload, 49.76 mW of it in the memories
ir             pass    VDD 15.9 mV (2.28%), VSS 11.9 mV (1.70%)
drc            pass    no marker in 84 of 420 windows (71,558 markers in 14 rules that stock
                       blocks break too are not judged)
lvs            pass    421 ports, 56,847 nets, no open or short, memories as black boxes
corners        pass    11 of 11, one set of RC rules for the slow and the fast corner
parasitics     pass    3 of 3
slack          pass    36 of 36
clocks         pass    13 of 13
electrical     pass    13 of 13
sdc            pass    20 of 20
constrained    pass    19 of 19
exceptions     pass    3 of 3
goals          open    die area 39,121 um2 (at most 39,121.1), 4 cycles a field, latency 20 (at most 19)
frozen         n/a     the configuration freezes nothing
antenna        n/a     the kit has no antenna rules
rebuilt        n/a     no committed view is listed
levels         n/a     no hardened block
faults         n/a     no planted fault is listed
record         n/a     16 figures written to ``runs/signoff.csv``, not compared
=============  ======  ==========================================================================

Slack by mode and corner (ns):

======  ======  =======  =======
mode    corner  setup    hold
======  ======  =======  =======
func    SS      +0.035   +0.018
func    TT      +0.177   +0.013
func    FF      +0.236   +0.007
shift   SS      +7.420   +0.018
shift   TT      +7.601   +0.013
shift   FF      +7.705   +0.007
======  ======  =======  =======

Worst paths
-----------

``scripts/path_summary`` on the run's ``timing/*/SS/setup.rpt`` and ``timing/*/FF/hold.rpt``
(times in ps; launch and capture are the clock latencies of the two ends):

::

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
       35.2  func   clk          23    885.3     388.0      331.2  u_ingest.in_tuser[1]$_DFF_P_ -> u_ingest.pair_hash_q[3]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 76.7 ps
       36.5  func   clk          30    885.7     387.4      333.5  u_huffman.u_packer.head_count[1]$_SDFFE_PP0P_ -> u_repr.u_sec_stream.residual[129]$_DFF_P_; SDFHx4_ASAP7_75t_L 69.2 ps
       37.3  func   clk          36    897.1     387.4      335.4  u_huffman.u_packer.head_count[1]$_SDFFE_PP0P_ -> u_repr.u_sec_stream.m_tlast$_SDFFE_PP0P_; SDFHx4_ASAP7_75t_L 69.2 ps
       41.7  func   clk          24    879.1     388.0      331.1  u_ingest.in_tuser[1]$_DFF_P_ -> u_ingest.pair_hash_q[1]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 76.7 ps
       42.3  func   clk          24    879.1     388.0      331.7  u_ingest.in_tuser[1]$_DFF_P_ -> u_ingest.pair_hash_q[11]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 76.7 ps

   slack_ps  mode   group    levels  data_ps launch_ps capture_ps  start -> end; largest stage
        7.5  func   clk           2     30.3     182.7      214.0  u_dynamic.c_name_row_q[39]$_DFFE_PP_ -> u_dynamic.c_name_row_q[40]$_DFFE_PP_; SDFHx1_ASAP7_75t_L 30.2 ps
        7.8  func   axil_clk      2     32.8     187.1      219.4  u_regs.g_context[1].peer_maximum_q[7]$_SDFFE_PP0P_ -> u_regs.event_data[7]$_DFF_P_; SDFHx1_ASAP7_75t_L 32.7 ps
        7.8  func   clk           2     29.3     178.2      206.6  u_ingest.g_slot[1].name_hash_slot_q[3]$_DFF_P_ -> u_ingest.g_slot[2].name_hash_slot_q[3]$_DFF_P_; SDFHx1_ASAP7_75t_L 29.2 ps

What limits them:

- The pair hash of ``u_ingest`` (three of the five setup paths) takes the first beat's lengths
  in ``in_tuser`` through the byte-select and the hash's XOR tree in one cycle, 23 to 24 levels.
  Its launch flop is an SDFHx1 (76.7 ps to QN). In the report the capture clock arrives 57 ps
  before the launch clock, most of it the 5% derate of late launch and early capture on about
  360 ps of insertion delay, the rest the skew between the port register and the hash.
- The packer to section-stream paths (two of the five) run from the packer's head count through
  the window's shifters to the 64-bit residual and ``m_tlast``, 30 to 36 levels, beside the
  staging macro in the narrow arm.
- Every hold path is a scan shift hop (QN to SI) between neighbouring flops, with no logic
  between them. In the report the capture clock comes 28 to 32 ps after the launch clock,
  derates included, against 29 to 33 ps of clock to QN, and the flow's hold margin of 5 ps is
  about what is left. The same path appears in the shift mode
  with the same slack; the report's other entries repeat these three.

Drop
----

=====  ===========  ==========  ===============================================
rail   drop         of 0.7 V    place
=====  ===========  ==========  ===============================================
VDD    15.9 mV      2.28%       ``u_huffman.u_literal_ram.u_macro`` (240, 40.1)
VSS    11.9 mV      1.70%       ``clkbuf_leaf_115_clk`` (67.8, 97.2), macro row
=====  ===========  ==========  ===============================================

Static, at TT, with the workload's 62.64 mW and the memories' stated power, from 19 VDD and
17 VSS points of the 40 um arrays on M7. The staging macro's VSS point has its M6 landing
(record ``2026-12-22-closure.rst``). VDD keeps 1.6 mV of margin at the staging macro, which
has no VDD point over it.

Clock
-----

The flow's clock report (``make clock-report`` on ``14_fill.odb``, propagated clocks on
placement estimates of the wires):

::

   clock     corner sinks            count   min_ps  mean_ps   max_ps  skew_ps
   clk       slow   port registers    1453    380.8    388.0    394.0     13.2
   clk       slow   all registers     8232    374.0    387.2    400.9     26.9
   clk       slow   macros              10    392.8    397.2    400.9      8.1
   clk       fast   port registers    1453    202.2    210.2    218.0     15.8
   clk       fast   all registers     8232    202.2    211.7    221.8     19.5
   clk       fast   macros              10    215.3    217.8    221.0      5.7
   axil_clk  slow   port registers     231    387.1    392.9    398.0     10.9
   axil_clk  fast   port registers     231    213.7    218.5    221.7      8.0

The sign-off command, with extracted wires, gives a mean arrival of 358.8 ps at SS, 255.1 ps
at TT and 196.4 ps at FF for ``clk``, and 363.9, 260.9 and 202.9 ps for ``axil_clk``. Its
skew is 22.2 ps, its port skew 9.8 ps at most and the clock slew 31.6 ps at TT.

Own checks
----------

::

   scan-shift       PASS 5 s: SCAN PASS
   xcheck-netlist   PASS 3 s: XCHECK PASS
   gds-layers       PASS 16 s: gds_layers: PASS, 24,558,464 shapes on 39 layers, none on M8, M9, V7, V8
   track-share-final PASS 10 s: track_share: PASS, 0 items missed
   clock-report     PASS 10 s
   floorplan-final  PASS 26 s: check_floorplan: PASS, 0 items missed
   slvt-final       PASS 4 s: slvt_share: PASS 7.7% SLVT of 55071 cells (limit 35%; L 17011, R 33796, SL 4264)
   make signoff: 0 failed

Not run or not judged
---------------------

- DRC judged 84 of the die's 420 windows, as the command draws them, and no other seed.
- LVS traced metal and vias to the cells' pins and compared no devices, because the kit has
  no LVS deck. The memories are black boxes from their LEF pins.
- Timing, power and drop of paths and currents through the memories rest on their typical
  views alone and are estimates.
- Equivalence compared the final netlist with scan_en = 0 only. Scan shift was simulated
  through all 16 chains on the final netlist by the project's own bench.
- The mutant run's two survivors have a written argument and no test (record
  ``2026-12-22-bench.rst``).
