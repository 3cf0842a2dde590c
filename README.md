# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is the single flat level `bunting_hce` of
about 50,000 cells and nine SRAM macros on ASAP7, with M8 and M9 removed, at 1.0 GHz. Because
the block is flat, its timing is the flat timing of this one level.

![Routed layout](doc/images/route.png)

The picture is the routed layout of commit 03b7279 (signal wiring on M2 to M7 with the supply
straps in grey, the macro row along the north edge, the register unit against the notch and the
staging macro in the narrow arm), made by `make final doc-pictures`. A placement picture coloured
by unit and a picture of the spare cells are made with it, and
[doc/images/README.rst](doc/images/README.rst) describes all three.

## Targets and results

Every figure below comes from the fifth whole sign-off run, made by `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 03b7279 and recorded in
`runs/2026-12-23-signoff-5.rst` and `runs/signoff.csv`, unless its row names another run. Its
verdict is **SIGNOFF PASS**: 28 checks pass and nothing is pending.

| item | target | measured | run, commit | status |
|---|---|---|---|---|
| setup slack, func | at least 0 at 1.0 ns | SS +34.0 ps, TT +195.9 ps, FF +250.3 ps | signoff-5, 03b7279 | met |
| hold slack, func | at least 0 | SS +18.5 ps, TT +11.7 ps, FF +6.6 ps | signoff-5, 03b7279 | met |
| setup slack, shift | at least 0 at 10 ns | SS +7.33 ns, TT +7.54 ns, FF +7.66 ns | signoff-5, 03b7279 | met |
| hold slack, shift | at least 0 | SS +18.5 ps, TT +11.7 ps, FF +3.6 ps | signoff-5, 03b7279 | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | signoff-5, bench `test=workload` | met |
| field latency, idle block | at most 19 cycles | 19, the maximum over 2,398 fields that the latency run searches | signoff-5, bench `test=latency` | met, no margin for 124 fields |
| cells | about 50,000 planned, at most 150,000 | 47,945 synthesized, 55,688 placed without fill and taps | signoff-5, 03b7279 | met |
| SLVT share | at most 35% of cells | 7.0% of the final cells | `make signoff`, 03b7279 | met |
| die area | at most 39,121.1 um2 (frozen outline) | 39,121.1 um2 bounding box, L of 31,476.9 um2 | signoff-5, 03b7279 | met |
| core utilization | 51.80% at the freeze, within a point | 52.36% with scan flops, 0.56 points over | `make signoff`, 03b7279 | met |
| static drop, VDD | at most 2.5% (17.5 mV) | 2.27%, 15.9 mV at the staging macro | signoff-5, 03b7279 | met |
| static drop, VSS | at most 2.5% (17.5 mV) | 1.69%, 11.9 mV in the macro row | signoff-5, 03b7279 | met |
| power | workload activity at 1.0 ns, TT | 62.2 mW, 49.7 mW of it in the memories | signoff-5, 03b7279 | reported |
| DRC | no marker | none in the 84 sampled windows | signoff-5, 03b7279 | met |
| LVS | clean | no open, short or missing label; memories as black boxes | signoff-5, 03b7279 | met (the kit has no LVS deck) |
| routing | no open, short or marker | none | signoff-5, 03b7279 | met |
| grid track share | at most 20% over logic | M6 19.8%, M7 17.7% | `make signoff`, 03b7279 | met |
| layers | nothing on V7, M8, V8, M9 | 39 layers, none above M7 | `make signoff`, 03b7279 | met |
| clock insertion delay | reported | `clk` 312.6 ps SS, 226.0 ps TT, 176.4 ps FF (mean at the registers) | signoff-5, 03b7279 | reported |
| clock skew | within the port limits | 31.2 ps over the registers, port skew 15.3 ps at most, slew 33.0 ps | signoff-5, 03b7279 | met |
| equivalence | equivalent | final netlist equal to the RTL with scan_en = 0 | signoff-5, 03b7279 | met |
| scan shift | every chain | 16 chains of 534 to 535 flops shift on the final netlist | `make signoff`, 03b7279 | met |
| bench | every run passes | 12 of 12 runs | signoff-5, 03b7279 | met |
| coverage | 90% of lines and branches | 99.81% of lines, 99.51% of branches | signoff-5, 03b7279 | met |
| mutants | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) | signoff-5, 03b7279 | met, 1 survivor argued in runs/ |
| gate-level simulation | every run | 24 of 24 on the synthesized and final netlists | signoff-5, 03b7279 | met |

The block is flat, so its timing is the flat timing of the single level `bunting_hce`. Runs and
their records are in [runs/](runs/README.rst).

Release 1.1 is commit f607f3c, whose RTL, bench, constraints and flow are those of 03b7279. From
a clean checkout of f607f3c, `make signoff` and then `signoff run signoff/bunting_hce.toml
--release` both gave SIGNOFF PASS, 29 checks passed, with the figures above
(`runs/2026-12-23-release.rst`), so release 1.1 is signed off. Release 1.0 is commit fa865b5.
It was not signed off: `signoff run --release` failed on its open latency row
(`runs/2026-12-22-release.rst`). The repository carries no tag, and releases are named by their
commits. Commits after f607f3c change the bench, CI and the documents, and leave the RTL,
constraints and flow as they are.

## What is signed off and what is open

The fifth whole run gave SIGNOFF PASS, so the layout of commit 03b7279 is signed off, and the
release run of release 1.1 (commit f607f3c, the same layout) gave SIGNOFF PASS too. Nothing
stands in `signoff/pending`.

The latency goal was open in release 1.0 and is met now. The bench's latency run searches the
fields that set the latency and fails when any takes more than 19 cycles. Two RTL changes after
release 1.0 brought the maximum from 20 to 19: the first string command goes to the Huffman
reader as the decision is taken, and a value's staging row is read ahead and read across row
boundaries (`runs/2026-12-23-latency.rst`, `doc/specification.rst`, Latency and throughput).
The 124 fields at 19 cycles keep no margin: short literal names in an extra slot, whose first
beat waits for the value's first word. A capacity reduction's evictions are timed apart (254
cycles from a full table) and are not in the field latency figure.

Weaknesses that stand: VDD keeps 1.6 mV of drop margin at the staging macro; the shift mode's
input hold meets by 3.6 ps with the BUFx2 driver and by 1.65 ps at zero input transition; the
aligned reads were simulated at eight lanes only; one mutant survivor has a written argument
(`runs/2026-12-22-bench.rst`); the bench's own weaknesses are listed in
`runs/2026-12-23-bench-build.rst`. The outline is fixed at the freeze, and the RTL changes after it
are in `doc/specification.rst`, Floorplan.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. It runs the
bench and mutants in the sign-off command, the bench's runs again in the four-state simulator at
eight and at four Huffman lanes, synthesis and the flow through placement with its integration
checks, equivalence of the placed netlist with the RTL, the early sign-off check of the placed
DEF, the floorplan and scan targets,
the check of unknown outputs after reset and of the grid's track share, and the self-tests of the
project's own checks, each of which is seen to fail on a bad input under `tests/cases/`. `.ci/run`
passed all seven steps of `make ci` in 622 s on a clean checkout of 48cc00b with an empty `HOME`,
alone on the machine with the default `-j 14` for the sign-off command and eight threads for the
flow. Its bench step (bench, coverage and mutants, then the four-state runs) took 176 s, since the
bench's tests became class methods (`runs/2026-12-23-bench-build.rst`). The bench, coverage and
mutant part had taken 3,056 s on four cores at f607f3c, before that change.

`make signoff` is the sign-off of the level. From a clean checkout it builds the layout to the
merged GDS, the ECO stage included, runs `signoff run signoff/bunting_hce.toml` and then the
project's own checks (scan shift of all 16 chains, unknown control outputs after reset on the
final netlist, GDS layer count, grid track share, clock report, floorplan, utilization and SLVT
share on the final layout). It fails when any of them fails and ends with one summary line for
each. On this machine it took 24 min 51 s on a clean checkout of f607f3c (layout on 8 cores
with 8 threads, the sign-off command with `-j 14`, 1,372 s of it in the sign-off command).
`SIGNOFF_FLAGS` passes `--record` or `--release` on.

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
