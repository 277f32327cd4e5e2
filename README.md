# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 800 MHz. Blocks of up to 256 interleaved sessions arrive on a 128-bit credit-based ingress stream,
are chained and queued by the session dispatch partition, run through one of four identical VLIW cipher
engines and leave on a matching egress stream. It runs AES-128, AES-256, SM4, Camellia-128, Camellia-256 and
triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three levels: `crypto_tile` (the top),
`session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed four times).

![Routed tile](runs/crypto_tile_layout.png)

The picture shows layout top-23 with its partitions drawn in, as `make picture-top` draws it (reduced to 96
colours): logic cells in grey, SRAMs in blue, partition edges in violet, M2 and M3 in green, M4 and M5 in
amber, M6 and M7 in red. The engines stand two high on either side of dispatch, with their pattern SRAMs on
the outer sides, the egress merge and the far-pair stations above dispatch and the stream ports in the south
strip.

**Status: releases 1.0 and 1.1 are signed off; release 1.2 is in progress.** Release 1.0 is commit 58141bf:
`make signoff` from a clean checkout of it (run signoff-make-4, `runs/signoff_round4.rst`) gave SIGNOFF PASS at
`cipher_engine`, `session_dispatch` and `crypto_tile`, the project's own checks passed, and `signoff run --release`
passed at every level on that build (run release-1). Release 1.1 is commit dfa2e97. It added the 32-bit CTR
counter as a functional ECO on the routed 1.0 database of `session_dispatch`, and `make signoff` from a clean
checkout of it (run signoff-make-5) rebuilt release 1.0 and the ECO and gave SIGNOFF PASS at all five
configurations, with every own check passing (`runs/eco_ctr32.rst`). Release 1.2 respins every level from
source with the 32-bit counter in the RTL. Each figure below names the run and the commit that gave it.

The RTL was frozen at commit 1c31a43. After freeze an RTL change needs a reason from a report, a review or a
failing test. Release 1.1 changed the RTL through a patch applied to a copy of the sources; release 1.2 takes
that patch, with its model and test changes, into `rtl/`, `model/`, `tb/` and `tests/`. The outline of each level
at freeze is derived in the specification (section "Outlines at RTL freeze").

### Building a release

| Release | Commit | How to build it |
|---|---|---|
| 1.0 | 58141bf | `git checkout 58141bf`, link `build/` to an empty folder, `make signoff` |
| 1.1 | dfa2e97 | `git checkout dfa2e97`, link `build/` to an empty folder, `make signoff`: it builds release 1.0, then the ECO (`make eco-handoff`) and signs off both |
| 1.2 | this line of `main` | `make signoff` |

## Targets and results

Every figure comes from run signoff-make-4, a `make signoff` from a clean checkout of 58141bf that built
layouts engine-37, dispatch-8 and top-23, or from run release-1, which ran `signoff run --release` at each level,
`make clock-latency`, `make cell-kinds` and `make latency` on that checkout and build afterwards. Figures that
touch the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock and modes, engine | 1.25 ns `func`, 10 ns `shift`, at SS with 5% OCV, hold at SS and FF | `func` setup +53.3 ps at SS, +218.8 ps at FF; `shift` setup +592.5 ps at SS; hold +6.2 ps at FF in both modes | sign-off, signoff-make-4 | 58141bf |
| Clock and modes, dispatch | as above | `func` setup +58.3 ps at SS, +190.0 ps at FF; `shift` setup +1,574.6 ps; hold +2.5 ps at FF in both modes | sign-off, signoff-make-4 | 58141bf |
| Clock and modes, top | as above, the partitions on their views | `func` setup +2.7 ps at SS, +375.8 ps at FF; `shift` setup +2,240.6 ps; hold +6.2 ps at FF in both modes; the engine view's minimum period 1,196.9 ps | sign-off, signoff-make-4 | 58141bf |
| Flat timing across the levels | meets the period at SS and FF in both modes | `func` +2.2 ps setup at SS, +6.2 ps hold at FF, within 0.2 ps of the top on the views; `shift` +1,666 ps at SS, 573 ps under the views, which have no `scan_en` arc (integration notes, "Flat timing") | `make flat-timing`, signoff-make-4 | 58141bf |
| Port budgets | partitions keep 30% of the period (375 ps, 875 ps outside); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in | every port met; tightest setup +58.3 ps (dispatch ingress), tightest hold +2.5 ps (dispatch ingress) | `scripts/port_slack.py` on signoff-make-4 | 58141bf |
| Clock insertion delay and skew of `clk` | reported for integration | SS 464.3 to 603.9 ps, skew 139.6 ps; FF 281.7 to 345.1 ps, skew 63.4 ps | `make clock-latency`, release-1 | 58141bf |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency`, release-1 | 58141bf |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency`, release-1 | 58141bf |
| Engine loop | a fused XOR and S-box result at any unit's input two cycles after issue | forwarded from X2 into X1 at distance 2; a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off | `make latency`, release-1; sign-off, signoff-make-4 | 58141bf |
| Outline and aspect | top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2 | top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2) | sign-off goals, signoff-make-4 | 58141bf |
| Channels | plain channels at most 12 um | 12.00 and 11.98 um | `make check-top`, signoff-make-4 | 58141bf |
| Starting utilization | engine 48%, dispatch 54% | engine 47.7%, dispatch 53.9% (placed 50.0% and 56.6%) | `make check-engine`, `make check-dispatch`, signoff-make-4 | 58141bf |
| Pin order and layers | every stream pin south in the NoC stop's order; engines M1 to M5, dispatch M1 to M6, top M1 to M7, M8 and M9 power | 294 south pins in order; no pin or signal wire above each level's top layer | `make check-top`, sign-off wire lengths by layer | 58141bf |
| SLVT share | at most 25% of cells at each level | engine 11.3%, dispatch 3.3%, top 1.7% | `make check-LEVEL`, signoff-make-4 | 58141bf |
| Static IR drop | 3% per rail, shared as 1% for each partition and 2% for the top | engine 0.27% VDD, 0.24% VSS; dispatch 0.48%, 0.46%; top with the bump feed 1.62%, 1.94% (198.8 mW counted); end to end at most 2.10%, 2.40% | sign-off, signoff-make-4 | 58141bf |
| Tile throughput, 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block | sign-off bench, run `test=workload` | 58141bf |
| Cells | about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000 | 122,706 synthesized (engine 23,734, dispatch 20,044, top 7,726); 154,030 placed, 11,100 of them hold buffers (7.0%, 7.8% and 7.7% of each level's placed cells) | sign-off `synth_cells`, signoff-make-4; `make cell-kinds`, release-1 | 58141bf |
| SRAM macros | 30 as placed | 30 (6 in each engine, 6 in dispatch) | layouts engine-37, dispatch-8 | 58141bf |
| Scan chains | full scan, every chain shifts | 90 chains, longest 452 flops; every chain shifts | `make scan-shift-LEVEL`, signoff-make-4 | 58141bf |
| Four-state check after reset | no unknown control output | none | `make reset-xcheck`, signoff-make-4 | 58141bf |
| Bus plan | stations, layers and lengths of the plan | every bus within its plan; stations and layers held | `make check-buses`, signoff-make-4 | 58141bf |
| Coverage | at least 90% lines and branches | top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100% | sign-off, signoff-make-4 | 58141bf |
| Mutants | at least 85% caught, 70% of control mutants | engine 86.7% (90.0%), dispatch 90.0% (75.0%), top 96.7% (85.0%); survivors in the test plan | sign-off, signoff-make-4 | 58141bf |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `cipher_engine`, `session_dispatch` and `crypto_tile`; `--release` passed at each | signoff-make-4, release-1 | 58141bf |

## Release 1.1

Release 1.1 adds bit [9] of the mode word, `ctr32`. In CTR mode with `ctr32` set, bits [31:0] of the counter
block step modulo 2^32 and bits [127:32] stay, for every cipher, as IPsec's AES-CTR and GCM's inc32 do
(specification, "32-bit counter (release 1.1)"). A session that leaves the bit clear behaves as in release 1.0.

The change was a functional ECO on the routed 1.0 database of `session_dispatch`, and the frozen 1.0 sources and
flow still built release 1.0. At commit dfa2e97 the RTL, model and test changes are patches under `eco/ctr32`, which
`make eco-sources` applies to a copy. `eco/ctr32/find_patch.py` finds the 107 nets of the 1.0 netlist that carry
the low word's carry into bits [127:32], and `flow/functional_eco.tcl` gates each of them with the new bit,
buffers the select, places the new cells in free sites with every 1.0 cell locked and routes incrementally. The
top's database is that of release 1.0, timed and signed off again on the new dispatch views.
`runs/eco_ctr32.rst` records the trials and the runs.

![Changed dispatch](runs/session_dispatch_eco_layout.png)

The picture shows the changed dispatch (layout eco-2) as `make eco-picture` draws it, with the 108 gates of the
change in magenta, along the counter logic between the context stores and at the mode-word store.

Every figure below comes from run signoff-make-5, a `make signoff` from a clean checkout of dfa2e97, or from run
release-2, which ran `signoff run --release` on both configurations of release 1.1 on that build.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| ECO size at dispatch | goals from the edit list: at most 116 cells added, none removed or moved, at most 240 nets rerouted | 110 cells added (107 gates, one inverter, two buffers), 0 removed, 0 moved, 0 resized, 222 nets rerouted | sign-off `frozen` and `goals`, signoff-make-5 | dfa2e97 |
| ECO size at the top | no cell added, removed or resized; layout file unchanged | 0, 0 and 0 against the 1.0 netlist; the layout is release 1.0's own DEF | sign-off `frozen` and `goals`, signoff-make-5 | dfa2e97 |
| Equivalence with the patched RTL | proved | sign-off `equiv` passed at both levels; `make eco-equiv` proved the changed netlist equal, and the same job on the 1.0 netlist ended NOT equivalent | signoff-make-5 | dfa2e97 |
| Dispatch timing and IR | as release 1.0 | `func` setup +58.8 ps at SS, hold +3.0 ps at FF; IR 0.48% | sign-off, signoff-make-5 | dfa2e97 |
| Top timing and IR on the new views | as release 1.0 | `func` setup +2.7 ps at SS, +375.8 ps at FF; `shift` setup +2,240.6 ps; hold +6.2 ps at FF; IR 1.62% VDD, 1.94% VSS | sign-off, signoff-make-5 | dfa2e97 |
| Flat timing with the new dispatch | meets the period at SS and FF in both modes | `func` +2.2 ps setup at SS, +6.2 ps hold at FF, within 0.2 ps of the top on the views; `shift` +1,666 ps at SS | `make eco-flat-timing`, signoff-make-5 | dfa2e97 |
| Tests of the change | fail on release 1.0, pass on release 1.1 | three dispatch cases and the forwarding run's counter sections fail on 1.0 and pass on 1.1 (`doc/test_plan.rst`) | `make test-eco`; sign-off bench, signoff-make-5 | dfa2e97 |
| Faults of the new logic | each fails the bench | 3 of 3 | sign-off `faults`, signoff-make-5 | dfa2e97 |
| Mutants | at least 85% caught, 70% of control mutants | dispatch 93.3% (85.0%); at release 1.0's configurations engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%) | sign-off, signoff-make-5 | dfa2e97 |
| Scan, four-state check | every chain shifts; no unknown control output | 90 chains with the new dispatch, longest 452 flops; none | `make eco-scan-shift`, `make eco-reset-xcheck`, signoff-make-5 | dfa2e97 |
| Sign-off verdict | SIGNOFF PASS at both configurations of release 1.1 | SIGNOFF PASS at `session_dispatch_eco` (30 checks) and `crypto_tile_eco` (30 checks); `--release` passed at both (31 checks each) | signoff-make-5, release-2 | dfa2e97 |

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
| `make functional-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a functional change on a level's routed database: `flow/functional_eco.tcl` gates each net of the edit list with a new cell, places the new cells in free sites with every existing cell locked and routes incrementally, then the final stage runs, in `build/eco/LEVEL/`. Release 1.1 was built this way; its edit-list generator is `eco/ctr32/find_patch.py` at dfa2e97 |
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
- `doc/test_plan.rst`: the test plan, with the reset tests and their runs and every mutant survivor
- `doc/integration.rst`: integration notes: pins, blockages, clock, reset, scan, power, bumps, IR drop, hand-off
  views and known limitations
- `runs/`: the table of layout runs and the records of the runs that decided something

## Open items

The design is signed off. These points stay open or were left alone, and the records in `runs/` give their runs.

- Mutant survivors that no test kills and no proof settles are listed with their reasons in `doc/test_plan.rst`.
  At dfa2e97 (signoff-make-5) they are top draw 7, 97 and 101, engine draw 18, 24, 28 and 108, and dispatch draw
  17, 26, 98, 108 and 109, the same at both dispatch configurations. The bench's result-timing check killed top
  104, engine 29 and dispatch 15. The equivalence proofs of top 97 and engine 28 did not finish, dispatch 26, 108
  and 109 need a session whose cipher changes while it stays resident, which the tile's ports cannot give, and
  dispatch 98 shows only after a reset shorter than the specification's 16 cycles.
- The DRC check runs on windows that the command draws, not on the whole die. Three draws at each level found
  no violation and checked 529 of the top's 1,320 windows, 87 of the engine's 224 and 69 of dispatch's 165. The
  rest were not checked (`runs/signoff_round4.rst`, "DRC draws").
- The top's functional setup slack is 2.7 ps at SS, on the egress bus from the merge to its station.
- The top's static drop on VSS is 1.94% against its 2% share, at the middle of `u_engine_3`, so a bump array
  other than the one that sign-off assumes needs its own drop run (`doc/integration.rst`, "IR drop").
- The flow's timer reads every output port 20 to 90 ps worse than sign-off, because it takes the reference
  register's clock arrival from the other edge of the window (`runs/timer_correlation.rst`). Repair may spend
  cells on paths that sign-off passes.
- Most of the remaining hold buffers stand on input ports and on the SRAMs' inputs (`runs/signoff_round4.rst`,
  "Cells by kind").
