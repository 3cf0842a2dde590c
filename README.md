# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is the single flat level `bunting_hce` of
about 50,000 cells and nine SRAM macros on ASAP7, with M8 and M9 removed, at 1.0 GHz. Because
the block is flat, its timing is the flat timing of this one level.

![Routed layout](doc/images/route.png)

The picture is the routed layout of commit 2deb5b5 (signal wiring on M2 to M7, the macro row
along the north edge, the register unit against the notch and the staging macro in the narrow
arm), made by `make final doc-picture`.

## Targets and results

Every figure below comes from the fourth whole sign-off run, made by `make signoff` on a clean
checkout of commit 2deb5b5 and recorded in `runs/2026-12-22-signoff-4.rst` and
`runs/signoff.csv`, unless its row names another run. Its verdict is SIGNOFF OPEN: 27 checks
pass, and the latency goal fails and stands on the pending list. The block is therefore not
signed off.

| item | target | measured | run, commit | status |
|---|---|---|---|---|
| setup slack, func | at least 0 at 1.0 ns | SS +35.2 ps, TT +177.1 ps, FF +236.2 ps | signoff-4, 2deb5b5 | met |
| hold slack, func | at least 0 | SS +18.1 ps, TT +12.5 ps, FF +7.5 ps | signoff-4, 2deb5b5 | met |
| setup slack, shift | at least 0 at 10 ns | SS +7.42 ns, TT +7.60 ns, FF +7.70 ns | signoff-4, 2deb5b5 | met |
| hold slack, shift | at least 0 | SS +18.1 ps, TT +12.5 ps, FF +7.5 ps | signoff-4, 2deb5b5 | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | signoff-4, bench `test=workload` | met |
| field latency, idle block | at most 19 cycles | 20 (colliding 39 + 25-byte field, five-bit value from a row's last byte) | signoff-4, bench `test=latency` | **open, listed** |
| cells | about 50,000 planned, at most 150,000 | 46,409 synthesized, 55,071 placed without fill and taps | signoff-4, 2deb5b5 | met |
| SLVT share | at most 35% of cells | 7.7% of the final cells | `make signoff`, 2deb5b5 | met |
| die area | at most 39,121.1 um2 (frozen outline) | 39,121.1 um2 bounding box, L of 31,476.9 um2 | signoff-4, 2deb5b5 | met |
| core utilization | 52% at the freeze | 51.84% with scan flops, 7,142.1 um2 of cells | `make signoff`, 2deb5b5 | met |
| static drop, VDD | at most 2.5% (17.5 mV) | 2.28%, 15.9 mV at the staging macro | signoff-4, 2deb5b5 | met |
| static drop, VSS | at most 2.5% (17.5 mV) | 1.70%, 11.9 mV in the macro row | signoff-4, 2deb5b5 | met |
| power | workload activity at 1.0 ns, TT | 62.6 mW, 49.8 mW of it in the memories | signoff-4, 2deb5b5 | reported |
| DRC | no marker | none in the 84 sampled windows | signoff-4, 2deb5b5 | met |
| LVS | clean | no open, short or missing label; memories as black boxes | signoff-4, 2deb5b5 | met (the kit has no LVS deck) |
| routing | no open, short or marker | none | signoff-4, 2deb5b5 | met |
| grid track share | at most 20% over logic | M6 19.8%, M7 17.7% | `make signoff`, 2deb5b5 | met |
| layers | nothing on V7, M8, V8, M9 | 39 layers, none above M7 | `make signoff`, 2deb5b5 | met |
| clock insertion delay | reported | `clk` 358.8 ps SS, 255.1 ps TT, 196.4 ps FF (mean at the registers) | signoff-4, 2deb5b5 | reported |
| clock skew | within the port limits | 22.2 ps over the registers, port skew 9.8 ps at most, slew 31.6 ps | signoff-4, 2deb5b5 | met |
| equivalence | equivalent | final netlist equal to the RTL with scan_en = 0 | signoff-4, 2deb5b5 | met |
| scan shift | every chain | 16 chains of 528 to 529 flops shift on the final netlist | `make signoff`, 2deb5b5 | met |
| bench | every run passes | 12 of 12 runs | signoff-4, 2deb5b5 | met |
| coverage | 90% of lines and branches | 99.81% of lines, 99.48% of branches | signoff-4, 2deb5b5 | met |
| mutants | 85% of all, 70% of control | 96.7% (29 of 30), 95% (19 of 20) | signoff-4, 2deb5b5 | met, 2 survivors argued in runs/ |
| gate-level simulation | every run | 24 of 24 on the synthesized and final netlists | signoff-4, 2deb5b5 | met |

The block is flat, so its timing is the flat timing of the single level `bunting_hce`. Runs and
their records are in [runs/](runs/README.rst).

Release 1.0 is commit fa865b5, tagged `v1.0`. From a clean checkout of it, `make signoff` gave
SIGNOFF OPEN with the same figures as the fourth run (its record check held all 18 figures of
`runs/signoff.csv`), and `signoff run signoff/bunting_hce.toml --release` gave SIGNOFF FAIL on
the open latency row alone (`runs/2026-12-22-release.rst`). The figures above are those of
release 1.0.

## What is signed off and what is open

The fourth whole run passed every check but one, so the block is **not signed off**. Open, in
`signoff/pending`:

- `bunting_hce:goals:bench_field_latency_cycles`: 20 cycles against 19. A 39 + 25-byte field
  that collides with its pair candidate, whose value starts at a staging row's last byte and
  takes five-bit codes, needs three staging reads for its first 64-bit Huffman word. The best
  figure is 20, and closing QPACK fields were brought from 22 to 19 cycles (commit 456ecbf).
  The remaining case needs a staging read in the cycle the decision is taken, or values that
  start on a row boundary (`doc/specification.rst`, Latency and throughput).

Closed since the third run: the DRC markers inside the memories' abstracts (the memories are
streamed as placeholders) and the VSS drop at the staging macro (an M6 landing under its feed
point), both in `runs/2026-12-22-closure.rst`. Two mutant survivors have a written argument
that no output can differ and no test (`runs/2026-12-22-bench.rst`). The outline is fixed at
the freeze, and one RTL change followed it (commit 456ecbf, `doc/specification.rst`,
Floorplan).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. It runs the
bench and mutants in the sign-off command, synthesis and the flow through placement with its
integration checks, equivalence of the placed netlist with the RTL, the early sign-off check of
the placed DEF, the floorplan and scan targets, the check of unknown outputs after reset and
of the grid's track share, and the self-tests of the project's own checks, each of which is
seen to fail on a bad input under `tests/cases/`. `make ci` passed all seven steps in
905 s on 8 cores on a clean clone of e106c5f, before the latency cases joined the bench.

`make signoff` is the sign-off of the level. From a clean checkout it builds the layout to the
merged GDS, the ECO stage included, runs `signoff run signoff/bunting_hce.toml` and then the
project's own checks (scan shift of all 16 chains, unknown control outputs after reset on the
final netlist, GDS layer count, grid track share, clock report, floorplan, utilization and SLVT
share on the final layout). It fails when any of them fails and ends with one summary line for
each. On this machine it took 28 min 23 s (commit 2deb5b5, layout on 8 cores with 8 threads,
the sign-off command with `-j 14`). `SIGNOFF_FLAGS` passes `--record` or `--release` on.

`make views` writes the hand-off views into `build/views/` (GDS, LEF abstract, Liberty at SS
and FF, netlists, SPEF, SDC of each mode), reads each back and compares port arcs of the
models with flat timing (`doc/views.rst`). It needs `make final` first and took 93 s on a
clean checkout of 2deb5b5.

| target | what it does |
|---|---|
| `make bench-runs` | the bench's runs side by side in the simulator (about 5 s) |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make synth` | synthesis, with cell counts by unit |
| `make floorplan` | floorplan, macros, pins, taps, grid and scan flops |
| `make place` | placement, placed timing report and picture |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make route`, `make gds`, `make final` | clock tree, routing, ECO, fill, GDS merge |
| `make clock-report` | insertion delay and skew of each clock at port registers and macros |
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
