Bunting-HCE make targets
========================

The layout of Bunting-HCE is built by make, one stage after another. Each stage saves its
database under ``build/flow/`` and is run again only when the content of one of its inputs
changes. The layout tools run on the cores in ``FLOW_CPUS`` with ``FLOW_THREADS`` threads. The
constraints read the core clock's period from ``CLK_PERIOD_PS``. The flow sets it from
``layout_period_ps`` in ``flow/settings.tcl`` (909), and each sign-off configuration sets it in
its functional mode.

Bench and models
----------------

==========================  ===============================================================
Target                      What it does
==========================  ===============================================================
``make bench-runs``         the bench's runs side by side in the simulator (about 5 s)
``make bench-runs-lanes4``  the same runs at four Huffman lanes, without the 8-lane latency
                            limit (about 5 s)
``make bench-runs-8k``      the 8K derivative's runs
``make bench-reset-edge``   the core, register and framing runs with the first reset cycle's
                            checks, which fail on this RTL (a listed miss); with the suffix
                            ``-listed``, CI's hold on it: every run fails on those checks
``make model``              the two Murphi models, outside CI (about 5 minutes)
==========================  ===============================================================

Layout
------

=====================  ============================================================
Target                 What it does
=====================  ============================================================
``make synth``         synthesis, with cell counts by unit
``make floorplan``     floorplan, macros, pins, taps, grid and scan flops
``make place``         placement, placed timing report and picture
``make route``         clock tree, routing and ECO
``make gds``           fill and the GDS merge
``make final``         the final database, DEF, netlist and GDS, the stage figures,
                       the clock report and the spare check
``make doc-pictures``  the layout pictures, copied to ``doc/images/``
=====================  ============================================================

``flow/grade_timing.tcl`` times a routed database at a grade's period, one corner a session, and
``scripts/path_summary --classes`` sorts its paths by class. Neither has a make target.

Layout checks
-------------

=======================  =============================================================
Target                   What it does
=======================  =============================================================
``make clock-report``    insertion delay and skew of each clock at the port registers,
                         macros and memory gates, and each memory gate's delay
``make spare-check``     every spare cell unchanged in the final layout
``make spare-list``      the list of spare cells, copied to ``doc/spares.csv``
``make scan-shift``      shift through all 16 chains of the routed netlist
``make xcheck``          no control output unknown after reset, on the RTL
``make xcheck-netlist``  the same on the routed netlist
``make gds-layers``      GDS layer count, with nothing above M7
``make track-share``     the grid's track share on M6 and M7
=======================  =============================================================

``make check-floorplan`` holds the placed layout to the outline, its rows and sites, the
utilization reference, the macro row, the staging macro's feed columns, the pins, the layers, the
grid's share and the scan chains. ``make pin-table-check`` holds the pin table of
``doc/integration.rst`` to ``scripts/pin_table`` on the final DEF, and ``make power-sources-check``
the committed feed points to a fresh ``make power-sources``; each has a ``-selftest`` target that
sees it fail on a bad input.

Equivalence and proofs
----------------------

The placed netlist's check with the memory clock gates in place ends undecided, so
``make equiv`` bypasses the gates on both sides. The gates are held instead by the proof on the
RTL and by the synthesized netlist's check with the gates in place.

===================================  =======================================================
Target                               What it does
===================================  =======================================================
``make equiv``                       the placed netlist against the RTL, with the memory
                                     clock gates bypassed on both sides
``make equiv-gated``                 the synthesized netlist with the memory gates in place
                                     against the RTL
``make equiv-placed-gated``          the placed netlist with the memory gates in place, a
                                     listed miss that ends undecided
``make gate-proof``                  every memory clock gate proved open on the RTL whenever
                                     its memory is enabled
``make gate-proof-selftest``         the proof seen to fail on a gate that misses a write
``make gate-proof-8k``               the same proof on the 8K derivative's RTL, with its
                                     twelve gates
``make gate-proof-8k-selftest``      the derivative's proof seen to fail on the same missed
                                     write
``make equiv-release-2.0``           this tree's synthesized netlist, memory gates bypassed,
                                     against release 2.0's RTL; it held up to release 3.0
                                     and is out of CI, since release 3.1's mends change the
                                     function
``make equiv-release-2.0-selftest``  a planted fault found by the same check
===================================  =======================================================

Power
-----

``make power-measure`` takes about 32 minutes, as four power and drop runs of 7 to 8 minutes each,
and ``make drop-runs`` two more of about 8.5 minutes.

===============================  ======================================================
Target                           What it does
===============================  ======================================================
``make power-sources``           the M7 feed points of the drop analysis, from the grid
``make power-measure``           power of the layout at both grades on the workload and
                                 the throttled mixed run, by group, unit and field
``make power-measure-selftest``  the power measurement's self-test
``make drop-runs``               the static drop per rail at both grades on the workload,
                                 the mixed run and every memory gate held open, and its
                                 table
``make drop-table-selftest``     the drop table's and the open runs' self-test
``make memory-shares``           share of cycles in which each memory is enabled, read,
                                 written and clocked, on the RTL in the same runs
===============================  ======================================================

Sign-off and hand-off views
---------------------------

``make signoff`` is the sign-off of the layout. From a clean checkout it builds the layout to the
merged GDS, the ECO stage included, and runs ``signoff run`` on ``signoff/bunting_hce_1100.toml``
and then on ``signoff/bunting_hce.toml``. It then runs the project's own checks, which are the
scan shift of all 16 chains, unknown control outputs after reset on the final netlist, the GDS
layer count, the grid track share, the clock report, the floorplan, utilization and SLVT share
on the final layout, and the memory gate proofs of the base and of the 8K derivative. It fails
when any of them fails and ends with one summary line for each. ``make signoff-8k`` does the
same for the derivative, on its own layout and its own configuration. ``SIGNOFF_FLAGS`` passes ``--record`` or ``--release`` on. The spare
cells' stage, their list and their final check run within it.

``make views`` writes the hand-off views into ``build/views/``. These are the GDS, the LEF
abstract, the netlists, the SPEF and the shift mode's SDC once, and for each grade its functional
SDC and its Liberty models at SS and FF at its own period. Each view is read back, and the port
arcs of the models are compared with flat timing at each grade's period (``doc/views.rst``). It
needs ``make final`` first.

=======================  =============================================================
Target                   What it does
=======================  =============================================================
``make signoff``         the layout from scratch, both grades' sign-off runs and the
                         own checks, with a summary
``make signoff-8k``      the derivative's layout, sign-off run and own checks
``make views``           hand-off views of both grades, read back and compared
``make views-selftest``  the views' self-test
``make views-figures``   the figures of ``doc/views.rst`` from the last ``make views``
=======================  =============================================================

Metal change
------------

CI holds the test change of ``make change`` to the nine masks of the spare plan.

======================  ========================================================
Target                  What it does
======================  ========================================================
``make change``         the metal change stage of this layout on its test change
``make change-layers``  the change's masks against the spare plan (fails on release 3.1's layout)
======================  ========================================================

Earlier releases
----------------

Each of these targets extracts a release's commit into its own folder under ``build/`` and runs
that commit's own make files there.

=============================  =======================================================
Target                         What it does
=============================  =======================================================
``make base``                  release 1.2's layout, rebuilt from its commit by
                               release 1.3's tree
``make eco``                   release 1.3 rebuilt from its commit
``make eco-record``            release 1.3's figures against its record
``make eco-layers``            release 1.3's layer check, in its own tree
``make eco-selftest``          the layer check's self-test, in release 1.3's tree
``make signoff-eco``           the whole sign-off run of release 1.3, in its own tree
``make views-eco``             the hand-off views of release 1.3, in its own tree
``make release-2.0``           release 2.0's layout rebuilt from its commit, its final
                               DEF held to the release's SHA-256
``make release-2.0-selftest``  the comparison seen to fail on a reference one digit
                               off and on a missing DEF
``make release-2.1``           release 2.1's layout rebuilt from its commit, its final
                               DEF held to the release's SHA-256
``make release-2.1-selftest``  the comparison seen to fail on a reference one digit
                               off and on a missing DEF
=============================  =======================================================

Continuous integration
----------------------

``make ci`` runs every CI step, and ``.ci/run`` calls it on a clean checkout. The steps run in
three lanes side by side, each lane's steps one after another, and each step's output goes to
``build/ci/STEP.log``. The releases lane needs the repository's history. The steps write about
11 GB into ``build/`` (10.8 GB at the end of the run on 64cee56), so ``make ci`` fails at its start
when less than ``CI_DISK_GB`` (14 by default) is free there, and prints the folder's size at its end.

===========================  ================================================
Target                       What it does
===========================  ================================================
``make ci``                  every CI step, with one result line for each
``make ci-disk-selftest``    the disk check seen to fail on a need of
                             1,000,000 GB; in the layout lane's self-test step
===========================  ================================================

========  ==========================================================================
Lane      Steps
========  ==========================================================================
layout    synthesis and the flow through placement with its integration checks,
          equivalence of the placed netlist with the RTL and of the synthesized
          netlist with release 2.0's RTL, the early sign-off check of the placed DEF
          for both grades, the floorplan and scan targets with the feed points' and
          the pin table's checks, the check of unknown
          outputs after reset and of the grid's track share, the self-tests of the
          project's own checks on the bad inputs of ``tests/cases/``, and the metal
          change stage of this layout on its test change with the plan's layer check
releases  release 1.3 rebuilt from its commit and compared with its record, and
          releases 2.0 and 2.1 rebuilt and held to their DEFs' hashes
bench     the lock check of both grades, the bench, coverage and mutants in the
          sign-off command, the bench's runs again in the four-state simulator at
          eight and four Huffman lanes, and the memory gate proofs with their
          self-test
========  ==========================================================================
