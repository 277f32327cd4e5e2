# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 800 MHz. Blocks of up to 256 interleaved sessions arrive on a 128-bit credit-based ingress stream,
are chained and queued by the session dispatch partition, run through one of four identical VLIW cipher
engines and leave on a matching egress stream. It runs AES-128, AES-256, SM4, Camellia-128, Camellia-256 and
triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three levels: `crypto_tile` (the top),
`session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed four times).

![Routed top level](runs/crypto_tile_layout.png)

**Status: not signed off.** `session_dispatch` is signed off (SIGNOFF PASS, run dispatch-full-8).
`cipher_engine` is SIGNOFF OPEN (run engine-full-5) and `crypto_tile` SIGNOFF OPEN (run top-full-6). All three
runs come from one `make signoff` on a clean checkout of commit 983da5b (run signoff-make-1,
`runs/signoff_round3.rst`). The open items are listed in `signoff/pending` and at the end of this page.

The RTL is frozen at commit 1c31a43, the last commit that changed `rtl/`. After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline of each level at freeze is derived in the
specification (section "Outlines at RTL freeze").

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, dispatch | 1.25 ns at SS with OCV, both modes | setup +12.6 ps, hold +13.3 ps | sign-off dispatch-full-8 | 983da5b |
| Clock, engine | 1.25 ns at SS with OCV, both modes | mission paths met, hold +10.6 ps; func setup -13.3 ps on three scan input paths | sign-off engine-full-5 | 983da5b |
| Clock, top | 1.25 ns at SS with OCV, both modes | worst setup +191.5 ps and worst hold +4.3 ps over both modes; the engine view's minimum period is 11.9 ps over the period | sign-off top-full-6 | 983da5b |
| Flat timing across the levels | compared with the top on the views | flat setup -11.9 ps at SS on 16 endpoints inside the engines, on the flow's extraction, which sign-off's extraction of the engine meets; flat hold +4.4 ps at FF, equal to the top on the views | `make flat-timing` in signoff-make-1 | 983da5b |
| Tile throughput, workload of 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block | sign-off bench, run `test=workload` | 983da5b |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency` | e1c3886 |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency` | e1c3886 |
| Lone chained AES-128 block in an engine | at most 64 cycles | 55 | `make latency` | e1c3886 |
| Cells: engine, dispatch, top's own | about 23,000, 21,000, 8,000 | 23,734, 20,044, 7,789 | sign-off synth_cells | 983da5b |
| Outline | derived at freeze | engine 168.9 x 121.8 um, dispatch 105.8 x 149.9 um, top 467.6 x 269.7 um | layouts engine-31, dispatch-5, top-15 | 983da5b |
| Static IR drop, engine and dispatch | at most 1% each | engine 0.53% VDD, 0.39% VSS; dispatch 0.43%, 0.45% | sign-off engine-full-5, dispatch-full-8 | 983da5b |
| Static IR drop, top with the bump feed | at most 2% | 1.71% VDD, 1.59% VSS (with the engines' own drop, 2.24% end to end, within the 3% budget) | sign-off top-full-6 | 983da5b |
| Coverage | at least 90% lines and branches | 99.7% lines, 99.6% branches | `signoff --only coverage` | 257c711 |
| Mutants, engine and dispatch draws | 26 of 30, 14 of 20 | engine 26 of 30, 18 of 20; dispatch 26 of 30, 15 of 20 | sign-off engine-full-5, dispatch-full-8 | 983da5b |
| Mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off top-full-6 | 983da5b |
| Mutants, dispatch draw with the pairs run's LRU check | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | `signoff run signoff/session_dispatch.toml --only mutants` | 09ca458 |
| Scan chains | at most about 500 flops, every chain shifts | longest 371 (engine), 452 (dispatch); all 90 chains of the tile shift | `make scan-shift-<level>` in signoff-make-1 | 983da5b |
| Four-state check after reset | no unknown control output | none in 200 cycles | `make reset-xcheck` in signoff-make-1 | 983da5b |
| Bus plan | stations, layers and lengths of the plan | stations and layers held; 7 buses longer than the plan | `make check-buses` on top-15 in signoff-make-1 | 983da5b |

Layout figures that touch the SRAMs rest on their typical-only views, so they are estimates. The run names
are those of `runs/signoff_round3.rst`, `runs/signoff_round2.rst` and `runs/layout_runs.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's own tests: reference model, ISS and microcode, generated files, engine, dispatch and top pieces (about 3 minutes) |
| `make synth-engine`, `make engine-place`, `make engine-route`, `make engine-views` | one level's flow up to a stage; `dispatch-` and `top-` alike |
| `make check-engine` | holds the placed engine to its floorplan, scan and cell targets |
| `make equiv-engine` | proves the placed engine netlist equal to the RTL |
| `make latency` | the latency monitor on the RTL |
| `make model` | the Murphi models of the dispatch ordering rules (outside CI, about 10 minutes) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of every level |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check and flat timing, and fails if any of them failed |
| `make flat-timing` | times the tile flat with every level's netlist and parasitics, against the top on the partition views |
| `make scan-shift-engine`, `make reset-xcheck`, `make check-buses` | the scan shift of one level, the four-state check after reset, the bus plan check of the routed top |

The build folder is `build/`. The tools that each step runs, and their versions, are described in
`tools/README.rst`. The test command is `make test`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, reset, latency budget, port budgets and bus plan
- `doc/interface.rst`: the ports, beat formats and control fields
- `doc/engine.rst`: the engine's instruction set, microcode and cycle figures
- `doc/protocol.rst`: the Murphi models of dispatch and their findings
- `doc/design_review.rst`: the review table
- `doc/test_plan.rst`: the test plan, with the reset tests and their runs and every mutant survivor
- `doc/integration.rst`: integration notes, bumps and IR drop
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
- Flat timing reads -11.9 ps inside each engine on the flow's extraction, where sign-off's extraction of the
  engine meets its paths. The engine view's minimum period carries the same figure.
- Mutant survivors are traced one by one in `doc/test_plan.rst`. Dispatch draw 30 is killed by the pairs run.
  Top draw 7, 97, 101 and 104, engine draw 18, 24, 28 and 29 and dispatch draw 15, 17 and 26 stay listed there:
  by reasoning and simulation they change no port, or only timing or data that the specification leaves
  undefined, but none is proved. The proofs of draws 97, 28 and 26 by `tools/mutant_equivalence.py` gave no
  answer for the first two and, for the third, a difference that needs free engine responses and context data.
- The outline is wider than 3:2, because the partitions came out wider than their estimates.
- `make signoff` ran end to end from a clean checkout of 983da5b (signoff-make-1). It exits with status 2,
  because the engine and the top are open and the bus check fails.
- The partitions keep the shift-mode hold repair that may downsize cells; only the top keeps cell sizes there
  (`level_shift_hold_keep_sizes`). The partitions' layouts were not rebuilt with it.
