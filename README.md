# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is the single flat level `bunting_hce` of
about 50,000 cells and nine SRAM macros on ASAP7, with M8 and M9 removed, at 1.0 GHz. Because
the block is flat, its timing is the flat timing of this one level.

![Placed layout](doc/images/place.png)

The picture is the placed layout at commit df1fd33 (macro row along the north edge, register
unit against the notch, staging macro in the narrow arm on its VSS feed point), made by
`make place doc-picture`.

## Targets and results

Figures of the whole sign-off run are from the third run (layout of commit c326819, checkout
of commit 5eb22f2), recorded in `runs/2026-12-22-signoff-3.rst` and `runs/signoff.csv`. Bench,
coverage and mutant figures of the current testbench come from the run named in their rows.

| item | target | measured | run, commit | status |
|---|---|---|---|---|
| clock `clk` | 1.0 ns at SS, both modes | setup +34.3 ps (SS), hold +0.5 ps (FF) | whole run 3, c326819 | met |
| clock `axil_clk` | 2.0 ns | within the same slack check | whole run 3, c326819 | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | bench `test=workload`, whole run 3 | met |
| field latency, idle block | at most 19 cycles | 19 (colliding 40 + 24-byte field) | bench `test=review`, whole run 3 | met, no margin |
| cells | about 50,000 planned, at most 100,000 | 46,292 synthesized, 54,976 routed without fill and taps | whole run 3, c326819 | met |
| SLVT share | at most 35% of cells | 13.6% | `make ci-floorplan` at 40df5bd | met |
| core utilization | 52% at floorplan | 51.80% with scan flops | `make final` at c326819 | met |
| static drop | at most 2.5% per rail | VDD within 2.5%, VSS 2.65% at the staging macro | whole run 3, c326819 | open, listed |
| power | workload activity at 1.0 ns | 62.8 mW, most of it in the macros | whole run 3 | reported |
| routing | no marker, open or short | none | whole run 3 | met |
| DRC | clean | 166 M4.S.2 markers inside the memories' abstracts | whole run 3 | open, listed |
| LVS | clean | traced to the cells' pins, clean | whole run 3 | met (the kit has no LVS deck) |
| equivalence | equivalent | final netlist equal to the RTL (scan_en = 0) | whole run 3 | met |
| port buffers, slew, load | within limits | every port buffered, no slew or load over | whole run 3 | met |
| bench | every run passes | 12 of 12 runs | `--only lock,design,bench,mutants,coverage` at 9addb95 | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | same run | met |
| mutants | 85% of all, 70% of control | 93.3% (28 of 30), 90% (18 of 20) | same run | met, 4 survivors listed in runs/ |

The block is flat, so its timing is the flat timing of the single level `bunting_hce`. Open
items stand in `signoff/pending` with their figures. Runs and their records are in
[runs/](runs/README.rst).

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the two protocol models, the RTL
of all six units at full size, the testbench, the constraints of both modes, synthesis, scan
stitching of 16 chains, the clock tree, routing on M2 to M7 with no router marker, the GDS
merge, timing at every corner in both modes, equivalence, LVS as the kit allows it, and the
project's own checks (GDS layers, grid track share, unknown outputs after reset, scan shift of
the routed netlist, clock report, floorplan and SLVT share).

Open: the VSS drop at the staging macro (2.65% against 2.5%) and the M4.S.2 markers inside the
memories' abstracts, both in `signoff/pending`, and four mutant survivors without a test
(`runs/2026-12-22-bench.rst`). Gate-level simulation with the current testbench passed 24 of 24 items
(`--only gatesim` at 2634acd).

The RTL is frozen at commit 4afff40 (`doc/specification.rst`, Floorplan).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. It runs the
bench and mutants in the sign-off command, synthesis and the flow through placement with its
integration checks, equivalence of the placed netlist with the RTL, the early sign-off check of
the placed DEF, the floorplan and scan targets, the check of unknown outputs after reset and
of the grid's track share, and the self-tests of the project's own checks, each of which is
seen to fail on a bad input under `tests/cases/`. A whole sign-off run
(`signoff run signoff/bunting_hce.toml`, about 25 minutes on 10 cores) is outside CI.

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
| `make ci` | every CI step |

Each stage saves its database under `build/flow/` and is run again only when the content of one
of its inputs changes. The implementation tools, their versions and the step that each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the specification and plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and stream framing
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models and what they leave out
