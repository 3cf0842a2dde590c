Bunting-HCE hand-off views
==========================

Bunting-HCE is handed to integration as a hard block on the reduced ASAP7 stack (M1 to M7),
with the L-shaped outline of 255.960 x 129.060 um whose upper right notch of 101.520 x 63.450 um
is left to the SoC. The one layout passes the sign-off command at two grades and is not signed off
(README). Its views are handed off for both grades. ``make views`` writes the views from the routed and filled database
``build/flow/14_fill.odb`` and the merged GDS ``build/flow/final.gds`` into ``build/views``.
The views are build products and are never committed. The target reads the flow's files as they
stand and never makes them, so ``make final gds`` must have run first. It stops if the GDS was not
made from the current ``14_fill.def``. On two cores (``FLOW_CPUS=12-13 FLOW_THREADS=2``) the target
takes about 80 s from an empty folder. ``make views-eco`` writes the same views of release 1.3
from the metal change's database ``build/eco/final.odb`` and its GDS ``build/eco/final.gds``,
after ``make eco``.

Views
-----

The physical views, the parasitics and the shift mode's constraints do not depend on the grade,
and one file of each is handed off.

===========================  ==================================================  =====================================
View                         Made by                                             Read back by
===========================  ==================================================  =====================================
``bunting_hce.gds``          copy of ``final.gds``                               byte comparison with its source
``bunting_hce.lef``          abstract writer, then ``scripts/lef_outline``       layout tool, placed in a scratch design
``bunting_hce.v``            netlist writer, fillers left out                    timing analysis, flat, with the SPEF
``bunting_hce.pg.v``         netlist writer with supply connections              summary only (VDD and VSS counted)
``bunting_hce_ss.spef``      extraction in the slow corner's session             timing analysis, flat
``bunting_hce_ff.spef``      extraction in the fast corner's session             timing analysis, flat
``bunting_hce_shift.sdc``    SDC writer, shift mode, both corners loaded         summary only
===========================  ==================================================  =====================================

The functional mode's constraints and the timing models are written for each grade, at its core
clock period. The 1.0 GHz grade keeps the file names of release 2.0's views.

====================  =======  =============================  ========================================================
Grade                 Period   Functional SDC                 Timing models
====================  =======  =============================  ========================================================
``bunting_hce``       1000 ps  ``bunting_hce_func.sdc``       ``bunting_hce_ss.lib``, ``bunting_hce_ff.lib``
``bunting_hce_1100``  909 ps   ``bunting_hce_1100_func.sdc``  ``bunting_hce_1100_ss.lib``, ``bunting_hce_1100_ff.lib``
====================  =======  =============================  ========================================================

Each grade's functional SDC is written by the SDC writer with both corners loaded and read back
in flat timing. Each model is written by the timing model writer with one corner alone loaded and
read back in timing analysis, in a wrapper. The Liberty library of a model is named after its
file (``bunting_hce_1100_ss``, for example), and its cell is ``bunting_hce`` at both grades.

The scripts are ``flow/views_block.tcl`` (abstract, outline, netlists), ``flow/views_spef.tcl``
(SPEF of one corner), ``flow/views_corner.tcl`` (timing model of one corner at one grade) and
``flow/views_sdc.tcl`` (one mode's SDC). The read-back scripts are ``flow/views_lef_check.tcl``,
``flow/views_flat.tcl`` and ``flow/views_model_check.tcl``, and ``scripts/views_summary`` prints
one line for each view and fails when a functional SDC's ``clk`` period is not its grade's. The
tool that runs each step is listed in the tools' README (Tools, section Steps). The work files,
logs and arc reports are kept in ``build/views_work``, and ``build/views/README.rst`` is this
text with the commit and the routed database that made the views and each grade's period.
``make views-figures`` (``scripts/views_figures``) prints the figures of this document from the
last run, as tables.

The make rules of a grade set ``CLK_PERIOD_PS`` to its period (1000 or 909) for each of their
sessions, whatever the flow's period is. The sessions of the shared views run with
``CLK_PERIOD_PS`` unset, so that one reading ``constraints/func.sdc`` would stop. They read the
shift mode's SDC instead, since the abstract, the netlists and the extraction do not depend on
the constraints.

Layout abstract
---------------

The abstract writer blocks every layer that the block uses over the whole die box, notch
included. ``scripts/lef_outline`` replaces each of these boxes with the two rectangles of the L
(0 to 255.960 by 0 to 65.610 um, and 0 to 154.440 by 65.610 to 129.060 um) and fails on any
other obstruction shape, so a change in the writer cannot pass unnoticed. Every layer from the
implants to M7 is obstructed over 26,592.8 um2, the area of the L. The supply pins VDD and VSS
are the M7 straps.

=====================  =====  =====  ==========================================
Edge                   Layer  Pins   Distance from the edge
=====================  =====  =====  ==========================================
west                   M4     176    on the edge
south                  M5     135    on the edge
notch, facing east     M4     108    0.072 um inside
=====================  =====  =====  ==========================================

The read-back reads the reduced technology LEF and the abstract, places the macro in a scratch
block, and fails if a pin or obstruction lies in the notch, a pin lies more than 0.5 um from the
outline or above M7, a metal layer lacks its obstruction, or a layer's obstruction area differs
from the L's. Note that the notch pins stop 0.072 um short of the notch edge, inside the M4
obstruction, so the top's wire must reach into the block's outline to meet them.

Timing models
-------------

Each model is written in a session of its own with its corner alone loaded, at its grade's
period, because with both corners loaded the fast model takes the slow clock to output delay. The
session annotates the corner's SPEF view rather than extracting again, so a model is timed on the
wires that flat timing of the views reads. The SDC of these sessions is a copy of
``constraints/func.sdc`` without its ``set_driving_cell`` line, made at build time as
``build/views/func_without_driving_cell.sdc``. The driver would otherwise be counted into every
arc of the model. The constraints are read again once the extracted wires are annotated, so that
the port budgets count from the routed tree.

The setup and hold arcs of a model already hold the block's derates, while its clock to output
arcs hold none, as a library cell's do. A top must therefore derate the block's cell as it derates
every other cell (5% early and late). The response codes ``s_axil_bresp`` and ``s_axil_rresp``
are tied to OKAY, so their four pins have no arc.

Parasitics
----------

The kit's extraction rules (``rcx_patterns.rules`` of the ASAP7 platform) hold one process corner
only, which the sign-off extraction also uses. Both SPEF files therefore come from the same model,
each extracted in its own corner's session, and they differ only in rounding. The slow and fast
corners differ in their cell libraries, not in RC. The SPEF gives times in ns and capacitance in
pF.

Mode constraints
----------------

Both SDC views are written from the committed mode SDC without ``set_driving_cell``, in a session
with both corners loaded and both SPEF files annotated. They hold the budgets of ``constraints/``
with the clocks propagated, and they are written for the flat netlist of the block.

====================  ===================================================================
SDC                   Assumes
====================  ===================================================================
both                  Each port budget counts from the mean clock arrival at the block's
                      registers, given as the register named in ``-reference_pin``. That
                      register was chosen on the routed tree, near the mean at both corners.
both                  Inputs switch with zero transition, since the driving cell is left
                      out, and every output carries 5 fF.
both                  Derates of 5% on cells and nets, and 10% on the memories.
func                  ``clk`` at the grade's period (1000 ps or 909 ps), ``axil_clk``
                      generated on the register unit's clock gate, ``scan_en`` held at 0.
shift                 ``clk`` at 100 MHz, ``scan_en``, ``rst_n`` and ``axil_rst_n`` held at
                      1, every port budget at a fifth of the period.
====================  ===================================================================

The comments of ``constraints/`` are not carried into the written files. At integration the
block's ports are driven by the top's cells, whose own transitions then replace the zero input
transition. The layout's hold ECO reads the functional SDC without its driving cell too, so input
hold is closed at zero input transition. In flat timing of the views at the fast corner, with zero
input transition and the fast SPEF alone loaded, the worst input hold is +7.64 ps
(``s_axil_bready`` to ``u_regs.write_done``) at both grades (views of commit 20b9f2c on
release 3.0's layout; it was +5.98 ps on release 2.1's).

Arc comparison
--------------

The arcs are compared for each grade and corner, four comparisons of 18 figures. The model of
each corner and grade is linked as the one instance of a wrapper, with the functional SDC's clock
at the grade's period, uncertainty (30 ps setup, 8 ps hold), ``scan_en`` case, 5 fF output load
and cell derates around it. Flat timing reads ``bunting_hce.v``, the corner's SPEF and the
grade's functional SDC. The setup figures of the two grades differ by the 91 ps between their
periods, and the hold and clock to output figures are the same.
In both sessions the compared ports are given zero budgets against ``clk`` in place of the SDC's,
so that each figure is the block's own. For an input, setup is the latest arrival after the clock
edge that its first register takes, and hold is the earliest. For an output group, the clock to
output figure is the largest late arrival and the smallest early arrival over the group's ports.
``scripts/compare_arcs`` fails when a figure is missing on either side or the two differ by more
than 2 ps.

The limit of 2 ps stays below the 5 ps hold margin that the flow pads at both corners, so a model
error within it cannot turn a met hold check at the top into a miss. It leaves room for the table
interpolation of the model at 5 fF and zero input transition, and for its derating of each whole
arc rather than each stage, which together gave differences of up to 0.88 ps.

The figures below come from ``make views`` at commit 20b9f2c on release 3.0's layout, that of
commit d1d9563 (``14_fill.odb`` with SHA-256 f1ba3f96f8a2..., final DEF d4caaee30830...), all
values in ps.
The 1.0 GHz grade, ``clk`` at 1000 ps:

======  ===================  ==============  =======  =======  ==========
Corner  Figure               Port or group   Flat     Model    Difference
======  ===================  ==============  =======  =======  ==========
slow    setup                s_field_tvalid  951.09   951.09   0.00
slow    hold                 s_field_tvalid  186.33   186.33   0.00
slow    setup                m_sec_tready    943.97   943.97   0.00
slow    hold                 m_sec_tready    187.33   187.33   0.00
slow    setup                m_enc_tready    987.23   987.23   0.00
slow    hold                 m_enc_tready    183.00   183.00   0.00
slow    setup                axil_clk_en     1007.45  1007.45  0.00
slow    hold                 axil_clk_en     202.62   202.62   0.00
slow    clock to output max  field           587.86   588.54   +0.68
slow    clock to output min  field           504.93   504.65   -0.28
slow    clock to output max  section         538.32   539.07   +0.75
slow    clock to output min  section         372.58   372.58   0.00
slow    clock to output max  encoder         499.41   499.82   +0.41
slow    clock to output min  encoder         377.80   377.80   0.00
slow    clock to output max  register        621.36   622.10   +0.74
slow    clock to output min  register        365.99   365.89   -0.10
slow    clock to output max  scan            545.56   546.33   +0.77
slow    clock to output min  scan            377.01   377.00   -0.01
fast    setup                s_field_tvalid  952.67   952.67   0.00
fast    hold                 s_field_tvalid  103.78   103.78   0.00
fast    setup                m_sec_tready    967.36   967.36   0.00
fast    hold                 m_sec_tready    123.23   123.23   0.00
fast    setup                m_enc_tready    994.06   994.06   0.00
fast    hold                 m_enc_tready    121.26   121.26   0.00
fast    setup                axil_clk_en     1008.10  1008.10  0.00
fast    hold                 axil_clk_en     130.97   130.97   0.00
fast    clock to output max  field           329.08   329.55   +0.47
fast    clock to output min  field           282.47   282.42   -0.05
fast    clock to output max  section         285.33   285.83   +0.50
fast    clock to output min  section         202.39   202.27   -0.12
fast    clock to output max  encoder         268.92   269.24   +0.32
fast    clock to output min  encoder         211.06   210.95   -0.11
fast    clock to output max  register        325.89   326.30   +0.41
fast    clock to output min  register        203.32   203.13   -0.19
fast    clock to output max  scan            318.50   318.96   +0.46
fast    clock to output min  scan            205.57   205.57   0.00
======  ===================  ==============  =======  =======  ==========

The 1.1 GHz grade, ``clk`` at 909 ps:

======  ===================  ==============  ======  ======  ==========
Corner  Figure               Port or group   Flat    Model   Difference
======  ===================  ==============  ======  ======  ==========
slow    setup                s_field_tvalid  860.09  860.09  0.00
slow    hold                 s_field_tvalid  186.33  186.33  0.00
slow    setup                m_sec_tready    852.97  852.97  0.00
slow    hold                 m_sec_tready    187.33  187.33  0.00
slow    setup                m_enc_tready    896.23  896.23  0.00
slow    hold                 m_enc_tready    183.00  183.00  0.00
slow    setup                axil_clk_en     916.45  916.45  0.00
slow    hold                 axil_clk_en     202.62  202.62  0.00
slow    clock to output max  field           587.86  588.54  +0.68
slow    clock to output min  field           504.93  504.65  -0.28
slow    clock to output max  section         538.32  539.07  +0.75
slow    clock to output min  section         372.58  372.58  0.00
slow    clock to output max  encoder         499.41  499.82  +0.41
slow    clock to output min  encoder         377.80  377.80  0.00
slow    clock to output max  register        621.36  622.10  +0.74
slow    clock to output min  register        365.99  365.89  -0.10
slow    clock to output max  scan            545.56  546.33  +0.77
slow    clock to output min  scan            377.01  377.00  -0.01
fast    setup                s_field_tvalid  861.67  861.67  0.00
fast    hold                 s_field_tvalid  103.78  103.78  0.00
fast    setup                m_sec_tready    876.36  876.36  0.00
fast    hold                 m_sec_tready    123.23  123.23  0.00
fast    setup                m_enc_tready    903.06  903.06  0.00
fast    hold                 m_enc_tready    121.26  121.26  0.00
fast    setup                axil_clk_en     917.10  917.10  0.00
fast    hold                 axil_clk_en     130.97  130.97  0.00
fast    clock to output max  field           329.08  329.55  +0.47
fast    clock to output min  field           282.47  282.42  -0.05
fast    clock to output max  section         285.33  285.83  +0.50
fast    clock to output min  section         202.39  202.27  -0.12
fast    clock to output max  encoder         268.92  269.24  +0.32
fast    clock to output min  encoder         211.06  210.95  -0.11
fast    clock to output max  register        325.89  326.30  +0.41
fast    clock to output min  register        203.32  203.13  -0.19
fast    clock to output max  scan            318.50  318.96  +0.46
fast    clock to output min  scan            205.57  205.57  0.00
======  ===================  ==============  ======  ======  ==========

All 72 figures agree within 2 ps (the worst difference is +0.77 ps). The inputs are taken on
``clk`` alone. The register side's inputs are captured by ``axil_clk`` in flat timing but by
``clk`` in the model, at a different edge, so they are not compared. The register group's outputs are compared, since their launch
edge is the same in both.

Self-test
---------

``make views-selftest`` runs the read-back checks and the figures script on bad inputs, and each
must fail:

* every value of the setup table of ``m_sec_tready`` moved by 10 ps in a copy of the 1.1 GHz
  slow model (``tests/cases/liberty_moved_arc.py``), which the comparison must find on that arc
  alone
* the 1.0 GHz slow model's arcs compared with the 1.1 GHz flat arcs, which must fail on the
  setup figures
* the summary given 909 ps for the 1.0 GHz grade, which must fail on ``bunting_hce_func.sdc``
  alone
* the writer's own die box abstract, which the abstract read-back must reject because its
  obstructions cover the notch
* an arc line without its value in a copy of the work files, on which ``scripts/views_figures``
  must stop

Open points
-----------

The abstract has no antenna values, and its outline is given by the obstructions alone, since the
reduced technology LEF has no overlap layer.
