# Bunting-HCE

Bunting-HCE is the HPACK (RFC 7541) and QPACK (RFC 9204) header compression encoder of a
SmartNIC. It takes header fields on an AXI4-Stream input, keeps a dynamic table for each of four
contexts, chooses each field's representation and Huffman-codes literals with eight lanes, then
sends the header block on `m_sec_*` and the QPACK encoder stream on `m_enc_*`, while software
programs each context's mode and capacity over AXI4-Lite. The block is one flat level of about
50,000 cells and nine SRAM macros on ASAP7 without M8 and M9. One layout passes the sign-off
command at two grades, `bunting_hce` at the specification's 1.0 GHz and `bunting_hce_1100` at
1.1 GHz (`clk` 909 ps, `axil_clk` 1,818 ps). The block is not signed off, because it misses the
requirement that no port accepts a transfer while the logic behind it is in reset (listed in
`signoff/pending`, below).

![Routed layout](doc/images/route.png)

The picture is the routed layout of release 3.1 (the twelfth whole run, commit eb6055d), with the
supply straps on M5 to M7 in grey, the macro row along the north edge and the staging macro in the
arm under the notch. `doc/images/place_units.png` shows the units in colour,
`doc/images/spares.png` the 26 islands of spare cells and `doc/images/congestion.png` the global
route's congestion. All four are made by `make final doc-pictures`
([doc/images/README.rst](doc/images/README.rst)).

## Results of release 3.1

Release 3.1 is release 3.0's outline and pins with three RTL mends: no encoder instruction while a
QPACK peer allows no table (RFC 9204, section 3.2.3), no register write lost in a core reset, and a
field every four cycles whatever the pair candidates (`runs/2026-12-25-mends.rst`). Release 3.1
is commit 70245c4: `make signoff` and the `--release` runs of both configurations on a clean
checkout of it gave SIGNOFF PASS with the layout of the twelfth run
(`runs/2026-12-25-release-3.1.rst`). Every figure
below comes from the twelfth whole run, made by `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit eb6055d and recorded in `runs/2026-12-25-signoff-12.rst` and
`runs/signoff.csv`, unless it names another run. It gave SIGNOFF PASS for both configurations,
with 28 checks passed each and every own check passed. The mixed run's power and the drop of the
mixed run and of the bound come from `make power-measure drop-runs` on the same layout
(`runs/2026-12-25-drop-3.1.rst`).

| item | target | 1.1 GHz grade | 1.0 GHz grade | status |
|---|---|---|---|---|
| die area | at most 33,250 um2 (15% under release 2.1) | 33,034.2 um2, 255.960 x 129.060 um, 470 rows | the same | met |
| power, workload at TT (estimate) | at most release 2.1's 50.92 / 46.44 mW | 50.90 mW | 46.41 mW | met, by 0.02 and 0.03 mW |
| power, throttled mixed run at TT (estimate) | reported | 47.62 mW, 235.4 pJ a field | 43.43 mW, 235.9 pJ a field | reported |
| setup slack, functional mode (estimate) | at least 0 | SS +24.2 ps, TT +134.3 ps, FF +183.3 ps | SS +115.2 ps, TT +225.3 ps, FF +274.3 ps | met |
| hold slack (estimate) | at least 0 | +8.0 ps at FF, functional and shift | the same layout | met |
| throughput at 8 Huffman lanes | at most 4.0 cycles a field | 4.00 on the workload, on fields of equal lengths and on failing pair candidates | the same | met |
| field latency, idle block | at most 19 cycles at 8 lanes | 19 | 19 | met, no margin |
| cells | about 50,000, at most 100,000 | 47,832 synthesized, 58,957 placed without fill and taps | the same | met |
| SLVT share | at most 35% of cells | 18.9% of the final cells | the same | met |
| utilization | within a point of the reference 62.02% | 62.18% at floorplan with scan flops | the same | met |
| static drop, workload, VDD / VSS (estimate) | at most 2.5% (17.5 mV) | 14.5 / 12.0 mV (staging macro, VDD) | 13.2 / 11.0 mV | met |
| static drop, mixed run, VDD / VSS (estimate) | at most 2.5% | 13.4 / 11.8 mV | 12.2 / 10.7 mV | met |
| static drop, every memory clocked (estimate) | reported | 18.3 / 13.7 mV (VDD 0.8 mV over 17.5 mV) | 16.6 / 12.5 mV | open at 1.1 GHz |
| clock insertion and skew | within the port limits | `clk` 364.5 / 261.8 / 203.4 ps at SS / TT / FF, skew 29.0 ps, port skew 13.1 ps | the same tree | met |
| memory clock gates | open whenever enabled | 10 gates proved on the RTL | the same | met |
| grid track share | at most 20% over logic | M6 19.5%, M7 17.7% | the same | met |
| scan | every chain | 16 chains of 535 to 536 flops (8,563) | the same | met |
| DRC, LVS, routing, layers | clean, nothing above M7 | no marker, LVS clean, 39 GDS layers, none above M7 | the same | met |
| bench, coverage, mutants | every run, 90%, 85% / 70% | 12 of 12 runs, 99.88% / 99.64%, 96.7% / 100% | the same | met |
| no transfer taken in a reset | no port accepts a transfer while the logic behind it is in reset | a transfer offered in the first cycle of a reset is taken and dropped | the same | missed, `signoff/pending` |

The slacks, the power and every drop figure are estimates, because they rest on the memories'
typical-only Liberty views, which the constraints derate by 10% for timing. The power target was
set on the workload's header-text mix (header text on a 1,024-byte table), so the power runs take
that mix (`+header_text`). The workload run's own mix, which adds fields of equal lengths on a full
table for the throughput figure, drew 52.14 mW at 909 ps on a trial layout of the same RTL.

The first reset cycle is a listed miss. Every ready comes from a register, and the port budgets
leave -21 ps (`rst_n` to `s_field_tready`) and -112 ps (`axil_rst_n` to the AXI4-Lite readies) at
909 ps before any logic, so no gate from a reset input fits
(`runs/2026-12-24-first-reset-cycle.rst`). `make bench-reset-edge` runs the bench's check of that
edge and fails on it, and CI holds it failing there alone. The row in `signoff/pending` carries a
key of the project's own, which the sign-off command does not run, so the sign-off verdicts above
do not include it.

## The 8K derivative, in progress

The 8K derivative (`bunting_hce_8k`, an 8 KiB table in each context, four 256x256 table memories
and four metadata memories) is built from the same RTL with the define `HCE_TABLE_8K`, in its own
tree (`make 8k-TARGET`, `derivative.mk`), and `make signoff-8k` runs its configuration. It is not
signed off and has no release yet. It has the three mends, and its own twelve bench runs pass
(`make bench-runs-8k`), with 4.00 cycles a field on its workload, on fields of equal lengths and
on failing pair candidates. Its layout was not built again after the mends.

| figure | limit | derivative, before the mends |
|---|---|---|
| die bounding box | at most 58,000 um2 | 46,707.3 um2 (560 rows, `runs/2026-12-24-derivative-outline.rst`) |
| setup, SS (estimate) | met | +20.2 ps |
| hold, FF (estimate) | met, at least the base's +6.3 ps | +7.6 ps |
| cells | at most 100,000 | 48,614 |
| workload power at TT (estimate) | none | 57.70 mW |
| latency | at most 19 cycles | 19 |
| compression of long fields | none | 0.282 at 4,096 bytes, 0.078 at 8,192 |

These figures are those of one whole run of the derivative's configuration on commit b238300's
tree (27 checks passed, `goals` and `record` failed), before the mends and the named clock buffers.

## Releases

The repository carries no tag, so releases are named by their commits. The history of each
release and its sign-off runs are in [doc/releases.rst](doc/releases.rst).

| release | commit | what it brought |
|---|---|---|
| 3.1 | 70245c4 | three RTL mends (peer maximum 0, writes in a core reset, a field every four cycles) in release 3.0's outline |
| 3.0 | abad331 | outline 15.6% smaller (33,034.2 um2), power no higher than release 2.1's |
| 2.1 | 3b124d8 | clock gates on the memory clock pins, 26% less power at both grades |
| 2.0 | 2b5b4b6 | new base for 1.1 GHz, passing the sign-off command at 1.1 and 1.0 GHz, framing check in the RTL |
| 1.3 | a4c212f | framing check as a metal-only change of release 1.2 |
| 1.2 | 1db935d | spare cells and a metal-programmable version field |
| 1.1 | f607f3c | latency of 19 cycles, re-layout at the frozen outline |
| 1.0 | fa865b5 | first full layout, not signed off because the latency was open |

## Open items

- No port may accept a transfer while the logic behind it is in reset, but a transfer offered in the first cycle of a reset is taken and dropped (above, `signoff/pending`, `make bench-reset-edge`).
- The workload power is under release 2.1's by 0.02 mW at 909 ps and 0.03 mW at 1.0 ns. The clock tree of the mended RTL is one level deeper than release 3.0's (577 buffers against 553, insertion +71 ps at SS), and the tree builder's own choice of cells drew 51.52 mW.
- The power target is held on the header-text mix; the workload run's own mix drew 0.62 mW more at 909 ps on a trial layout of the same RTL (52.14 against 51.52 mW).
- The metal change stage's test change must read `u_regs._0171_`, which this layout wires on M6, so `make change-layers` fails with M6 and V5 changed; the stage is out of CI and kept to its nine masks on release 3.0's layout (CI of commit 6ee1b3e).
- The 8K derivative is not signed off (above): it needs its layout built again with the mends, a whole run of its configuration with `--record`, its drop for both loads, its views and its release.
- One of the derivative's mutants survives on a written argument: table memory 3's chip enable stuck at 1 changes only memory activity (`signoff run signoff/bunting_hce_8k.toml --only design,bench,mutants,coverage` on commit 70245c4: 29 of 30, 20 of 20 in control logic).
- The derivative's memories of contexts 2 and 3 stand one level deeper (`u_meta_ram_2/g_present/u_macro`), because a generate block around the base's instances would have renamed them and moved the base's netlist.
- The latency of 19 cycles at eight lanes is met with no margin at both grades, as 70 of the latency run's fields take all 19 (three evictions in an extra slot).
- A pair candidate that fails in its name now costs the field its dynamic name match, where a name lookup once found it; with the new hash such candidates are rare unless traffic is built against the hash.
- A capacity reduction's evictions are timed apart and are not held to the latency limit.
- At four to seven Huffman lanes the bench runs passed at a latency of 22 cycles on release 3.0's RTL (`runs/2026-12-23-lanes4.rst`); they were not run again on the mended RTL.
- The aligned reads and the read-ahead are built for eight lanes and are off below that.
- With every memory clocked in every cycle the drop is 18.3 mV on VDD at 909 ps, 0.8 mV over the limit at the staging macro (16.6 mV at 1.0 ns); the gates never give that load, but traffic that kept the staging memory clocked in every cycle would come near it.
- The drop figures are static at TT; the staging macro's VDD terminal is the worst point of every run.
- The grid's share of M6 over logic is 19.5%, half a point under its limit.
- Hold is +8.0 ps at FF, and setup at 909 ps SS +24.2 ps.
- The sign-off's clock skew is 29.0 ps against the tree's 30 ps target.
- The power figures are at TT and include no glitch power.
- The memory models' clock-edge energy and the fixed memory power may count the memory clock power twice, and neither was checked against real memory data.
- 1,409 flops stay outside any clock gate in release 3.0's count, since no register gate was added.
- The placed netlist's equivalence with the memory gates in place ends undecided (`make equiv-placed-gated`), a listed miss on two compare points at the memories' clock pins.
- `make equiv-release-2.0`, which proved release 3.0's netlist equal to release 2.0's RTL with the memory gates bypassed, fails on release 3.1's RTL by design and is out of CI (it passed in the CI of commit 6ee1b3e).
- `make equiv` bypasses the memory gates on both sides; the gates are held by `make gate-proof`, `make equiv-gated` and the sign-off's own equivalence check.
- `[frozen] layers` of the sign-off command fails a listed layer on any change, so release 1.3 freezes only M7 and V6 and `make eco-layers` checks its changed masks.
- One mutant survivor, `l_extra_evict_q` stuck at 1, stands on a written argument (`runs/2026-12-25-mends.rst`), and the bench's own weaknesses are listed in `runs/2026-12-23-bench-build.rst`.
- The bench's runs that hold several tests stop at the first failing test, and a section shorter than the model predicts ends a run on its watchdog.
- The latency trace bench in `tests/cases/latency_trace` is that of release 1.1's RTL and does not build on this RTL.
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
repository's history, and `make ci` fails at its start when less than 18 GB is free in `build/`.
The bench step also holds the first reset cycle's listed miss (`make bench-reset-edge-listed`).
On a clean clone of 5e27e9b with an empty HOME, 13 of the 14 steps passed in 19 min 49 s and
left 14 GB in `build/`. The equivalence step failed on the check against release 2.0's RTL, which
the mends change on purpose; commit 9fd7be7 took that check out, and the step then passed alone
on a clean clone in 1 min 41 s.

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
