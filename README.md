# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 800 MHz. Blocks of up to 256 interleaved sessions arrive on a 128-bit credit-based ingress stream,
are chained and queued by the session dispatch partition, run through one of four identical VLIW cipher
engines and leave on a matching egress stream. It runs AES-128, AES-256, SM4, Camellia-128, Camellia-256 and
triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three levels: `crypto_tile` (the top),
`session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed four times).

![Routed tile](runs/crypto_tile_layout.png)

The picture shows layout top-15, drawn by an earlier version of `scripts/layout_picture.py`. It is to be
replaced by `make picture-top` on the final top, which draws logic cells in grey, SRAMs in blue with white
edges, partition edges in violet, M2 and M3 in green, M4 and M5 in amber, M6 and M7 in red and the M8 and M9
straps faintly.

**Status: not signed off.** `session_dispatch` is signed off (SIGNOFF PASS, run dispatch-full-8).
`cipher_engine` is SIGNOFF OPEN (run engine-full-5) and `crypto_tile` SIGNOFF OPEN (run top-full-6). All three
runs come from one `make signoff` on a clean checkout of commit 983da5b (run signoff-make-1,
`runs/signoff_round3.rst`). The engine and the top are being reshaped to the 3:2 outline, and the final layouts
will be rebuilt and signed off again. The open items are listed in `signoff/pending` and at the end of this
page.

The RTL is frozen at commit 1c31a43, the last commit that changed `rtl/`. After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline of each level at freeze is derived in the
specification (section "Outlines at RTL freeze").

## Targets and results

The "Today" column gives the figures of today's layouts (engine-31, dispatch-5, top-15) and their runs. The
"Final" column names the run that will give each figure on the final layouts. A row that depends only on the
frozen RTL keeps its figure. The state is closed where today's figure meets the target and open where it
does not.

| Target | Specification | Today | Run, commit | Final | State |
|---|---|---|---|---|---|
| Clock and modes, engine | 1.25 ns `func` and 10 ns `shift` at SS with 5% OCV, hold at SS and FF | `func` setup -13.3 ps at SS on three scan input paths, +113.4 ps at FF; `shift` setup +974.0 ps; hold +10.6 ps at FF in both modes | sign-off engine-full-5, 983da5b | pending: `make signoff` | open |
| Clock and modes, dispatch | as above | `func` setup +12.6 ps at SS, +173.6 ps at FF; `shift` setup +1,439.6 ps; hold +13.3 ps at FF in both modes | sign-off dispatch-full-8, 983da5b | pending: `make signoff` | closed |
| Clock and modes, top | as above | `func` setup +191.5 ps at SS, +344.3 ps at FF; `shift` setup +3,419.8 ps; hold +4.3 ps at FF in both modes; the engine view's minimum period 11.9 ps over the period | sign-off top-full-6, 983da5b | pending: `make signoff` | open |
| Flat timing across the levels | the top on the views, compared | flat setup +3.7 ps at SS and hold +4.3 ps at FF, no failing endpoint, on the hand-off parasitics (on the layout tool's extraction, signoff-make-1 read -11.9 ps on 16 endpoints inside the engines) | `make flat-timing` (flat-4) on top-15, fc34010 | pending: `make flat-timing` | closed |
| Clock insertion delay and skew of `clk` | reported for integration | SS 523.2 to 741.9 ps, mean 599.7 ps, skew 218.6 ps; FF 293.0 to 441.4 ps, mean 324.6 ps, skew 148.5 ps | `make clock-latency` (clock-1) on top-15, 789bece | pending: `make clock-latency` | reported |
| Port budgets | partitions keep 30% of the period (375 ps, 875 ps outside); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in | every port met but the engine's scan inputs (-13.3 ps); worst functional port: engine 28.8 ps, dispatch 12.6 ps, top 191.5 ps | `scripts/port_slack.py` on engine-full-5, dispatch-full-8, top-full-6, 983da5b | pending: `scripts/port_slack.py` on the final sign-off runs | open |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency`, e1c3886 | RTL, kept | closed |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency`, e1c3886 | RTL, kept | closed |
| Engine loop | a fused XOR and S-box result at any unit's input two cycles after issue | X2 result forwarded into X1 at distance 2; a lone chained AES-128 block takes 55 cycles (at most 64) on 5-cycle rounds; the loop's paths meet setup at SS | `make test`, `make latency` (e1c3886); sign-off engine-full-5 | pending: `make signoff` for the loop's timing | closed |
| Outline and aspect | top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2 | top 467.64 x 269.73 um (1.73:1, 126,137 um2); engine 168.912 x 121.770 um (20,568 um2); dispatch 105.840 x 149.850 um (15,860 um2) | layouts engine-31, dispatch-5, top-15, 983da5b | pending: sign-off die figures of the final runs | open |
| Channels | plain channels at most 12 um | 12.00, 11.98 and 11.96 um | `make check-top` in signoff-make-1, 983da5b | pending: `make check-top` | closed |
| Starting utilization | engine 48%, dispatch 54% | engine 47.9%, dispatch 53.9% (placed 52.1% and 57.1%) | `make check-engine`, `make check-dispatch` in signoff-make-1, 983da5b | pending: `make check-engine`, `make check-dispatch` | closed |
| Pin order and layers | every stream pin south in the NoC stop's order; engines M1 to M5, dispatch M1 to M6, top M1 to M7, M8 and M9 power | 294 south pins in order; no pin and no signal wire above each level's top layer | `make check-top`, sign-off wire lengths by layer, 983da5b | pending: `make check-top` and `make signoff` | closed |
| SLVT share | at most 25% of cells at each level | engine 19.1%, dispatch 8.7%, top 2.2% of placed cells | `make check-LEVEL` in signoff-make-1, 983da5b | pending: `make check-LEVEL` | closed |
| Static IR drop, engine and dispatch | 1% each of the 3% | engine 0.53% VDD, 0.39% VSS; dispatch 0.43%, 0.45% | sign-off engine-full-5, dispatch-full-8, 983da5b | pending: `make signoff` | closed |
| Static IR drop, top with the bump feed | 2% of the 3% | 1.71% VDD, 1.59% VSS; 2.24% end to end through an engine | sign-off top-full-6, 983da5b | pending: `make signoff` | closed |
| Tile throughput, 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block | sign-off bench, run `test=workload`, 983da5b | RTL, kept | closed |
| Cells: engine, dispatch, top's own | about 23,000, 21,000, 8,000 | 23,734, 20,044, 7,789 synthesized; 122,665 in the tile | sign-off synth_cells, 983da5b | RTL, kept | closed |
| SRAM macros | 30 as placed | 30 (6 in each engine, 6 in dispatch) | layouts engine-31, dispatch-5 | pending: final layouts | closed |
| Scan chains | at most about 500 flops, every chain shifts | longest 371 (engine), 452 (dispatch), 444 (top); all 90 chains shift | `make scan-shift-LEVEL` in signoff-make-1, 983da5b | pending: `make scan-shift-top` | closed |
| Four-state check after reset | no unknown control output | none in 200 cycles | `make reset-xcheck` in signoff-make-1, 983da5b | RTL, kept | closed |
| Bus plan | stations, layers and lengths of the plan | stations and layers held; far-pair requests, near result 0, far results and done longer than the plan, one bit of result 1 over its limit | `make check-buses` on top-15 in signoff-make-1, 983da5b | pending: `make check-buses` | open |
| Coverage | at least 90% lines and branches | 99.7% lines, 99.6% branches | `signoff --only coverage`, 257c711 | RTL, kept | closed |
| Mutants, engine and dispatch draws | 26 of 30, 14 of 20 | engine 26 of 30, 18 of 20; dispatch 26 of 30, 15 of 20 | sign-off engine-full-5, dispatch-full-8, 983da5b | RTL, kept | closed |
| Mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off top-full-6, 983da5b | RTL, kept | closed |
| Sign-off verdict, engine | SIGNOFF PASS | SIGNOFF OPEN, 25 passed; open: slack, electrical | engine-full-5, 983da5b | pending: `make signoff` | open |
| Sign-off verdict, dispatch | SIGNOFF PASS | SIGNOFF PASS, 27 passed | dispatch-full-8, 983da5b | pending: `make signoff` | closed |
| Sign-off verdict, top | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; open: slack, levels | top-full-6, 983da5b | pending: `make signoff` | open |

Layout figures that touch the SRAMs rest on their typical-only views, so they are estimates. The run names
are those of `runs/signoff_round3.rst`, `runs/signoff_round2.rst`, `runs/layout_runs.rst` and
`runs/handoff_round1.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's own tests: reference model, ISS and microcode, generated files, engine, dispatch and top pieces (about 3 minutes) |
| `make synth-engine`, `make engine-place`, `make engine-route`, `make engine-views` | one level's flow up to a stage; `dispatch-` and `top-` alike |
| `make check-engine` | holds the placed engine to its floorplan, scan and cell targets |
| `make equiv-engine` | proves the placed engine netlist equal to the RTL |
| `make latency` | the latency monitor on the RTL |
| `make model` | the Murphi models of the dispatch ordering rules (outside CI, about 10 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of every level, gathered with a manifest in `build/LEVEL/handoff/` |
| `make clock-latency` | the tile's clock insertion delay and skew at SS and FF, flat across the levels |
| `make picture-top` | the layout picture of the routed top, with its partitions, in `build/pictures/` (`picture-engine`, `picture-dispatch` alike) |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check and flat timing, and fails if any of them failed |
| `make flat-timing` | times the tile flat with every level's netlist and parasitics, against the top on the partition views |
| `make scan-shift-engine`, `make reset-xcheck`, `make check-buses` | the scan shift of one level, the four-state check after reset, the bus plan check of the routed top |
| `make cell-kinds` | the placed cells of every level's final layout by kind, against synthesis and the tile estimate, with the hold buffers by path and by the repair that put them in |

The build folder is `build/`. The layout stages run with `NUM_THREADS` threads (8 unless you set it), which is
part of each stage's command, so a different count rebuilds the layouts. The sessions that only read a final
layout take `VIEW_THREADS` (as many unless you set it), so `make handoff VIEW_THREADS=4` on routed layouts runs
only the hand-off steps. The tools that each step runs, and their versions, are described in
`tools/README.rst`. The test command is `make test`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, reset, latency budget and port budgets
- `doc/bus_plan.rst`: the bus plan, with each bus's stations, layers, repeaters and timing budget
- `doc/interface.rst`: the ports, beat formats and control fields
- `doc/engine.rst`: the engine's instruction set, microcode and cycle figures
- `doc/protocol.rst`: the Murphi models of dispatch and their findings
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes: pins, blockages, clock, reset, scan, power, bumps, IR drop, hand-off
  views and known limitations
- `runs/`: the table of layout runs and the records of the runs that decided something

## Open items

The design is not signed off. The misses stand in `signoff/pending`, and the sign-off runs are recorded in
`runs/`.

- `cipher_engine` (SIGNOFF OPEN, engine-full-5): functional setup misses by 13.3 ps on three scan input paths,
  whose hold buffers the shift hold repair put in, and 15 pins on repair buffers exceed the Liberty slew limit
  at SS (worst 0.487 ns). The nets behind them run round the microcode store and a north pattern store, which
  stand on the die's edge.
  Lifting the microcode store off the edge (engine-32, engine-33) left routing violations by the north pattern channel.
  ECO edits that take two hold buffers off each short scan input, and split the routed detours at the
  macros' open ends, brought the engine to 2 pins within 2 ps of the slew limit and one scan input 7.6 ps short
  (trials eco-4 to eco-6 in `runs/signoff_round3.rst`), but each reroute moved a few misses elsewhere, and the
  top rebuilt on the new views missed hold, so they did not land.
- `crypto_tile` (SIGNOFF OPEN, top-full-6, 27 checks passed, DRC, LVS and the static drop among them): the
  engine view's minimum period is 11.9 ps over the period, from the engine's `rk_base` paths on the flow's
  extraction, and the levels check waits for an engine PASS. The DRC check runs on windows that the command
  draws (254 of 1,269 in top-full-6), not on the whole die.
- The bus plan holds stations and layers, but the far-pair request, near result 0, far result and done buses
  are longer than the plan, and one bit of result 1 is over its limit, because the merge and its buffers spread
  over the north region (`make check-buses` on top-15).
- The engine's Liberty views are timed on the layout tool's own extraction, which reads about 9% more
  capacitance than OpenROAD's extraction that sign-off and the hand-off parasitics use. Their minimum period
  of 1,261.9 ps is the top's open item. Written from the hand-off SPEF, the engine's slow view gave 1,246.3 ps,
  and flat timing on the hand-off parasitics meets with 3.7 ps to spare (flat-4, `runs/handoff_round1.rst`).
  The views were not switched, because that rebuilds the top.
- Survivors with no port-visible effect, by reasoning and simulation but not by proof: top draw 7, 97, 101 and
  104; engine draw 18, 24, 28 and 29; dispatch draw 15, 17, 26 and 30. A block program must issue for five
  cycles before its DONE, a rule that the assembler does not check.
- The outline is wider than 3:2, because the partitions came out wider than their estimates. The engine and
  the top are being reshaped to the 3:2 outline.
- `make signoff` ran end to end from a clean checkout of 983da5b (signoff-make-1). It exits with status 2,
  because the engine and the top are open and the bus check fails.
- The partitions keep the shift-mode hold repair that may downsize cells; only the top keeps cell sizes there
  (`level_shift_hold_keep_sizes`). The partitions' layouts were not rebuilt with it.
- `make handoff` and `make clock-latency` ran on copies of today's routed layouts, not from a clean checkout.
