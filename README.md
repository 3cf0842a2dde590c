# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is the single flat level `bunting_hce` of
about 50,000 cells and nine SRAM macros on ASAP7, with M8 and M9 removed, at 1.0 GHz. Because
the block is flat, its timing is the flat timing of this one level.

![Placed layout, run place-3](doc/images/place.png)

The picture is run place-3 at commit b27e532 (macro row at the top, register unit against the
notch, staging macro at the east end of the narrow arm), made by `make place doc-picture`.

## Targets and results

| item | target | measured | run, commit | status |
|---|---|---|---|---|
| clock `clk` | 1.0 ns | placed WNS -30.0 ps overall, -0.1 ps in `clk` (slow corner, ideal clocks) | place-3, b27e532 | open: no clock tree or routing yet |
| clock `axil_clk` | 2.0 ns | placed WNS -30.0 ps on `axil_rst_n` to `s_axil_wready` | place-3, b27e532 | open |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | bench `test=workload`, sign-off bench at 67b484a | met |
| field latency, idle block | at most 19 cycles | 19 (colliding 40 + 24-byte field) | bench `test=review`, sign-off bench at 67b484a | met, no margin |
| cells | about 50,000 planned, at most 100,000 | 46,797 synthesized, 49,433 placed | place-3, b27e532 | met |
| SLVT share | at most 35% of cells | 8.8% | place-3, b27e532 | met |
| core utilization | 52% at floorplan | 51.84% at floorplan with scan flops, 52.91% placed | place-3, b27e532 | met |
| mutants caught | 85% of all, 70% of control | 86.7% (26 of 30), 80% (16 of 20) | sign-off bench at 67b484a | met, 8 survivors listed |
| equivalence of the placed netlist with the RTL | equivalent | equivalent | `make equiv` at b27e532 | met |
| IR drop | at most 2.5% | not run | | open |
| DRC, LVS, routing, antenna | clean | not run | | open |
| power | workload activity at 1.0 ns | not run | | open |

Runs and their records are in [runs/](runs/README.rst). Items that the sign-off command or the
bench fail are listed in `signoff/pending` and `tb/pending` with their figures.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the two protocol models, the RTL
of all six units at full size, the self-checking testbench with eleven runs, the constraints of
both modes, synthesis, and the flow through detailed placement within 5% of the period.

Open: the scan chains, the clock tree, routing, GDS and a whole sign-off run, the AXI4-Lite ready
outputs (a reset gate with 70 ps of budget between the port delays), eight mutant survivors that
need better tests, and coverage.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. It runs the
bench and mutants in the sign-off command, synthesis and the flow through placement with its
integration checks, equivalence of the placed netlist with the RTL, the early sign-off check of
the placed DEF, the floorplan and scan targets, and the self-tests of the project's own checks.

| target | what it does |
|---|---|
| `make bench-runs` | the bench's runs side by side in the simulator (about 5 s) |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make synth` | synthesis, with cell counts by unit |
| `make floorplan` | floorplan, macros, pins, taps, grid and scan flops |
| `make place` | placement, placed timing report and picture |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make ci` | every CI step |

Each stage saves its database under `build/flow/` and is run again only when the content of one
of its inputs changes. The implementation tools, their versions and the step that each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the specification and plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and stream framing
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models and what they leave out
