# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is the single flat level `bunting_hce` of
about 50,000 cells and nine SRAM macros on ASAP7, with M8 and M9 removed, at 1.0 GHz. Because
the block is flat, its timing is the flat timing of this one level.

![Routed layout](doc/images/route.png)

The picture is the routed layout of the sixth whole run (commit 8ca5c9e): signal wiring on M2 to
M7, the supply straps on M5 to M7 in grey, the macro row along the north edge, the register unit
against the notch and the staging macro in the narrow arm. `doc/images/place_units.png` shows the
units in colour and `doc/images/spares.png` the 26 islands of spare cells. All three are made by
`make final doc-pictures` ([doc/images/README.rst](doc/images/README.rst)).

## Targets and results

Every figure below comes from the sixth whole sign-off run, made by `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 8ca5c9e and recorded in
`runs/2026-12-23-signoff-6.rst` and `runs/signoff.csv`, unless its row names another run. Its
verdict is **SIGNOFF PASS**: 28 checks pass and nothing is pending.

| item | target | measured | run, commit | status |
|---|---|---|---|---|
| setup slack, func | at least 0 at 1.0 ns | SS +48.0 ps, TT +206.3 ps, FF +264.1 ps | signoff-6, 8ca5c9e | met |
| hold slack, func | at least 0 | SS +20.9 ps, TT +12.0 ps, FF +6.5 ps | signoff-6, 8ca5c9e | met |
| setup slack, shift | at least 0 at 10 ns | SS +7.38 ns, TT +7.57 ns, FF +7.67 ns | signoff-6, 8ca5c9e | met |
| hold slack, shift | at least 0 | SS +20.9 ps, TT +12.0 ps, FF +6.5 ps | signoff-6, 8ca5c9e | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | signoff-6, bench `test=workload` | met |
| field latency, idle block | at most 19 cycles at 8 lanes | 19, the maximum over 2,398 fields that the latency run searches | signoff-6, bench `test=latency` | met, no margin for 124 fields |
| cells | about 50,000 planned, at most 100,000 | 47,690 synthesized, 56,391 placed without fill and taps | signoff-6, 8ca5c9e | met |
| spare cells | about 1% of the cells and at least 32 flops | 546 gates (1.1%), 50 flops, 170 ties in 26 islands, 1.02% of the cell area | signoff-6, 8ca5c9e | met |
| SLVT share | at most 35% of cells | 10.6% of the final cells | `make signoff`, 8ca5c9e | met |
| die area | at most 39,121.1 um2 (frozen outline) | 39,121.1 um2 bounding box, L of 31,476.9 um2 | signoff-6, 8ca5c9e | met |
| core utilization | 51.80% at the freeze, within a point | 52.29% with scan flops, 0.49 points over; the spares take 0.25 points of the placed share | `make signoff`, 8ca5c9e | met |
| static drop, VDD | at most 2.5% (17.5 mV) | 2.29%, 16.0 mV at the staging macro | signoff-6, 8ca5c9e | met |
| static drop, VSS | at most 2.5% (17.5 mV) | 1.67%, 11.7 mV in the macro row | signoff-6, 8ca5c9e | met |
| power | workload activity at 1.0 ns, TT | 62.7 mW, 49.8 mW of it in the memories; spares' leakage 0.19 uW | signoff-6, 8ca5c9e | reported |
| DRC | no marker | none in the sampled windows | signoff-6, 8ca5c9e | met |
| LVS | clean | no open, short or missing label; memories as black boxes | signoff-6, 8ca5c9e | met (the kit has no LVS deck) |
| routing | no open, short or marker | none | signoff-6, 8ca5c9e | met |
| grid track share | at most 20% over logic | M6 16.9%, M7 16.1% | `make signoff`, 8ca5c9e | met |
| layers | nothing on V7, M8, V8, M9 | 39 layers, none above M7 | `make signoff`, 8ca5c9e | met |
| clock insertion delay | reported | `clk` 322.3 ps SS, 234.1 ps TT, 183.5 ps FF (mean at the registers) | signoff-6, 8ca5c9e | reported |
| clock skew | within the port limits | 22.6 ps over the registers, port skew 9.9 ps at most, slew 25.8 ps | signoff-6, 8ca5c9e | met |
| equivalence | equivalent | final netlist, spares included, equal to the RTL with scan_en = 0 | signoff-6, 8ca5c9e | met |
| scan shift | every chain | 16 chains of 534 to 535 flops shift on the final netlist; spare flops outside them | `make signoff`, 8ca5c9e | met |
| bench | every run passes | 12 of 12 runs | signoff-6, 8ca5c9e | met |
| coverage | 90% of lines and branches | 99.81% of lines, 99.51% of branches | signoff-6, 8ca5c9e | met |
| mutants | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) | signoff-6, 8ca5c9e | met, 1 survivor argued in runs/ |
| gate-level simulation | every run | 24 of 24 on the synthesized and final netlists | signoff-6, 8ca5c9e | met |

The block is flat, so its timing is the flat timing of the single level `bunting_hce`. Runs and
their records are in [runs/](runs/README.rst).

## Release 1.3: the framing check as a metal change

Release 1.3 adds the field input's framing check (`doc/interface.rst`, Framing check): a beat
whose `tlast`, `tkeep` or first flag disagrees with its field's lengths sets its context's bit in
STATUS[15:12], which software clears by writing 1, and ID's version moves from 01 to 02. It is
made as a metal-only change of release 1.2: `make eco` rebuilds release 1.2 from commit 1db935d,
takes the fan-in of the changed registers from the synthesized new RTL, maps it onto the spare
kinds, rewires spares in a copy of the routed base and routes only the touched nets again
(`doc/specification.rst`, Spare cells and metal changes). Its configuration is
`signoff/bunting_hce_eco.toml`, and `make signoff-eco` is its whole run.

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

Commits after a4c212f change the bench and the documents only: the framing run checks a faulty
beat taken just before a one-cycle core reset, which catches the last surviving mutant of the new
logic.

The framing check's bench run, its mutants and its review are in `runs/2026-12-23-framing-bench.rst`
and `doc/design_review.rst` (cases 24 to 35). `make views-eco` writes the hand-off views of release
1.3, and `doc/integration.rst` gives its register changes.

## Releases

Release 1.3 is commit a4c212f, the metal change above. Release 1.2 is commit 1db935d: the base
with spare cells and a metal-programmable version field. Its RTL, constraints and flow are those
of commit 8ca5c9e, which the sixth run judged. From a clean checkout of 1db935d, `make signoff` and then `signoff run signoff/bunting_hce.toml --release`
both gave SIGNOFF PASS, 29 checks passed, with the record check at 19 of 19
(`runs/2026-12-23-release-1.2.rst`), so release 1.2 is signed off. Release 1.1 is commit f607f3c,
signed off the same way (`runs/2026-12-23-release.rst`), and it has no spares. Release 1.0 is
commit fa865b5 and was not signed off (`runs/2026-12-22-release.rst`). The repository carries no
tag, and releases are named by their commits.

Run times are those of one run on this machine (15 cores, 48 GB) and vary with its load and from
one machine of this kind to another. The same `make signoff` of f607f3c took 24 min 51 s here and
54 min on another machine of this kind, where most of the difference was the mutant builds of the
bench before its change to class methods. The sixth run took 17 min 13 s here, and the release
run of 1.2 took 15 min 49 s for `make signoff` and 14 min 39 s for `--release`. For release 1.3,
the seventh run took 24 min 34 s and the release run 15 min 34 s for `make signoff-eco` and
12 min 1 s for `--release`.

## What is signed off and what is open

Release 1.2 (1db935d, the layout of 8ca5c9e) and release 1.3 (a4c212f, its metal change) are
signed off: each passed a whole run with `--record` and then `make signoff` and `--release` on a
clean checkout of the release commit. Nothing stands in `signoff/pending`.

In the sign-off command, `[frozen] layers` lists the layers that must not change: it fails a
listed layer on any change, as a trial run showed. The configuration of release 1.3 therefore lists
M7 and V6, the masks that the change leaves, and the changed masks are written in its record and
checked by `make eco-layers`.

The latency goal is met with no margin: 124 fields take the full 19 cycles at eight lanes, and a
capacity reduction's evictions are timed apart. At four to seven Huffman lanes every bench run
passes and the latency is 22 cycles (`runs/2026-12-23-lanes4.rst`); the limit of 19 is the
eight-lane figure.

Weaknesses that stand: VDD keeps 1.5 mV of drop margin at the staging macro; the aligned reads
and the read-ahead are built for eight lanes and are off below that; one mutant survivor has a
written argument (`runs/2026-12-22-bench.rst`); the bench's own weaknesses are listed in
`runs/2026-12-23-bench-build.rst`; no implant check ran on the spare islands; the 17 flops of
release 1.3 that come from the spares are not in the scan chains; the framing check charges a
fault to the `tid` of the beat that shows it, so a field of another context that cuts in without
any `tlast` is charged to that context; `tkeep` and `tlast` are not driven unknown between beats
by the bench; a fault that falls due on the edge at which the readies rise after a register reset
is not predicted by the bench. The outline is fixed at the freeze, and the RTL changes after it
are in `doc/specification.rst`, Floorplan.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. It runs the
bench and mutants in the sign-off command, the bench's runs again in the four-state simulator at
eight and at four Huffman lanes, synthesis and the flow through placement with its integration
checks, equivalence of the placed netlist with the RTL, the early sign-off check of the placed
DEF, the floorplan and scan targets, the check of unknown outputs after reset and of the grid's
track share, the self-tests of the project's own checks, each of which is seen to fail on a bad
input under `tests/cases/`, and the metal change of release 1.3 on release 1.2 rebuilt from its
commit, with its layer check and that check's self-test. The last step needs the repository's
history, since it extracts release 1.2 from its commit. `.ci/run` passed all eight steps of
`make ci` in 13 min 17 s on a clean checkout of 60004e5 with an empty `HOME`, alone on the machine
with the default `-j 14` for the sign-off command and eight threads for the flow; the metal-change
step took 272 s of it.

`make signoff` is the sign-off of the level. From a clean checkout it builds the layout to the
merged GDS, the ECO stage included, runs `signoff run signoff/bunting_hce.toml` and then the
project's own checks (scan shift of all 16 chains, unknown control outputs after reset on the
final netlist, GDS layer count, grid track share, clock report, floorplan, utilization and SLVT
share on the final layout). It fails when any of them fails and ends with one summary line for
each. Its last run took 17 min 13 s on a clean checkout of 8ca5c9e on this machine (layout on
8 cores with 8 threads, the sign-off command with `-j 10`, 893 s of it in the sign-off command);
the time is that of one run and is not a property of the design (see Releases).
`SIGNOFF_FLAGS` passes `--record` or `--release` on, and the spare cells' stage, their list and
their final check run within it.

`make views` writes the hand-off views into `build/views/` (GDS, LEF abstract, Liberty at SS
and FF, netlists, SPEF, SDC of each mode), reads each back and compares port arcs of the
models with flat timing (`doc/views.rst`). It needs `make final` first and took 62 s on three
cores at commit 64a9750, whose layout is that of 03b7279.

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
| `make signoff` | layout from scratch, sign-off run and own checks, with a summary |
| `make views`, `make views-selftest` | hand-off views, read back and compared; their self-test |
| `make base` | release 1.2's layout, rebuilt from its commit under `build/base` |
| `make eco` | the metal change of release 1.3 on a copy of release 1.2's routed database |
| `make eco-layers`, `make eco-selftest` | the layers that the change touched and no moved cell; its self-test |
| `make signoff-eco`, `make views-eco` | the whole run and the hand-off views of release 1.3 |
| `make ci` | every CI step |

Each stage saves its database under `build/flow/` and is run again only when the content of one
of its inputs changes. The implementation tools, their versions and the step that each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the specification and plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and stream framing
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models and what they leave out
- `doc/integration.rst`: pins, supply feeds, clocking, resets, scan and memory placeholders for
  chip integration
- `doc/views.rst`: the hand-off views, how each is made and read back
