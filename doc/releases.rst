Bunting-HCE releases
====================

A release of Bunting-HCE is a commit on main. The repository carries no tag, so each release is
named by its commit. A release is signed off from a clean checkout of its commit, with an empty
``build`` folder, by ``make signoff`` (``make signoff-eco`` for release 1.3) and then by a
``--release`` run of the sign-off command on each of its configurations. The record of each
release is in ``runs/``. Every release from 1.1 on passed the sign-off command at its grades.
Release 3.1 is not signed off (README), because ``signoff/pending`` holds one requirement miss
under a key of the project's own, the first reset cycle, which the sign-off command does not run
and which every earlier release shares. CI rebuilds releases 2.0 and 1.3 from their commits and holds each to its
record.

=======  =======  =================================================  ==============================  ======================================
Release  Commit   What changed                                       Sign-off runs                   Record
=======  =======  =================================================  ==============================  ======================================
3.1      70245c4  three RTL mends in release 3.0's outline and       signoff-12 (eb6055d) and the    ``runs/2026-12-25-release-3.1.rst``
                  pins                                               release run
3.0      abad331  release 2.1's RTL in an outline 15.6% smaller,     signoff-11 (d1d9563) and the    ``runs/2026-12-24-release-3.0.rst``
                  power no higher than release 2.1's                 release run
2.1      3b124d8  clock gates on the memory clock pins, 26% less     signoff-9 (1ca05ad) and the     ``runs/2026-12-23-release-2.1.rst``
                  power at both grades                               release run
2.0      2b5b4b6  new base for 1.1 GHz, passing at 1.1 and           signoff-8 (9ea1631) and the     ``runs/2026-12-23-release-2.0.rst``
                  1.0 GHz, with the framing check in the RTL         release run
1.3      a4c212f  the framing check as a metal-only change of        signoff-7 (db16398) and the     ``runs/2026-12-23-release-1.3.rst``
                  release 1.2                                        release run
1.2      1db935d  spare cells and a metal-programmable version       signoff-6 (8ca5c9e) and the     ``runs/2026-12-23-release-1.2.rst``
                  field                                              release run
1.1      f607f3c  latency of 19 cycles, re-layout at the frozen      signoff-5 (03b7279) and the     ``runs/2026-12-23-release.rst``
                  outline                                            release run
1.0      fa865b5  first full layout, not signed off because the      signoff-4 (2deb5b5) and the     ``runs/2026-12-22-release.rst``
                  latency was open                                   release run
=======  =======  =================================================  ==============================  ======================================

Run times in the records are those of one run on this machine (15 cores, 48 GB). They vary with
its load and are not a property of a release.

Release 3.1
-----------

Release 3.1 mends three defects of release 3.0's RTL, each at its cause and in the rule of the
specification (``runs/2026-12-25-mends.rst``). A QPACK context whose peer maximum capacity is 0
sends no encoder instruction. A register write that meets a core reset reaches the core after the
reset, and no other write is answered until it has. A pair candidate that fails in its name ends
the field's lookup, and the hash's terms mix each byte into both halves, so one context takes a
field every four cycles for fields of up to 32 bytes whatever their lengths and candidates. The
layout was built again from scratch in release 3.0's outline, pins, grid and feed points, with
the clock tree's cells named (signoff-12, ``runs/2026-12-25-signoff-12.rst``). Its ID still reads
0x48434502. The workload's power stays under release 2.1's by 0.02 mW at 909 ps and 0.03 mW at
1.0 ns, on the header-text mix on which that target was set.

The requirement that no port accepts a transfer while the logic behind it is in reset is missed
in the first cycle of each reset, as in every earlier release, and is now listed
(``runs/2026-12-24-first-reset-cycle.rst``). The metal change stage's test change needs M6 on this
layout and left CI.

Release 3.0
-----------

Release 3.0 is the area recovery. It keeps release 2.1's RTL, function, cycle counts, pin sides,
stack and port budgets, and lays them out in an outline of 470 rows, die 255.960 x 129.060 um,
33,034.2 um2 against 39,121.1 um2 (Bunting-HCE specification, Floorplan and Area recovery). The
macro row cannot shrink, so the cut comes out of the logic, whose placed density rises from 40.0%
to 53.1%. The staging macro stands between two VDD feed columns, the macro row's M6 straps end at
the row's halo, and the feed points are written from the grid and checked in CI. In the denser
layout the repairs added about 1,100 cells and the workload drew 0.5% more than release 2.1 (the
tenth whole run, commit 59aa555); with the repairs giving slack beyond their margins back for power,
it draws 0.9% less at both grades.

The layout of release 3.0 is that of the eleventh whole run (signoff-11, commit d1d9563). The
commits from d1d9563 to abad331 change only records, documents, CI and checks. From a clean
checkout of abad331, ``make signoff`` and the ``--release`` runs of both configurations all gave
SIGNOFF PASS at both grades. Its
comparison with release 2.1 is in ``runs/2026-12-24-signoff-11.rst``.

Release 2.1
-----------

Release 2.1 is the power recovery. It keeps release 2.0's function and layout targets and puts a
clock gate on each of the ten memory clock pins (the staging memory's read and write clocks count
as two), which draws 26% less power at both grades in the workload (Bunting-HCE specification,
Power).

The memories draw most of the block's power, and the kit's memory models draw it on every clock
edge, whether the memory is enabled or not. Each memory clock pin therefore has its own clock
gate, opened by flop terms that cover every cycle in which the memory may be enabled. The exact
enable stays on the memory's enable pin. ``make gate-proof`` proves on the RTL that every gate is
open whenever its memory is enabled, from any register state, and ``make equiv-release-2.0``
proves the rest of the logic equal to release 2.0's RTL. No register gate was added beyond the 495
of synthesis, because the measurement showed the memory gates meeting the power target alone. The
reasons, the plan, the enables and the proofs are in the specification, Power.

The layout of release 2.1 is that of the ninth whole run (signoff-9, commit 1ca05ad). The commits
from 1ca05ad to 3b124d8 change only records, documents, CI and the equivalence check's handling
of the memory gates. From a clean checkout of 3b124d8, ``make signoff`` and the ``--release`` runs
of both configurations all gave SIGNOFF PASS at both grades.

The ninth run took 29 min 49 s, with the power measurement running on seven cores beside it. Of
that, about 2 min went to the layout, 785 s to the 1.1 GHz sign-off run, 723 s to the 1.0 GHz run
and 153 s to the own checks.

The power target was at most 55.2 mW at 1.1 GHz and 50.3 mW at 1.0 GHz, 20% under release 2.0.
The figures of release 2.1 come from signoff-9 and those of release 2.0 from signoff-8 (commit
9ea1631, the layout of 2b5b4b6), both at TT.

================================  ==========================  ==========================
Item                              Release 2.0 (signoff-8)     Release 2.1 (signoff-9)
================================  ==========================  ==========================
power, workload, 1.1 / 1.0 GHz    68.98 / 62.87 mW            50.92 / 46.44 mW
                                                              (-26.2% / -26.1%)
power, mixed run, 1.1 / 1.0 GHz   68.04 / 62.01 mW            47.68 / 43.49 mW (-29.9%)
setup slack at SS, 1.1 / 1.0 GHz  +35.2 / +126.2 ps           +25.9 / +116.9 ps
hold slack at FF                  +3.8 ps (shift mode)        +7.7 ps
cells, synthesized / placed       46,935 / 57,380             47,130 / 57,356
SLVT share of the final cells     16.2%                       19.6%
utilization at floorplan          52.29% (54.07% placed)      52.26%
drop VDD, 1.1 / 1.0 GHz           16.4 / 15.0 mV              12.7 / 11.6 mV
drop VSS, 1.1 / 1.0 GHz           13.4 / 12.2 mV              11.3 / 10.3 mV
``clk`` insertion at SS           303.4 ps                    325.5 ps
skew, port skew                   33.4 ps, 13.8 ps            21.3 ps, 8.7 ps
memory clock gates                none                        10
flops behind a clock gate         7,151 (83.5%), 495 gates    7,155 (83.5%), 505 gates
grid track share, M6 / M7         20.0% / 17.7%               20.0% / 17.7%
================================  ==========================  ==========================

The power of both releases at both grades by group, unit and field, for the workload (context 0
alone) and for the throttled mixed run (``random_mixed``, all four contexts with input gaps and
output back-pressure), is in ``runs/2026-12-23-power-2.0.rst`` and
``runs/2026-12-23-power-2.1.rst``. ``make power-measure`` takes about 27 minutes, four power runs
of 6 to 7 minutes each.

Release 2.0
-----------

Release 2.0 is the new base of the 1.1 GHz grade. One layout, built for 909 ps, passes the sign-off
command at 1.1 GHz (``bunting_hce_1100``) and at 1.0 GHz (``bunting_hce``), with the framing check of the
field input in the RTL (Bunting-HCE specification, The 1.1 GHz grade). Its layout is that of the
eighth whole run (signoff-8, commit 9ea1631). The 17 registers of the framing check, which
release 1.3 takes from the spares, are ordinary scan flops from release 2.0 on.

``make release-2.0`` extracts 2b5b4b6 whole into ``build/release-2.0/``, builds its layout there
with that commit's own make files and holds the final DEF to the SHA-256 that two clean builds of
2b5b4b6 gave (``runs/2026-12-23-release-2.0-rebuild.rst``). CI runs it.

Release 1.3
-----------

Release 1.3 adds the framing check of the field input to release 1.2 as a metal-only change, made
on release 1.2's spare cells (signoff-7, commit db16398). ``make eco`` rebuilds release 1.3 from its
commit, and that tree builds release 1.2 from 1db935d itself. CI compares the spares taken, the
nets routed again and the masks changed with release 1.3's record. ``make base``,
``make signoff-eco`` and ``make views-eco`` run release 1.3's own targets.

The ``[frozen] layers`` check of the sign-off command fails a listed layer on any change, as a
trial run showed. The configuration of release 1.3 therefore lists only M7 and V6, the masks that
the change leaves alone. The changed masks are written in its record and checked by
``make eco-layers``. The 17 flops that release 1.3 takes from the spares are not in its scan
chains.

Release 1.2
-----------

Release 1.2 adds spare cells and a metal-programmable version field (signoff-6, commit 8ca5c9e).
Its outline of 39,121.1 um2 is kept by every later release.

Release 1.1
-----------

Release 1.1 meets the field latency of 19 cycles, with a new layout at the frozen outline
(signoff-5, commit 03b7279).

Release 1.0
-----------

Release 1.0 is the first full layout (signoff-4, commit 2deb5b5). It was not signed off, because
the latency goal was still open.
