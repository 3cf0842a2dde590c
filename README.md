# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation, Huffman-codes literals with eight lanes, and sends
the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`. Software programs each
context's mode and capacity over AXI4-Lite. The block is a single flat level of about 50,000 cells
and nine SRAM macros on ASAP7, with M8 and M9 removed. One layout is signed off at two grades:
`bunting_hce` at the specification's 1.0 GHz and `bunting_hce_1100` at 1.1 GHz (`clk` 909 ps,
`axil_clk` 1,818 ps), with the same function, cycle counts, outline, pins and port budgets in
picoseconds. Because the block is flat, its timing is the flat timing of this one level.

The current base is release 2.1, the power recovery: release 2.0's function and layout targets
with a clock gate on each of the ten memory clock pins, which draws 26% less at both grades in
the workload (`doc/specification.rst`, Power).

![Routed layout](doc/images/route.png)

The picture is the routed layout of the new base (the ninth whole run, commit 1ca05ad): signal
wiring on M2 to M7, the supply straps on M5 to M7 in grey, the macro row along the north edge, the
register unit against the notch and the staging macro in the narrow arm with its five VDD straps.
The ten memory clock gates stand beside their memories' clock pins. `doc/images/place_units.png`
shows the units in colour and `doc/images/spares.png` the 26 islands of spare cells. All three are
made by `make final doc-pictures` ([doc/images/README.rst](doc/images/README.rst)).

## Release 2.1: targets and results at both grades

Every figure below comes from the ninth whole sign-off run, made by `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 1ca05ad and recorded in
`runs/2026-12-23-signoff-9.rst` and `runs/signoff.csv`, unless it names another run. It ran both
configurations on the one layout: **SIGNOFF PASS** for `bunting_hce_1100` and for `bunting_hce`,
28 checks passed each, nothing pending, and every own check passed. Release 2.0 (commit 2b5b4b6,
the eighth run) stands beside it.

| item | target | 1.1 GHz grade | 1.0 GHz grade | release 2.0 (1.1 / 1.0 GHz) | status |
|---|---|---|---|---|---|
| power, workload at TT | at most 55.2 / 50.3 mW (20% under release 2.0) | **50.92 mW** (-26.2%), 23.65 mW of it the specification's fixed memory power | **46.44 mW** (-26.1%), 21.50 mW fixed | 68.98 / 62.87 mW | met |
| power, throttled mixed run at TT | reported | 47.68 mW (-29.9%), 235.8 pJ a field | 43.49 mW (-29.9%), 236.4 pJ a field | 68.04 / 62.01 mW | reported |
| setup slack, func | at least 0 | SS +25.9 ps, TT +123.6, FF +172.4 at 909 ps | SS +116.9 ps, TT +214.6, FF +263.4 at 1.0 ns | +35.2 / +126.2 ps at SS | met |
| hold slack | at least 0 | +7.7 ps at FF, func and shift | the same layout | +3.8 ps (shift, FF) | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | 4.00 | 4.00 | met |
| field latency, idle block | at most 19 cycles at 8 lanes | 19 | 19 | 19 | met, no margin |
| cells | about 50,000, at most 100,000 | 47,130 synthesized, 57,356 placed without fill and taps | the same | 46,935, 57,380 | met |
| SLVT share | at most 35% of cells | 19.6% of the final cells | the same | 16.2% | met |
| die area | at most 39,121.1 um2 | 39,121.1 um2, release 1.2's outline | the same | the same | met |
| utilization | 51.80% at the freeze, within a point | 52.26% at floorplan with scan flops | the same | 52.29%, 54.07% | met |
| static drop, VDD | at most 2.5% | 1.82%, 12.7 mV at the staging macro | 1.66%, 11.6 mV | 16.4 / 15.0 mV | met |
| static drop, VSS | at most 2.5% | 1.61%, 11.3 mV | 1.47%, 10.3 mV | 13.4 / 12.2 mV | met |
| clock insertion, skew | within the port limits | `clk` 325.5 ps SS, 236.1 TT, 184.9 FF; skew 21.3 ps, port skew 8.7 ps | the same tree | 303.4 ps SS; 33.4 ps, 13.8 ps | met |
| memory clock gates | open whenever enabled | 10 gates, proved on the RTL; enables +123.7 ps or more at SS | the same | none | met |
| flops behind a clock gate | reported | 7,155 of 8,564 (83.5%), 505 gates | the same | 7,151 (83.5%), 495 | reported |
| grid track share | at most 20% over logic | M6 20.0%, M7 17.7% | the same | M6 20.0%, M7 17.7% | met |
| scan | every chain | 16 chains of 535 to 536 flops (8,564) | the same | the same | met |
| DRC, LVS, routing, layers | clean, nothing above M7 | no marker, clean, 39 GDS layers, none above M7 | the same | the same | met |
| bench, coverage, mutants | every run, 90%, 85% / 70% | 12 of 12 runs; 99.88% / 99.64%; 96.7% / 100% | the same | the same | met |

The memories draw most of the block's power, and the kit's memory models draw it on every clock
edge, enabled or not. Each memory clock pin now has its own clock gate, opened by terms of flops
that cover every cycle in which the memory may be enabled; the exact enable stays on the memory's
enable pin. `make gate-proof` proves on the RTL that every gate is open whenever its memory is
enabled, from any register state, and `make equiv-release-2.0` proves the rest of the logic equal
to release 2.0's RTL. The power by group, unit and field of both releases at both grades, for the
workload (context 0 alone) and the throttled mixed run (`random_mixed`, all four contexts with
input gaps and output back-pressure), is in `runs/2026-12-23-power-2.0.rst` and
`runs/2026-12-23-power-2.1.rst`; the plan, the enables and the proofs are in
`doc/specification.rst`, Power. No register gate was added beyond synthesis's 495: the measurement
showed the memory gates meeting the target alone, and the reasons are written there.

## Releases

Release 2.1 is commit 3b124d8, whose layout is that of the ninth run (1ca05ad); the commits
between change only records, documents, CI and the equivalence check's handling of the memory
gates. From a clean checkout of it, `make signoff` and then `--release` of both configurations all
gave SIGNOFF PASS (`runs/2026-12-23-release-2.1.rst`), so release 2.1 is signed off at both grades. Earlier
releases, each signed off from a clean checkout of its commit by `make signoff` (or `make
signoff-eco`) and `--release`, with their records in `runs/`:

| release | commit | what changed | sign-off runs |
|---|---|---|---|
| 2.1 | 3b124d8 | clock gates on the memory clock pins: 26% less power at both grades | signoff-9 (1ca05ad) and the release run |
| 2.0 | 2b5b4b6 | new base for 1.1 GHz, signed off at 1.1 and 1.0 GHz; the framing check in the RTL | signoff-8 (9ea1631), `runs/2026-12-23-release-2.0.rst` |
| 1.3 | a4c212f | the framing check as a metal-only change of release 1.2 | signoff-7 (db16398), `runs/2026-12-23-release-1.3.rst` |
| 1.2 | 1db935d | spare cells and a metal-programmable version field | signoff-6 (8ca5c9e), `runs/2026-12-23-release-1.2.rst` |
| 1.1 | f607f3c | latency of 19 cycles, re-layout at the frozen outline | signoff-5 (03b7279), `runs/2026-12-23-release.rst` |
| 1.0 | fa865b5 | first full layout; not signed off (latency open) | signoff-4 (2deb5b5), `runs/2026-12-22-release.rst` |

The repository carries no tag, and releases are named by their commits. `make release-2.0`
extracts 2b5b4b6 whole into `build/release-2.0/`, builds its layout there with that commit's own
make and holds the final DEF to the SHA-256 that two clean builds of 2b5b4b6 gave
(`runs/2026-12-23-release-2.0-rebuild.rst`); CI runs it. `make eco` does the same for release 1.3
(which builds release 1.2 from 1db935d itself) and CI compares its spares taken, nets routed again
and masks changed with release 1.3's record; `make base`, `make signoff-eco` and `make views-eco`
run release 1.3's own targets.

Run times are those of one run on this machine (15 cores, 48 GB) and vary with its load. The
ninth run took 29 min 49 s, with the power measurement on seven cores beside it: about 2 min of
layout, 785 s for the 1.1 GHz sign-off run, 723 s for the 1.0 GHz one and 153 s of own checks.
`make power-measure` takes about 27 minutes (four power runs of 6 to 7 minutes).

## What is signed off and what is open

Release 2.1 (3b124d8) is signed off at both grades: the ninth whole run with `--record` (1ca05ad),
then `make signoff` and `--release` of both configurations on a clean checkout of the release
commit, all SIGNOFF PASS (`runs/2026-12-23-release-2.1.rst`). Releases 2.0
(2b5b4b6), 1.2 (1db935d) and 1.3 (a4c212f) are signed off; CI rebuilds release 2.0 and release
1.3 from their commits and holds each to its record. Nothing stands in `signoff/pending`.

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

Weaknesses that stand: the grid's share of M6 over logic stands at its limit of 20.0%; the worst
setup path is now the memory read cycle at +25.9 ps at 909 ps, since the memories' clocks arrive
behind their small gates about 60 ps after the registers that capture their reads; the tree is
22 ps deeper at SS than release 2.0's for the same reason; the drop's new margin (VDD 4.8 mV at
909 ps) comes from the workload's one context and was not analysed on the mixed run, so no strap
was given up on it; the power figures are at TT without glitches, and the kit's memory models'
clock-edge energy, on top of the specification's fixed memory power, may count the memories'
clock power twice, which was not checked against real memory data; 1,409 flops stay outside any
clock gate (no register gate was added); the placed netlist's equivalence with the RTL ended undecided with the memory clock gates in place (two compare points at the memories' clock pins under the equivalence tool's control rule, `make equiv-placed-gated`, a listed miss), so `make equiv` takes the gates out of both sides, and the gates are held by the proof on the RTL, by the synthesized netlist's equivalence with them in place (`make equiv-gated`) and by the sign-off's own equivalence check of the final netlist; the metadata gate of contexts 0 and 1 is open in 93.6%
of the workload's cycles against 76.4% enabled, since its enable can't see the eviction need
early; the aligned reads and the read-ahead are built for eight lanes and are off below that; one
mutant survivor has a written argument (`runs/2026-12-22-bench.rst`); the bench's own weaknesses
are listed in `runs/2026-12-23-bench-build.rst`; no implant check ran on the spare islands; the
framing check charges a fault to the `tid` of the beat that shows it, so a field of another
context that cuts in without any `tlast` is charged to that context; `tkeep` and `tlast` are not
driven unknown between beats by the bench; a fault that falls due on the edge at which the readies
rise after a register reset is not predicted by the bench. The 17 flops of release 1.3 that come
from the spares are not in its scan chains; from release 2.0 on they are scan flops. The outline
is fixed at the freeze, and the RTL changes after it are in `doc/specification.rst`, Floorplan.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. Its steps run
in three lanes side by side, each lane's steps one after another and each step's output in
`build/ci/STEP.log`: the layout lane (synthesis and the flow through placement with its
integration checks, equivalence of the placed netlist with the RTL and of the synthesized netlist
with release 2.0's RTL, the early sign-off check of the placed DEF for both grades, the floorplan
and scan targets, the check of unknown outputs after reset and of the grid's track share, the
self-tests of the project's own checks, each seen to fail on a bad input under `tests/cases/`, and
the metal change stage of this layout on its test change with the plan's layer check); the
releases lane (release 1.3 rebuilt from its commit and compared with its record, release 2.0
rebuilt and held to its DEF's hash); and the bench lane (the lock check of both grades, the bench,
coverage and mutants in the sign-off command, the bench's runs again in the four-state simulator
at eight and four Huffman lanes, and the memory gate proofs with their self-test). The releases
lane needs the repository's history. `.ci/run` on a clean clone of release commit 3b124d8 with an
empty `HOME` passed all eleven steps in 18 min 14 s, alone on this machine, the layout lane being
the longest (`runs/2026-12-23-release-2.1.rst`).

`make signoff` is the sign-off of the layout. From a clean checkout it builds the layout to the
merged GDS, the ECO stage included, runs `signoff run` on `signoff/bunting_hce_1100.toml` and then
on `signoff/bunting_hce.toml`, and then the project's own checks (scan shift of all 16 chains,
unknown control outputs after reset on the final netlist, GDS layer count, grid track share, clock
report, floorplan, utilization and SLVT share on the final layout, and the memory gate proof). It
fails when any of them
fails and ends with one summary line for each. `SIGNOFF_FLAGS` passes `--record` or `--release`
on, and the spare cells' stage, their list and their final check run within it. The
constraints read the core clock's period from `CLK_PERIOD_PS`: each configuration sets it in its
functional mode, and the flow sets it from `layout_period_ps` in `flow/settings.tcl` (909).

`make views` writes the hand-off views into `build/views/` (GDS, LEF abstract, netlists, SPEF
and the shift mode's SDC once, and for each grade its functional SDC and Liberty at SS and FF at
its own period), reads each back and compares port arcs of the models with flat timing at each
grade's period (`doc/views.rst`). It needs `make final` first. On the layout of the ninth run,
at commit 1ca05ad, all 72 compared figures agreed within 2 ps (worst +0.80 ps), and
`doc/views.rst` gives them; `make views-figures` prints them from the last run.

| target | what it does |
|---|---|
| `make bench-runs` | the bench's runs side by side in the simulator (about 5 s) |
| `make bench-runs-lanes4` | the same runs at four Huffman lanes, without the 8-lane latency limit (about 5 s) |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make synth` | synthesis, with cell counts by unit |
| `make floorplan` | floorplan, macros, pins, taps, grid and scan flops |
| `make place` | placement, placed timing report and picture |
| `make equiv` | equivalence of the placed netlist with the RTL, memory clock gates bypassed on both sides |
| `make equiv-gated`, `make equiv-placed-gated` | the synthesized netlist with the memory gates in place against the RTL; the placed one with them (a listed miss: undecided) |
| `make route`, `make gds`, `make final` | clock tree, routing, ECO, fill, GDS merge |
| `make clock-report` | insertion delay and skew of each clock at port registers, macros and memory gates, and each memory gate's delay |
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
| `make gate-proof`, `make gate-proof-selftest` | every memory clock gate proved open whenever its memory is enabled, on the RTL; the proof seen to fail on a gate that misses a write |
| `make equiv-release-2.0`, `make equiv-release-2.0-selftest` | this tree's synthesized netlist, memory gates bypassed, equal to release 2.0's RTL; a planted fault found |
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
