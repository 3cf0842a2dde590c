# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is a single flat level of about 50,000 cells
and nine SRAM macros on ASAP7, with M8 and M9 removed. Release 2.0 is one layout signed off at two
grades: `bunting_hce` at the specification's 1.0 GHz and `bunting_hce_1100` at 1.1 GHz (`clk`
909 ps, `axil_clk` 1,818 ps), with the same function, cycle counts, outline, pins and port
budgets in picoseconds. Because the block is flat, its timing is the flat timing of this one
level.

![Routed layout](doc/images/route.png)

The picture is the routed layout of release 2.0 (the eighth whole run, commit 9ea1631, whose
layout release commit 2b5b4b6 rebuilds byte for byte): signal wiring on M2 to M7, the supply
straps on M5 to M7 in grey, the macro row along the north edge, the register unit against the
notch and the staging macro in the narrow arm with its five VDD straps. `doc/images/place_units.png`
shows the units in colour and `doc/images/spares.png` the 26 islands of spare cells. All three are
made by `make final doc-pictures` ([doc/images/README.rst](doc/images/README.rst)).

## Release 2.0: targets and results at both grades

Every figure below comes from the eighth whole sign-off run, made by `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 9ea1631 and recorded in
`runs/2026-12-23-signoff-8.rst` and `runs/signoff.csv`; the 1.0 GHz grade's slacks at TT and FF and its drop per rail come from the
`make signoff` of the release run, whose layout is byte for byte the same
(`runs/2026-12-23-release-2.0.rst`). It ran
both configurations on the one layout: **SIGNOFF PASS** for `bunting_hce_1100` and for
`bunting_hce`, 28 checks passed each, nothing pending, and every own check passed.

| item | target | 1.1 GHz grade | 1.0 GHz grade | status |
|---|---|---|---|---|
| setup slack, func | at least 0 | SS +35.2 ps, TT +128.6 ps, FF +179.3 ps at 909 ps | SS +126.2 ps, TT +219.6 ps, FF +270.3 ps at 1.0 ns | met |
| hold slack, func | at least 0 | SS +20.1 ps, TT +11.8 ps, FF +5.4 ps | the same layout and hold | met |
| setup / hold slack, shift | at least 0 at 10 ns | SS +7.36 ns; hold FF +3.8 ps | the same | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | 4.00 | met |
| field latency, idle block | at most 19 cycles at 8 lanes | 19 | 19 | met, no margin for 124 fields |
| cells | about 50,000, at most 100,000 | 46,935 synthesized, 57,380 placed without fill and taps | the same | met |
| SLVT share | at most 35% of cells | 16.2% of the final cells | the same | met |
| die area | at most 39,121.1 um2 | 39,121.1 um2, the outline of release 1.2 | the same | met |
| utilization | 51.80% at the freeze, within a point | 52.29% at floorplan with scan flops, 54.07% placed (release 1.2: 52.29%, 53.88%) | the same | met |
| static drop, VDD | at most 2.5% | 2.35%, 16.4 mV at the staging macro, macro power x1.1 | 2.14%, 15.0 mV | met |
| static drop, VSS | at most 2.5% | 1.91%, 13.4 mV | 1.74%, 12.2 mV | met |
| power, workload at TT | reported | 68.98 mW at 909 ps (54.6 mW in the memories), 1.30 mW leakage | 62.87 mW at 1.0 ns (49.8 mW in the memories), 1.30 mW leakage | reported |
| clock insertion, skew | within the port limits | `clk` 303.4 ps SS, 217.7 TT, 168.6 FF; skew 33.4 ps, port skew 13.8 ps | the same tree | met |
| grid track share | at most 20% over logic | M6 20.0%, M7 17.7% | the same | met |
| spares | about 1%, 32 flops at least | 546 gates, 50 flops, 170 ties in 26 islands, as in release 1.2 | the same | met |
| scan | every chain | 16 chains of 535 to 536 flops (8,564), shifted on the final netlist | the same | met |
| DRC, LVS, routing, layers | clean, nothing above M7 | no marker, clean, 39 GDS layers none above M7 | the same | met |
| bench, coverage, mutants | every run, 90%, 85% / 70% | 12 of 12 runs; 99.88% / 99.64%; 96.7% / 100% | the same | met |

The measurements on release 1.2 at 909 ps, the failing classes (the packer's head count to the
stream residuals at -45.2 ps, the memory read cycle, the dynamic table's context select, the
Huffman reader, the static search, the lanes, and `rst_n` at -0.7 ps; VDD drop 17.6 mV) and the
fix of each are in `doc/specification.rst`, The 1.1 GHz grade. Every class was met by the
layout's own repair at 909 ps (threshold voltage and size); no RTL change, useful skew, macro move
or pipeline stage was needed. The drop is held by VDD straps of the block's own metal across the
staging macro. The run's before-and-after table against the sixth run is in
`runs/2026-12-23-signoff-8.rst`.

## Release 1.3: the framing check as a metal change

Release 1.3 adds the field input's framing check (`doc/interface.rst`, Framing check): a beat
whose `tlast`, `tkeep` or first flag disagrees with its field's lengths sets its context's bit in
STATUS[15:12], which software clears by writing 1, and ID's version moves from 01 to 02. It is
made as a metal-only change of release 1.2: it rebuilds release 1.2 from commit 1db935d, takes
the fan-in of the changed registers from the synthesized new RTL, maps it onto the spare kinds,
rewires spares in a copy of the routed base and routes only the touched nets again
(`doc/specification.rst`, Spare cells and metal changes). Since release 2.0 changed the
constraints, flow and RTL of this tree, `make eco` extracts release 1.3's commit a4c212f whole
into `build/release-1.3/` and runs its own `make eco` there (its RTL, constraints, flow settings,
change scripts and configuration `signoff/bunting_hce_eco.toml` of that commit); `make base`,
`make signoff-eco` and `make views-eco` do the same. CI rebuilds it so and compares its spares
taken, nets routed again and masks changed with release 1.3's record (`make eco-record`).

The seventh run, `make signoff-eco SIGNOFF_FLAGS=--record` on a clean checkout of commit db16398
(`runs/2026-12-23-eco-1.3.rst`), gave **SIGNOFF PASS** with 29 checks passed, the frozen check
included: no cell added, moved or changed, pins and outline unchanged, and M7 and V6 unchanged.

| item | release 1.2 (signoff-6, 8ca5c9e) | release 1.3 (signoff-7, db16398) |
|---|---|---|
| setup slack, func SS / TT / FF | +48.0 / +206.3 / +264.1 ps | +48.0 / +203.8 / +262.8 ps |
| hold slack, func SS / TT / FF | +20.9 / +12.0 / +6.5 ps | +21.0 / +12.0 / +6.5 ps |
| setup slack, shift SS | +7.38 ns | +7.14 ns |
| spares taken | none | 113 gates (93 patch, 9 port buffers, 11 hold stages) and 17 flops of 546 and 50 |
| cells added, moved | - | 0, 0 |
| nets routed again | - | 328 |
| masks changed | - | M1 to M6 and V1 to V5 (11); M7 and V6 held |
| flops from spares outside the scan chains | - | 17 of 8,564 registers, not scan-tested |
| drop VDD / VSS | 2.29% / 1.67% | 2.29% / 1.67% |
| power, workload at TT | 62.69 mW | 62.72 mW |
| coverage, lines / branches | 99.81% / 99.51% | 99.88% / 99.64% |
| mutants, all / control | 96.7% / 100% | 96.7% / 100% |

Release 1.3 is commit a4c212f. From a clean checkout of it, `make signoff-eco` and then
`signoff run signoff/bunting_hce_eco.toml --release` both gave SIGNOFF PASS, 30 checks passed,
with the record check at 19 of 19 against the seventh run (`runs/2026-12-23-release-1.3.rst`), so
release 1.3 is signed off. Its RTL and change flow are those of db16398; a4c212f only stops the
base from being extracted again by the own checks.

The bench after a4c212f also checks a faulty beat taken just before a one-cycle core reset,
which catches the last surviving mutant of the new logic; that bench, at commit 6049c7d, is
locked and judges release 2.0.

The framing check's bench run, its mutants and its review are in `runs/2026-12-23-framing-bench.rst`
and `doc/design_review.rst` (cases 24 to 35). `make views-eco` writes the hand-off views of release
1.3, and `doc/integration.rst` gives its register changes.

## Releases

Release 2.0 is commit 2b5b4b6: the new base, laid out for 1.1 GHz and signed off at both grades.
From a clean checkout of it, `make signoff` and then `signoff run signoff/bunting_hce_1100.toml
--release` and `signoff run signoff/bunting_hce.toml --release` all gave SIGNOFF PASS, 29 checks passed each, with the record
check at 19 of 19 for each level, so release 2.0 is signed off at both grades
(`runs/2026-12-23-release-2.0.rst`). Its layout is that of the eighth run (commit 9ea1631); the
commits between them change only the record and the documents.

`make release-2.0` extracts 2b5b4b6 whole into `build/release-2.0/`, builds its layout there to
the final DEF with that commit's own make and compares the DEF's SHA-256 with the release's,
which two clean builds of 2b5b4b6 gave alike (`runs/2026-12-23-release-2.0-rebuild.rst`). It takes
about 2 min from an empty folder on 7 cores, and `make release-2.0-selftest` shows the
comparison failing on a wrong reference and on a missing DEF.

Release 1.3 is commit a4c212f, the metal change above. Release 1.2 is commit 1db935d: the base
with spare cells and a metal-programmable version field. Its RTL, constraints and flow are those
of commit 8ca5c9e, which the sixth run judged. From a clean checkout of 1db935d, `make signoff`
and then `signoff run signoff/bunting_hce.toml --release` both gave SIGNOFF PASS, 29 checks
passed, with the record check at 19 of 19 (`runs/2026-12-23-release-1.2.rst`), so release 1.2 is
signed off. Release 1.1 is commit f607f3c, signed off the same way (`runs/2026-12-23-release.rst`),
and it has no spares. Release 1.0 is commit fa865b5 and was not signed off
(`runs/2026-12-22-release.rst`). The repository carries no tag, and releases are named by their
commits.

Run times are those of one run on this machine (15 cores, 48 GB), alone on it unless stated, and
vary with its load and from one machine of this kind to another. The eighth run took 26 min 23 s:
1 min 35 s of layout, 714 s for the 1.1 GHz sign-off run, 734 s for the 1.0 GHz one and 35 s of
own checks. The release run of 2.0 took 33 min 39 s for `make signoff` (962 s and 901 s in the two sign-off
runs, with the hand-off views made on two other cores meanwhile), then 968 s for the 1.1 GHz
`--release` and 966 s for the 1.0 GHz one. The sixth run took 17 min 13 s, and the release run of 1.2
15 min 49 s for `make signoff` and 14 min 39 s for `--release`. For release 1.3, the seventh run
took 24 min 34 s and the release run 15 min 34 s for `make signoff-eco` and 12 min 1 s for
`--release`.

## What is signed off and what is open

Release 2.0 (2b5b4b6) is signed off at both grades: the eighth whole run with `--record`, then `make signoff` and
`--release` of both configurations on a clean checkout of the release commit, all SIGNOFF PASS. Releases 1.2 (1db935d) and 1.3 (a4c212f) are signed
off, and CI rebuilds release 1.3 from its commit and compares it with its record. Nothing stands in
`signoff/pending`.

The new base's metal changes touch M1 to M5 and V1 to V4 (the spare plan in
`doc/specification.rst`, The 1.1 GHz grade): a net that a change must read or rewire loses its
whole route and is routed again on M2 to M4, so M5 and V4 change where such a net was wired on
M5. Keeping such a net's wiring above M4 and reconnecting it below was tried and the router took
the wiring up all the same, so it is not done. A change that must read a net wired on M6 or M7
would change those masks too. CI holds the test change of `make change` to the nine masks of the
plan.

In the sign-off command, `[frozen] layers` lists the layers that must not change: it fails a
listed layer on any change, as a trial run showed. The configuration of release 1.3 therefore lists
M7 and V6, the masks that the change leaves, and the changed masks are written in its record and
checked by `make eco-layers`.

The latency goal is met with no margin at both grades: 124 fields take the full 19 cycles at
eight lanes, and a capacity reduction's evictions are timed apart. At four to seven Huffman lanes
every bench run passes and the latency is 22 cycles (`runs/2026-12-23-lanes4.rst`); the limit of
19 is the eight-lane figure.

Weaknesses that stand: at 1.1 GHz VDD keeps 1.1 mV of drop margin at the staging macro, and the
grid's share of M6 over logic stands at its limit of 20.0%; the worst hold is +3.8 ps, on a scan
hop in the shift mode at FF (release 1.2: +6.5 ps); `doc/views.rst` still gives the figures of
the layout of 03b7279; the aligned reads and the read-ahead are built for eight lanes and are off below
that; one mutant survivor has a written argument (`runs/2026-12-22-bench.rst`); the bench's own
weaknesses are listed in `runs/2026-12-23-bench-build.rst`; no implant check ran on the spare
islands; the framing check charges a fault to the `tid` of the beat that shows it, so a field of
another context that cuts in without any `tlast` is charged to that context; `tkeep` and `tlast`
are not driven unknown between beats by the bench; a fault that falls due on the edge at which
the readies rise after a register reset is not predicted by the bench. The 17 flops of release
1.3 that come from the spares are not in its scan chains; in release 2.0 they are scan flops. The
outline is fixed at the freeze, and the RTL changes after it are in `doc/specification.rst`,
Floorplan.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. It runs the
lock check of both grades, the bench and mutants in the sign-off command, the bench's runs again in
the four-state simulator at eight and at four Huffman lanes, synthesis and the flow through
placement with its integration checks, equivalence of the placed netlist with the RTL, the early
sign-off check of the placed DEF for both grades, the floorplan and scan targets, the check of
unknown outputs after reset and of the grid's track share, the self-tests of the project's own
checks, each of which is seen to fail on a bad input under `tests/cases/`, release 1.3 rebuilt
from its commit and compared with its record, and the metal change stage of this layout on its
test change with the plan's layer check. The release 1.3 step needs the repository's history,
since it extracts releases 1.3 and 1.2 from their commits. `.ci/run` on a clean clone of the
release commit 2b5b4b6 with an empty `HOME` passed 8 of the 9 steps in 19 min 57 s, the rebuild of
release 1.3 and its comparison with the record included (356 s); its new change-stage step failed
there, because the patch step lacked the layout's final DEF as a prerequisite on a clean build.
Commit 5970761 adds it, and `.ci/run` on a clean clone of 5970761 passed all nine steps in
21 min 35 s, alone on the machine with `-j 14` for the sign-off command and eight threads for the
flow (release 1.3's step 335 s, the change stage 160 s), a little over the aim of 20 minutes.

`make signoff` is the sign-off of the layout. From a clean checkout it builds the layout to the
merged GDS, the ECO stage included, runs `signoff run` on `signoff/bunting_hce_1100.toml` and then
on `signoff/bunting_hce.toml`, and then the project's own checks (scan shift of all 16 chains,
unknown control outputs after reset on the final netlist, GDS layer count, grid track share, clock
report, floorplan, utilization and SLVT share on the final layout). It fails when any of them
fails and ends with one summary line for each. `SIGNOFF_FLAGS` passes `--record` or `--release`
on, and the spare cells' stage, their list and their final check run within it. The
constraints read the core clock's period from `CLK_PERIOD_PS`: each configuration sets it in its
functional mode, and the flow sets it from `layout_period_ps` in `flow/settings.tcl` (909).

`make views` writes the hand-off views into `build/views/` (GDS, LEF abstract, netlists, SPEF
and the shift mode's SDC once, and for each grade its functional SDC and Liberty at SS and FF at
its own period), reads each back and compares port arcs of the models with flat timing at each
grade's period (`doc/views.rst`). It needs `make final` first. On the layout of release 2.0 it
passed at commit d4ed1b8, after which the timing model's comparison clocks the block at the
layout's period (909 ps) instead of 1,000 ps: all 18 port arcs agree with flat timing within 2 ps
at both corners. The figures in `doc/views.rst` are still those of the layout of 03b7279, and
`make views-figures` prints the same figures from the last run.

| target | what it does |
|---|---|
| `make bench-runs` | the bench's runs side by side in the simulator (about 5 s) |
| `make bench-runs-lanes4` | the same runs at four Huffman lanes, without the 8-lane latency limit (about 5 s) |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make synth` | synthesis, with cell counts by unit |
| `make floorplan` | floorplan, macros, pins, taps, grid and scan flops |
| `make place` | placement, placed timing report and picture |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make route`, `make gds`, `make final` | clock tree, routing, ECO, fill, GDS merge |
| `make clock-report` | insertion delay and skew of each clock at port registers and macros |
| `make spare-check`, `make spare-list` | every spare cell unchanged in the final layout; the list copied to `doc/spares.csv` |
| `make scan-shift` | shift through all 16 chains of the routed netlist |
| `make xcheck`, `make xcheck-netlist` | no control output unknown after reset, RTL and routed netlist |
| `make gds-layers`, `make track-share` | GDS layer count, grid track share on M6 and M7 |
| `make power-sources` | the M7 feed points of the drop analysis, from the grid |
| `make power-measure`, `make power-measure-selftest` | power of the layout at both grades on the workload and the throttled mixed run, by group, unit and field; its self-test |
| `make memory-shares` | share of cycles in which each memory is enabled, read, written and clocked, in the RTL on the same runs |
| `make signoff` | layout from scratch, both grades' sign-off runs and own checks, with a summary |
| `make views`, `make views-selftest` | hand-off views of both grades, read back and compared; their self-test |
| `make views-figures` | the figures of `doc/views.rst` from the last `make views` |
| `make change`, `make change-layers` | the metal change stage on the test change; its masks against the spare plan |
| `make base` | release 1.2's layout, rebuilt from its commit by release 1.3's tree |
| `make eco`, `make eco-record` | release 1.3 rebuilt from its commit; its figures against its record |
| `make eco-layers`, `make eco-selftest` | release 1.3's layer check and its self-test, in its own tree |
| `make signoff-eco`, `make views-eco` | the whole run and the hand-off views of release 1.3, in its own tree |
| `make release-2.0`, `make release-2.0-selftest` | release 2.0's layout rebuilt from its commit and its final DEF against the release's SHA-256; the comparison's self-test |
| `make ci` | every CI step |

`flow/grade_timing.tcl` times a routed database at a grade's period, one corner a session, and
`scripts/path_summary --classes` sorts its paths by class. Each stage saves its database under
`build/flow/` and is run again only when the content of one of its inputs changes. The
implementation tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the specification and plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and stream framing
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models and what they leave out
- `doc/integration.rst`: pins, supply feeds, clocking, resets, scan and memory placeholders for
  chip integration
- `doc/views.rst`: the hand-off views, how each is made and read back
