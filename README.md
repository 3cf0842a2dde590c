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

Figures of the whole sign-off run are from the second run (layout of commit b80d400, checkout
of commit 82363ef), recorded in `runs/2026-12-22-signoff-2.rst` and `runs/signoff.csv`.

| item | target | measured | run, commit | status |
|---|---|---|---|---|
| clock `clk` | 1.0 ns at SS, both modes | setup +30.9 ps (SS), hold +4.0 ps (FF) | whole run 2, b80d400 | met |
| clock `axil_clk` | 2.0 ns | within the same slack check | whole run 2, b80d400 | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | bench `test=workload`, whole run 2 | met |
| field latency, idle block | at most 19 cycles | 19 (colliding 40 + 24-byte field) | bench `test=review`, whole run 2 | met, no margin |
| cells | about 50,000 planned, at most 100,000 | 46,292 synthesized, 54,318 placed and routed without fill and taps | whole run 2; `make final` at df1fd33 | met |
| SLVT share | at most 35% of cells | 13.6% | `make ci-floorplan` at 40df5bd | met |
| core utilization | 52% at floorplan | 51.80% with scan flops | `make final` at df1fd33 | met |
| static drop | at most 2.5% per rail | VDD within 2.5%, VSS 3.13% | whole run 2, b80d400 | open, fix at df1fd33 not yet judged |
| power | workload activity at 1.0 ns | 62.5 mW, 49.7 mW of it in the macros | whole run 2 | reported |
| routing | no marker, open or short | none | whole run 2 | met |
| DRC | clean | 180 M4.S.2 markers inside the memories' abstracts | whole run 2 | open, listed |
| LVS | clean | traced to the cells' pins, clean | whole run 2 | met (the kit has no LVS deck) |
| equivalence | equivalent | final netlist equal to the RTL (scan_en = 0) | whole run 2 | met |
| port buffers | every port buffered | one port, `s_axil_wstrb[1]`, unbuffered | whole run 2 | open, fix at b4cca20 not yet judged |
| bench, coverage, mutants, gate-level | pass, 90% coverage | core_reset run checks an old reset rule, so the rest could not run | whole run 2 | open, listed |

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

Open: the VSS drop at the staging macro, the port buffer of `s_axil_wstrb[1]`, the M4.S.2
markers inside the memories' abstracts, the bench's core_reset run, which still checks the old
rule for the first reset cycle, and with it coverage, mutants and gate-level simulation.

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
