# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation and Huffman-codes literals with eight lanes, then
sends the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`, while software
programs each context's mode and capacity over AXI4-Lite. The block is one flat level of about
50,000 cells and nine SRAM macros on ASAP7 without M8 and M9, and one layout is signed off at two
grades, `bunting_hce` at the specification's 1.0 GHz and `bunting_hce_1100` at 1.1 GHz (`clk`
909 ps, `axil_clk` 1,818 ps).

![Routed layout](doc/images/route.png)

The picture is the routed layout of the ninth whole run (commit 1ca05ad), with the supply straps
on M5 to M7 in grey, the macro row along the north edge and the staging macro in the narrow arm.
`doc/images/place_units.png` shows the units in colour and `doc/images/spares.png` the 26 islands
of spare cells. All three are made by `make final doc-pictures`
([doc/images/README.rst](doc/images/README.rst)).

## Results of release 2.1

Release 2.1 is commit 3b124d8. It adds a clock gate to each of the ten memory clock pins of
release 2.0 and is signed off at both grades. Every figure below comes from the ninth whole
sign-off run (signoff-9), made by `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 1ca05ad and recorded in `runs/2026-12-23-signoff-9.rst` and `runs/signoff.csv`, unless it
names another run. That run gave SIGNOFF PASS for both configurations, with 28 checks passed each,
nothing pending and every own check passed.

| item | target | 1.1 GHz grade | 1.0 GHz grade | status |
|---|---|---|---|---|
| power, workload at TT | at most 55.2 / 50.3 mW | 50.92 mW (23.65 mW fixed memory power) | 46.44 mW (21.50 mW fixed) | met |
| power, throttled mixed run at TT | reported | 47.68 mW, 235.8 pJ a field | 43.49 mW, 236.4 pJ a field | reported |
| setup slack, functional mode | at least 0 | SS +25.9 ps, TT +123.6 ps, FF +172.4 ps | SS +116.9 ps, TT +214.6 ps, FF +263.4 ps | met |
| hold slack | at least 0 | +7.7 ps at FF, functional and shift | the same layout | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | 4.00 | met |
| field latency, idle block | at most 19 cycles at 8 lanes | 19 | 19 | met, no margin |
| cells | about 50,000, at most 100,000 | 47,130 synthesized, 57,356 placed without fill and taps | the same | met |
| SLVT share | at most 35% of cells | 19.6% of the final cells | the same | met |
| die area | at most 39,121.1 um2 | 39,121.1 um2 (release 1.2's outline) | the same | met |
| utilization | 51.80% at the freeze, within a point | 52.26% at floorplan with scan flops | the same | met |
| static drop, VDD | at most 2.5% | 1.82% (12.7 mV at the staging macro) | 1.66% (11.6 mV) | met |
| static drop, VSS | at most 2.5% | 1.61% (11.3 mV) | 1.47% (10.3 mV) | met |
| clock insertion and skew | within the port limits | `clk` 325.5 / 236.1 / 184.9 ps at SS / TT / FF, skew 21.3 ps, port skew 8.7 ps | the same tree | met |
| memory clock gates | open whenever enabled | 10 gates proved on the RTL, enables +123.7 ps or more at SS | the same | met |
| flops behind a clock gate | reported | 7,155 of 8,564 (83.5%), 505 gates | the same | reported |
| grid track share | at most 20% over logic | M6 20.0%, M7 17.7% | the same | met |
| scan | every chain | 16 chains of 535 to 536 flops (8,564) | the same | met |
| DRC, LVS, routing, layers | clean, nothing above M7 | no marker, LVS clean, 39 GDS layers, none above M7 | the same | met |
| bench, coverage, mutants | every run, 90%, 85% / 70% | 12 of 12 runs, 99.88% / 99.64%, 96.7% / 100% | the same | met |

The comparison with release 2.0 and the records of the power by group, unit and field are in
[doc/releases.rst](doc/releases.rst).

## Releases

The repository carries no tag, so releases are named by their commits. The history of each
release and its sign-off runs are in [doc/releases.rst](doc/releases.rst).

| release | commit | what it brought |
|---|---|---|
| 2.1 | 3b124d8 | clock gates on the memory clock pins, 26% less power at both grades |
| 2.0 | 2b5b4b6 | new base for 1.1 GHz, signed off at 1.1 and 1.0 GHz, framing check in the RTL |
| 1.3 | a4c212f | framing check as a metal-only change of release 1.2 |
| 1.2 | 1db935d | spare cells and a metal-programmable version field |
| 1.1 | f607f3c | latency of 19 cycles, re-layout at the frozen outline |
| 1.0 | fa865b5 | first full layout, not signed off because the latency was open |

## Open items

- The latency of 19 cycles at eight lanes is met with no margin at both grades, as 124 fields take all 19.
- A capacity reduction's evictions are timed apart and are not held to the latency limit.
- At four to seven Huffman lanes every bench run passes at a latency of 22 cycles (`runs/2026-12-23-lanes4.rst`).
- The aligned reads and the read-ahead are built for eight lanes and are off below that.
- The grid's share of M6 over logic stands at its limit of 20.0%.
- The worst setup path is the memory read cycle, at +25.9 ps at 909 ps.
- The memory clocks arrive behind their gates about 60 ps after the registers that capture the reads.
- For the same reason the clock tree is 22 ps deeper at SS than release 2.0's.
- The drop's new margin (VDD 4.8 mV at 909 ps) comes from the workload, which runs one context.
- The drop was not analysed on the mixed run, so no strap was given up on that margin.
- The power figures are at TT and include no glitch power.
- The memory models' clock-edge energy and the fixed memory power may count the memory clock power twice.
- The memory clock power was not checked against real memory data.
- 1,409 flops stay outside any clock gate, since no register gate was added.
- The metadata gate of contexts 0 and 1 is open in 93.6% of workload cycles, against 76.4% enabled.
- The metadata gate's enable cannot see the eviction need early.
- The placed netlist's equivalence with the memory gates in place ends undecided (`make equiv-placed-gated`).
- That undecided check is a listed miss, on two compare points at the memories' clock pins.
- `make equiv` bypasses the memory gates on both sides of the placed netlist's check.
- The gates are held by `make gate-proof`, `make equiv-gated` and the sign-off's own equivalence check.
- The new base's metal changes touch M1 to M5 and V1 to V4 (`doc/specification.rst`, The 1.1 GHz grade).
- A net that a metal change reads or rewires loses its whole route and is routed again on M2 to M4.
- M5 and V4 therefore change where such a net was wired on M5.
- Keeping such a net's wiring above M4 was tried, and the router took the wiring up all the same.
- A change that must read a net wired on M6 or M7 would change those masks too.
- `[frozen] layers` of the sign-off command fails a listed layer on any change.
- Release 1.3 therefore freezes only M7 and V6, and `make eco-layers` checks its changed masks.
- One mutant survivor stands on a written argument (`runs/2026-12-22-bench.rst`).
- The bench's own weaknesses are listed in `runs/2026-12-23-bench-build.rst`.
- No implant check ran on the spare islands.
- The framing check charges a fault to the `tid` of the beat that shows it.
- A field of another context that cuts in without any `tlast` is therefore charged to that context.
- The bench does not drive `tkeep` and `tlast` unknown between beats.
- The bench does not predict a fault that falls due on the edge at which the readies rise after a register reset.
- The 17 flops that release 1.3 takes from the spares are not in its scan chains (from release 2.0 on they are).
- The outline is fixed at the freeze, and the later RTL changes are in `doc/specification.rst`, Floorplan.

## Building and testing

The flow needs the ASAP7 platform under `FLOW_HOME` (`/opt/orfs/flow` in CI) and runs each layout
tool on the cores in `FLOW_CPUS` with `FLOW_THREADS` threads (8 by default).

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. Its steps run
in three lanes side by side (the layout, the rebuilt releases, and the bench with the gate
proofs), and each step's output is in `build/ci/STEP.log`. The releases lane needs the
repository's history. On a clean clone of 3b124d8 all eleven steps passed in 18 min 14 s
(`runs/2026-12-23-release-2.1.rst`).

These are the commands most work starts with:

```
make bench-runs      # the bench's runs in the simulator, about 5 s
make place           # synthesis, floorplan and placement
make final           # clock tree, routing, ECO, fill, GDS, clock report and spare check
make signoff         # the layout from scratch, both grades' sign-off runs and own checks
make views           # hand-off views of both grades, after make final
```

Each stage saves its database under `build/flow/` and runs again only when the content of one of
its inputs changes. Every make target is listed in [doc/targets.rst](doc/targets.rst).

## Documents

- `doc/specification.rst`: the specification and plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and stream framing
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models and what they leave out
- `doc/integration.rst`: pins, supply feeds, clocking, resets, scan and memory placeholders
- `doc/views.rst`: the hand-off views, how each is made and read back
- `doc/releases.rst`: the history of each release and its sign-off runs
- `doc/targets.rst`: the make targets, grouped by purpose

The implementation tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).
