# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 900 MHz (releases 1.3 and 1.4; releases 1.0 to 1.2 at 800 MHz). Blocks of up to 256 interleaved sessions
arrive on a 128-bit credit-based ingress stream, are chained and queued by the session dispatch partition, run
through one of four identical VLIW cipher engines and leave on a matching egress stream. It runs AES-128, AES-256,
SM4, Camellia-128, Camellia-256 and triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three
levels: `crypto_tile` (the top), `session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed
four times). Every level carries spare cells for metal-only changes.

![Routed tile, release 1.4](runs/crypto_tile_layout_1_4.png)

The picture shows the tile of release 1.4 (run signoff-make-8) with its partitions drawn in, as `make picture-top`
draws it (reduced to 96 colours): logic cells in grey, SRAMs in blue, spare cells in cyan, partition edges in
violet, M2 and M3 in green, M4 and M5 in amber, M6 and M7 in red. The engines stand two high on either side of
dispatch, with their pattern SRAMs on the outer sides. The egress merge, with the egress station in its fence, and
the far-pair stations stand above dispatch, and the stream ports in the south strip.

## Status

**Release 1.4 is the signed-off release, at commit a30c49f.** It respins every level of release 1.3 with spare
cells designed in by the layout flow, on the same 900 MHz grade, function, cycle latencies, outlines and tile pins.
`make signoff` from a clean checkout of a30c49f with an empty HOME and `build/` linked under /var/cache (run
signoff-make-8, 3,906 s) gave SIGNOFF PASS at `cipher_engine` (28 checks), `session_dispatch` (29) and
`crypto_tile` (29), and every own check passed, `check-spares` included. `signoff run --release` passed at every
level on that build (run release-5). The commits after a30c49f add records, documents and the metal-only change
stage, and change no layout. Releases 1.0 to 1.3 stay signed off at their commits, and
`doc/release_notes.rst` gives every release's changes, targets and results. Figures that touch the SRAMs rest on
their typical-only views, so they are estimates.

| Target | Release 1.3 | Release 1.4 target | Release 1.4 | Run |
|---|---|---|---|---|
| Spare clusters | none | at every level, complete and free, within the specification's reach of every logic cell | engine 39 (546 cells), dispatch 28 (392), top 16 (224), all free and complete; farthest logic cell 36.4, 38.5 and 282.5 um (reach 45, 45 and 350 um) | `make check-spares`, signoff-make-8 |
| Spare cells' share of the logic cells | none | as the specification derives | engine 2.81%, dispatch 2.30%, top 3.44% | `make check-spares`, signoff-make-8 |
| Metal-only rehearsal on dispatch and the top timed again | none | sign-off passes with the base layers, pins and outline frozen | on the released layouts, one spare buffer in dispatch and one at the top, the top timed on dispatch's changed views: SIGNOFF PASS at dispatch (30) and the top (30), both with base layers, pins and outline frozen; 0 cells added, removed, moved or resized; 3 and 4 nets rerouted | metal-rehearsal-2 (metal-rehearsal-1 on the trial layout) |
| `func` period in every level's SDC | 1.111 ns | 1.111 ns, goal `period_ns` | 1.111 ns | sign-off goals, signoff-make-8 |
| `func` setup at SS, engine / dispatch / top on the views | +25.1 / +15.7 / +108.2 ps | at least 10 ps (specification, "Margins for metal-only changes") | +23.4 / +14.2 / +112.4 ps | sign-off goals, signoff-make-8 |
| Hold at FF, every level, both modes | +7.6 / +0.7 / +6.2 ps | at least 3 ps | +7.8 / +4.3 / +10.9 ps | sign-off goals, signoff-make-8 |
| Flat timing, both modes, SS and FF | +42.4 ps setup, +3.8 ps hold | met | `func` +53.9 ps setup at SS, +5.7 ps hold at FF; `shift` +2,049 ps at SS | `make flat-timing`, `make release-targets`, signoff-make-8 |
| Static IR, each rail | top 1.19% / 1.68%; engine 0.22% / 0.23%; dispatch 0.45% / 0.38% | top at most 2%, partitions at most 1% | top 1.19% / 1.68%; engine 0.26% / 0.22%; dispatch 0.45% / 0.38% | sign-off, signoff-make-8 |
| `power_mw` at the workload's activity | 42.38, 40.77, 214.3 mW | at most 44.07, 42.86, 222.7 mW; the spares' own leakage stated | 42.29, 40.78, 213.9 mW; the spares leak 0.055, 0.040 and 0.023 uW at TT | sign-off goals, signoff-make-8 |
| Placed cells of the tile, fill, taps and spares apart | 146,089 | at most 149,500 | 145,506 | `make release-targets`, signoff-make-8 |
| Hold-repair cells of the tile | 4,205 | at most 5,550 | 4,461 | `make release-targets`, signoff-make-8 |
| Partition minimum delays against the top as built | none under | none under | none under, in both modes at SS and FF | `make check-budgets`, signoff-make-8 |
| Outline and pins | equal to release 1.0 | equal to release 1.0 | equal | `make check-pins`, signoff-make-8 |
| Latency, uncontended; a lone chained AES-128 block | 7 and 3 cycles; 55 cycles | at most 9 and 5; at most 64 | 7 (far pair), 6 (near pair) and 3 cycles; 55 cycles | `make latency`, signoff-make-8 build |
| Throughput, 32 AES-128 sessions | 9.979 cycles a block | at most 10 | 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles | sign-off bench, signoff-make-8 |
| SLVT share | 12.1%, 9.2%, 1.3% | at most 25% at each level | 9.4%, 9.1%, 1.4% | `make check-LEVEL`, signoff-make-8 |
| Coverage; mutants | as below | at least 90% lines and branches; 85% of mutants, 70% of control mutants | lines and branches: engine 99.4% and 99.2%, dispatch 100% and 100%, top 99.8% and 99.6%; mutants caught: engine 90.0% (95.0% of control), dispatch 93.3% (85.0%), top 96.7% (90.0%), survivors in the test plan | sign-off, signoff-make-8 |
| Scan, four-state check, buses | every chain shifts; no unknown control output; buses in plan | as release 1.3 | 90 chains, longest 452 flops, every chain shifts; no unknown output; every bus in its plan | own checks, signoff-make-8 |

## Building a release

| Release | Commit | How to build it |
|---|---|---|
| 1.4 | a30c49f (this line of `main`) | link `build/` to an empty folder, `make signoff` |
| 1.3 | 7e773de | `git checkout 7e773de`, link `build/` to an empty folder, `make signoff` |
| 1.2 | 4a888a9 | `git checkout 4a888a9`, link `build/` to an empty folder, `make signoff` |
| 1.1 | dfa2e97 | `git checkout dfa2e97`, link `build/` to an empty folder, `make signoff`: it builds release 1.0, then the ECO (`make eco-handoff`) and signs off both |
| 1.0 | 58141bf | `git checkout 58141bf`, link `build/` to an empty folder, `make signoff` |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's own tests: reference model, ISS and microcode, generated files, engine, dispatch and top pieces (about 3 minutes) |
| `make synth-engine`, `make engine-place`, `make engine-route`, `make engine-views` | one level's flow up to a stage; `dispatch-` and `top-` alike |
| `make check-engine`, `make equiv-engine` | holds the placed engine to its floorplan, scan and cell targets, and proves its netlist equal to the RTL |
| `make latency` | the latency monitor on the RTL |
| `make model` | the Murphi models of the dispatch ordering rules, with release 1.4's and 1.5's residency rule (outside CI, about 4 minutes) |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check, flat timing, `check-budgets`, `check-pins`, `check-spares`, `release-targets` and `timer-correlation`, and fails if any of them failed (about 65 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of every level, gathered with a manifest in `build/LEVEL/handoff/` |
| `make flat-timing`, `make clock-latency` | times the tile flat with every level's netlist and parasitics; the tile's clock insertion delay and skew at SS and FF |
| `make metal-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a metal-only change on a routed level: rewires spare gates by an edit list and reroutes only the changed nets, every cell and filler kept; `metal-eco-views` writes its views, and `metal-eco-top` puts the routed top beside it, unchanged or with a metal-only change of its own (`ECO_TOP_EDITS=FILE`) |
| `make check-spares` | every level's spare clusters complete, free and tied off, and every logic cell within the specification's reach of one |

The test command is `make test`, which CI runs beside the sign-off command's lock, design and bench checks of
every level. The build folder is `build/`. The layout stages run with `NUM_THREADS` threads (8 unless you set
it), which is part of each stage's command, so a different count rebuilds the layouts. The Makefile describes the
other targets (the own checks, `cell-kinds`, `functional-eco` and more). The tools that each step runs, and their
versions, are described in `tools/README.rst`. The specification and the other documents are in `doc/`, and the
table of layout runs and the records of the runs that decided something are in `runs/`.

## Open items

These points stay open or were left alone, and the records in `runs/` give their runs.

- A metal-only change inside a partition alone leaves the top's layout as it was, and sign-off refuses a frozen
  start equal to the final layout ("frozen.start is the final layout itself", tried again with sign-off 1.6d in
  run metal-rehearsal-2). Such a top is signed off with its ports, netlist, clock tree and logic frozen, and its base
  layers rest on its DEF being a copy. The rehearsal on the released layouts therefore changed the top too, and
  both levels passed with base layers, pins and outline frozen (`runs/metal_rehearsal.rst`).
- The router moves neighbours of a metal-only change to make way, and no setting holds their wires. The metal
  stage drops the bus plan's layer requests on untouched nets, without which every router call also routed 22 bus
  nets of the released top anew (`tools/metal_route.tcl`).
- The clusters hold no flip-flop, so a fix that needs a register takes a base-layer change, and the top's south
  strip holds no spares: its logic lies up to 282 um from a cluster (specification, "Spare cells").
- The partition minimums rest on the tops of grade-base-1, grade-budget-3, grade-budget-4, spare-trial-1 and, for
  two groups, spare-trial-3. Each new top widens some group's spread, so a later top can again bring a group
  short; `make check-budgets` then fails (specification, "Port budgets").
- Hold margins are those that a metal-only change needs and no more: +4.3 ps at dispatch, +7.8 ps in the engine,
  +10.9 ps at the top, +5.7 ps flat. Setup is +14.2 ps at dispatch's request credit paths.
- The DRC check runs on windows that the command draws, not on the whole die. Five distinct draws of the release
  top (signoff-make-8 and seeds 2 to 5) found no violation and checked 749 of its 1,320 windows (56.7%), 461 of
  the 896 over the engines' M6 and M7 straps and 30 of the 64 over the M6 straps (`runs/release_1_4.rst`, "DRC
  windows on the top"). The partitions' own draws checked 45 of the engine's 224 and 36 of dispatch's 165.
- Mutant survivors that no test kills and no proof settles are listed with their reasons in `doc/test_plan.rst`:
  top draw 7, 97 and 101, engine draw 18, 24, 28 and 108, and dispatch draw 17, 26, 98, 108 and 109 in
  signoff-make-8, as in releases 1.1 to 1.3. The sign-off bench is locked, so no test was added for them.
- `make timer-correlation` compares setup at SS and hold at FF only. In the stages, setup at FF and hold at SS
  read 12 to 33 ps off sign-off (run corr-corners, `runs/timer_correlation.rst`).
- The clock skew of the tile is reported for integration and has no limit: 128.7 ps at SS (448.5 to 577.2 ps)
  and 60.9 ps at FF (263.9 to 324.8 ps), `make clock-latency` on the signoff-make-8 build (release 1.3: 167.9
  and 76.8 ps).
- Noticed and left alone: a two-slot session can evict an idle single-slot session while a whole free pair
  exists, which wastes a key reload; a `CHAIN` write clears residency (design review row 41).
