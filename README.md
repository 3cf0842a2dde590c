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

The picture is the routed layout of release 3.0 (the eleventh whole run, commit d1d9563), with the
supply straps on M5 to M7 in grey, the macro row along the north edge and the staging macro in the
arm under the notch. `doc/images/place_units.png` shows the units in colour and
`doc/images/spares.png` the 26 islands of spare cells. All three are made by
`make final doc-pictures` ([doc/images/README.rst](doc/images/README.rst)).

## Results of release 3.0

Release 3.0 is commit abad331: release 2.1's RTL in an outline 15.6% smaller, signed off at both
grades. `make signoff` and the `--release` runs of both configurations on a clean checkout of
abad331 gave SIGNOFF PASS with the layout of the eleventh whole sign-off run
(`runs/2026-12-24-release-3.0.rst`). Every figure below comes from that run (signoff-11), made by
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit d1d9563 and recorded in
`runs/2026-12-24-signoff-11.rst` and `runs/signoff.csv`, unless it names another run. It gave
SIGNOFF PASS for both configurations, with 28 checks passed each, nothing pending and every own
check passed. The mixed run's power and the drop of the mixed run and of the bound come from
`make power-measure drop-runs` on the same layout (`runs/2026-12-24-drop-3.0.rst`).

| item | target | 1.1 GHz grade | 1.0 GHz grade | status |
|---|---|---|---|---|
| die area | at most 33,250 um2 (15% under release 2.1) | 33,034.2 um2, 255.960 x 129.060 um, 470 rows | the same | met |
| power, workload at TT (estimate) | at most release 2.1's 50.92 / 46.44 mW | 50.47 mW (-0.9%) | 46.02 mW (-0.9%) | met |
| power, throttled mixed run at TT (estimate) | reported | 47.22 mW, 233.5 pJ a field | 43.07 mW, 234.1 pJ a field | reported |
| setup slack, functional mode (estimate) | at least 0 | SS +26.2 ps, TT +128.3 ps, FF +179.9 ps | SS +117.2 ps, TT +219.3 ps, FF +270.9 ps | met |
| hold slack (estimate) | at least 0 | +6.3 ps at FF, functional and shift | the same layout | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 | 4.00 | met |
| field latency, idle block | at most 19 cycles at 8 lanes | 19 | 19 | met, no margin |
| cells | about 50,000, at most 100,000 | 47,130 synthesized, 57,697 placed without fill and taps | the same | met |
| SLVT share | at most 35% of cells | 16.9% of the final cells | the same | met |
| utilization | within a point of the reference 62.02% | 62.02% at floorplan with scan flops | the same | met |
| static drop, workload, VDD / VSS (estimate) | at most 2.5% (17.5 mV) | 14.3 / 11.7 mV (staging macro, VDD) | 13.1 / 10.7 mV | met |
| static drop, mixed run, VDD / VSS (estimate) | at most 2.5% | 13.2 / 11.3 mV | 12.0 / 10.3 mV | met |
| static drop, every memory clocked (estimate) | reported | 18.1 / 13.5 mV (VDD 0.6 mV over 17.5 mV) | 16.5 / 12.3 mV | open at 1.1 GHz |
| clock insertion and skew | within the port limits | `clk` 293.4 / 212.3 / 166.1 ps at SS / TT / FF, skew 29.8 ps, port skew 13.2 ps | the same tree | met |
| memory clock gates | open whenever enabled | 10 gates proved on the RTL, enables +143.5 ps or more at SS | the same | met |
| grid track share | at most 20% over logic | M6 19.5%, M7 17.7% | the same | met |
| scan | every chain | 16 chains of 535 to 536 flops (8,564) | the same | met |
| DRC, LVS, routing, layers | clean, nothing above M7 | no marker, LVS clean, 39 GDS layers, none above M7 | the same | met |
| bench, coverage, mutants | every run, 90%, 85% / 70% | 12 of 12 runs, 99.88% / 99.64%, 96.7% / 100% | the same | met |

The slacks, the power and every drop figure are estimates, because they rest on the memories'
typical-only Liberty views, which the constraints derate by 10% for timing.

The comparison with release 2.1, region by region, is in `runs/2026-12-24-signoff-11.rst`, and the
plan in the specification's Floorplan and Area recovery.

## The 8K derivative, in progress

The 8K derivative (`bunting_hce_8k`, an 8 KiB table in each context, four 256x256 table memories
and four metadata memories) is built from the same RTL with the define `HCE_TABLE_8K`, in its own
tree (`make 8k-TARGET`, `derivative.mk`). It is not signed off and has no release yet. The base's
synthesized netlist and final DEF are still release 3.0's (`ad6c93e5...`, `d4caaee3...`).

| figure | limit | derivative |
|---|---|---|
| die bounding box | at most 58,000 um2 | 46,707.3 um2 (560 rows, `runs/2026-12-24-derivative-outline.rst`) |
| setup, SS (estimate) | met | +20.2 ps |
| hold, FF (estimate) | met, at least the base's +6.3 ps | +7.6 ps |
| cells | at most 100,000 | 48,614 |
| workload power at TT (estimate) | none | 57.70 mW |
| latency | at most 19 cycles | 19 |
| cycles a field at 8 lanes | at most 4.0 | 4.06 in that run, 4.00 with the workload of commit d8ef73f |
| compression of long fields | none | 0.282 at 4,096 bytes, 0.078 at 8,192 |

The slack and power figures are estimates, for the reason given under the base's results. The
figures are those of one whole run of the derivative's configuration (commit b238300's tree,
`signoff run signoff/bunting_hce_8k.toml`): 27 checks passed, and `goals` and `record` failed. The
goal failed because the bench of that commit ran the workload on a full 8 KiB table, where
failed pair candidates take extra slots (4.05 to 4.06 cycles a field); the workload is now the
base's, on a 1,024-byte table, and the full-table rate is printed without a target. The record has
no row for the derivative until a whole run with `--record`. The drop per rail, the views and the
release run of all three configurations are still to be run.

## Releases

The repository carries no tag, so releases are named by their commits. The history of each
release and its sign-off runs are in [doc/releases.rst](doc/releases.rst).

| release | commit | what it brought |
|---|---|---|
| 3.0 | abad331 | outline 15.6% smaller (33,034.2 um2), power no higher than release 2.1's |
| 2.1 | 3b124d8 | clock gates on the memory clock pins, 26% less power at both grades |
| 2.0 | 2b5b4b6 | new base for 1.1 GHz, signed off at 1.1 and 1.0 GHz, framing check in the RTL |
| 1.3 | a4c212f | framing check as a metal-only change of release 1.2 |
| 1.2 | 1db935d | spare cells and a metal-programmable version field |
| 1.1 | f607f3c | latency of 19 cycles, re-layout at the frozen outline |
| 1.0 | fa865b5 | first full layout, not signed off because the latency was open |

## Open items

- The 8K derivative is not yet signed off (above): it needs a whole `make signoff SIGNOFF_FLAGS=--record` of all three configurations, its drop for both loads, its views and release 4.0.
- The derivative's workload on a full 8 KiB table takes 4.05 cycles a field, because stale bucket slots that alias live entries give more failed pair candidates; the throughput goal is measured on the base's workload.
- Two of the derivative's mutants survive on written arguments: table memory 3's chip enable stuck at 1 and `l_extra_evict_q` stuck at 1 change only memory activity in every run tried.
- The derivative's memories of contexts 2 and 3 stand one level deeper (`u_meta_ram_2/g_present/u_macro`), because a generate block around the base's instances would have renamed them and moved the base's netlist.
- The latency of 19 cycles at eight lanes is met with no margin at both grades, as 124 fields take all 19.
- A capacity reduction's evictions are timed apart and are not held to the latency limit.
- At four to seven Huffman lanes every bench run passes at a latency of 22 cycles (`runs/2026-12-23-lanes4.rst`).
- The aligned reads and the read-ahead are built for eight lanes and are off below that.
- The workload power is 0.9% under release 2.1's at both grades, a thin margin that depends on the repairs giving slack back.
- With every memory clocked in every cycle the drop is 18.1 mV on VDD at 909 ps, 0.6 mV over the limit at the staging macro (16.5 mV at 1.0 ns); the gates never give that load, but traffic that kept the staging memory clocked in every cycle would come near it.
- The drop figures are static at TT; the staging macro's VDD terminal is the worst point of every run.
- The grid's share of M6 over logic is 19.5%, half a point under its limit.
- The worst setup classes at 909 ps are the memory read cycle (+26.0 ps) and the packer (+28.9 ps).
- The memory clocks arrive behind their gates about 57 ps after the registers that capture the reads; the tree builder spent no skew on purpose when allowed to.
- The sign-off's clock skew is 29.8 ps against the tree's 30 ps target.
- Hold is +6.3 ps at FF, on a scan hop of the register unit (release 2.1: +7.7 ps).
- The power figures are at TT and include no glitch power.
- The memory models' clock-edge energy and the fixed memory power may count the memory clock power twice, and neither was checked against real memory data.
- 1,409 flops stay outside any clock gate, since no register gate was added.
- The metadata gate of contexts 0 and 1 is open in 93.6% of workload cycles against 76.4% enabled, since the exact terms come late in the cycle.
- A narrower table gate was measured (about 0.27 mW of memory clock) and not taken, because its layouts drew more in all.
- The placed netlist's equivalence with the memory gates in place ends undecided (`make equiv-placed-gated`), a listed miss on two compare points at the memories' clock pins.
- `make equiv` bypasses the memory gates on both sides; the gates are held by `make gate-proof`, `make equiv-gated` and the sign-off's own equivalence check.
- The metal changes of this base touch M1 to M5 and V1 to V4; a net that a change reads or rewires is routed again on M2 to M4.
- A change that must read a net wired on M6 or M7 would change those masks too.
- `[frozen] layers` of the sign-off command fails a listed layer on any change, so release 1.3 freezes only M7 and V6 and `make eco-layers` checks its changed masks.
- One mutant survivor stands on a written argument (`runs/2026-12-22-bench.rst`), and the bench's own weaknesses are listed in `runs/2026-12-23-bench-build.rst`.
- No implant check ran on the spare islands.
- The framing check charges a fault to the `tid` of the beat that shows it, so a field of another context that cuts in without any `tlast` is charged to that context.
- The bench does not drive `tkeep` and `tlast` unknown between beats, nor predict a fault that falls due on the edge at which the readies rise after a register reset.
- The 17 flops that release 1.3 takes from the spares are not in its scan chains (from release 2.0 on they are).

## Building and testing

The flow needs the ASAP7 platform under `FLOW_HOME` (`/opt/orfs/flow` in CI) and runs each layout
tool on the cores in `FLOW_CPUS` with `FLOW_THREADS` threads (8 by default).

The test command is `make ci`, which CI runs through `.ci/run` on a clean checkout. Its steps run
in three lanes side by side (the layout, the rebuilt releases, and the bench with the gate
proofs), and each step's output is in `build/ci/STEP.log`. The releases lane needs the
repository's history. The steps write about 11 GB into `build/`, and `make ci` fails at its start
when less than 14 GB is free there. On a clean clone of 64cee56 with an empty HOME all twelve steps
passed in 18 min 13 s and left 10.8 GB in `build/`; on abad331, the release commit, in 19 min 21 s
(`runs/2026-12-24-release-3.0.rst`).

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
- `doc/integration.rst`: the reference for integration: outline, pins, supply feeds, clocks, resets, scan, power and drop
- `doc/views.rst`: the hand-off views, how each is made and read back
- `doc/releases.rst`: the history of each release and its sign-off runs
- `doc/targets.rst`: the make targets, grouped by purpose

The implementation tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).
