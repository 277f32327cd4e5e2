# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 900 MHz (releases 1.3 to 1.5; releases 1.0 to 1.2 at 800 MHz). Blocks of up to 256 interleaved sessions
arrive on a 128-bit credit-based ingress stream, are chained and queued by the session dispatch partition, run
through one of four identical VLIW cipher engines and leave on a matching egress stream. It runs AES-128, AES-256,
SM4, Camellia-128, Camellia-256 and triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three
levels: `crypto_tile` (the top), `session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed
four times). Every level carries spare cells for metal-only changes, and release 1.5 uses three of dispatch's.

![Routed tile, releases 1.4 and 1.5](runs/crypto_tile_layout_1_4.png)

The picture shows the tile of release 1.4 (run signoff-make-8), whose top and engines release 1.5 keeps, with its
partitions drawn in, as `make picture-top` draws it (reduced to 96 colours): logic cells in grey, SRAMs in blue,
spare cells in cyan, partition edges in violet, M2 and M3 in green, M4 and M5 in amber, M6 and M7 in red. The
engines stand two high on either side of dispatch, with their pattern SRAMs on the outer sides. The egress merge,
with the egress station in its fence, and the far-pair stations stand above dispatch, and the stream ports in the
south strip.

## Status

**Release 1.5 is the signed-off release, at commit c322202.** It changes one rule of `session_dispatch` in the metal
layers alone, on release 1.4's routed dispatch: a `CHAIN` write keeps the session's key resident, where release 1.4
cleared the residency on every context write (specification, "Residency rule (release 1.5)"). Three spare cells take
the change, and the engines and the top keep release 1.4's layouts. The release build came from a clean checkout
with an empty HOME and `build/` linked under /var/cache (run signoff-make-9): `make signoff` rebuilt release 1.4 and
gave SIGNOFF PASS at its three configurations with every own check passed, then stopped at release 1.5's first step
on a make ordering fault under `-j2`. With the order fixed, `make residency-signoff` on the same build gave SIGNOFF
PASS at `session_dispatch_1_5` (30 checks) and `crypto_tile_1_5` (30), every own check on the changed layouts
passed, and `signoff run --release` passed on both (run release-6). The free-pair-first rule does not fit the spares
and waits for a base-layer release. `doc/release_notes.rst` gives every release's changes, targets and results, and
`runs/release_1_5.rst` the record of the change. Figures that touch the SRAMs rest on their typical-only views, so
they are estimates.

| Target | Release 1.4 | Release 1.5 target | Release 1.5 | Run |
|---|---|---|---|---|
| `CHAIN` rule | a `CHAIN` write clears residency | every directed case passes in the patched benches and fails on 1.4's RTL; Murphi models pass with the new cover reached | 29 dispatch cases and the tile's `pairs` and `rekey` sections pass; on 1.4's RTL `chain_keeps_residency`, `every_slot_busy` and `context_write` fail, and `pairs` (5 errors) and `rekey` (96); the four-slot model passes under both rules and reaches the hit after `CHAIN` only under 1.5's | `make test-residency`, sign-off bench, `make model` (202 s), `make model-findings` (83 s) |
| Free-pair rule | least recently used qualifying pair | in with its cases, or its count, reach and slack recorded | waits: about 120 spare gates on the netlist (44 from the RTL) against 72 gates in the 8 clusters within reach; its paths keep 185 to 217 ps at SS | `make free-pair-count`, release 1.4 build |
| Change | none | 0 cells added, removed, moved or resized; base layers, pins, outline 0 changes at dispatch; equivalence to the patched RTL proven | 3 spares (1 BUFx2, 2 AND2x2 in clusters 011, 016, 021), 9 nets rerouted, no neighbour; frozen base layers, pins and outline 0 changes; edited netlist equivalent before routing, sign-off `equiv` and `rtl` pass | `make residency-check-edits`, sign-off, signoff-make-9 |
| Timing, every level, both modes | dispatch +14.2 / +4.3 ps, top +112.4 / +10.9 ps | setup at SS at least 10 ps, hold at least 3 ps; flat timing met at SS and FF | dispatch +14.2 / +4.1 ps, top +112.4 / +10.9 ps on the views; the change's own paths +41.3 ps; flat `func` +31.3 ps setup at SS, +5.7 ps hold at FF | sign-off goals, `make residency-flat-timing`, signoff-make-9 |
| Packet workload, `bench_packet_block_interval_cycles` | 72.5 (8 and 12 sessions) | 45.75 at 8 sessions, 72.5 at 12 (specification, "Packet workload (release 1.5)") | 45.75 and 72.5, 0 and 24 key loads | sign-off bench and goals, signoff-make-9 |
| Throughput, latency | 9.979 cycles a block; 7 and 3 cycles; 55 cycles | `bench_block_interval_cycles` at most 10; at most 9 and 5 cycles; at most 64 | 9.979; 7 and 3 cycles; 55 cycles | sign-off bench, `make residency-latency` |
| IR, power | top 1.68%, dispatch 0.45%; 42.29, 40.78, 213.9 mW | top 2%, partitions 1% per rail; at most 44.07, 42.86, 222.7 mW | top 1.68%, dispatch 0.45%, engine release 1.4's 0.26%; engine 42.29 (release 1.4's), dispatch 40.78, tile 213.9 mW | sign-off, signoff-make-9 |
| Spares | all free | check passes on the 1.4 rebuild and on the changed layout; logic out of reach after the change listed | passes on both; after the change no logic cell lies beyond 45 um of a free cell of any kind | `make check-spares`, `make residency-spares` |
| DRC of the change | none | the windows of the rerouted nets drawn, or the unchecked listed | all 9 windows drawn by the default draw and seeds 2 and 4, no violation | `make residency-drc` |
| CI | 796 s | under 20 minutes | 807 s | `.ci/run` on a clean clone |

Release 1.4 (commit a30c49f, run signoff-make-8) stays signed off, and `doc/release_notes.rst` keeps its targets table.

## Building a release

| Release | Commit | How to build it |
|---|---|---|
| 1.5 | c322202 (this line of `main`) | link `build/` to an empty folder, `make signoff`: it builds release 1.4, then the change (`make residency-signoff`) and signs off both |
| 1.4 | a30c49f | `git checkout a30c49f`, link `build/` to an empty folder, `make signoff` |
| 1.3 | 7e773de | `git checkout 7e773de`, link `build/` to an empty folder, `make signoff` |
| 1.2 | 4a888a9 | `git checkout 4a888a9`, link `build/` to an empty folder, `make signoff` |
| 1.1 | dfa2e97 | `git checkout dfa2e97`, link `build/` to an empty folder, `make signoff`: it builds release 1.0, then the ECO (`make eco-handoff`) and signs off both |
| 1.0 | 58141bf | `git checkout 58141bf`, link `build/` to an empty folder, `make signoff` |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's own tests: reference model, ISS and microcode, generated files, engine, dispatch and top pieces, and release 1.5's residency model and dispatch cases on the patched copy (about 6 minutes) |
| `make synth-engine`, `make engine-place`, `make engine-route`, `make engine-views` | one level's flow up to a stage; `dispatch-` and `top-` alike |
| `make check-engine`, `make equiv-engine` | holds the placed engine to its floorplan, scan and cell targets, and proves its netlist equal to the RTL |
| `make latency` | the latency monitor on the RTL |
| `make model` | the Murphi models of the dispatch ordering rules, with release 1.4's and 1.5's residency rule (outside CI, about 4 minutes) |
| `make signoff` | rebuilds every level of release 1.4 to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check, flat timing, `check-budgets`, `check-pins`, `check-spares`, `release-targets` and `timer-correlation`; then release 1.5's change, its two sign-off runs and the same own checks on the changed layouts with the DRC draws of the change (`make residency-signoff`), and fails if any of them failed (about two hours) |
| `make residency-eco`, `make residency-handoff` | release 1.5's metal-only change on the routed dispatch by `eco/residency/residency.edits`, after its equivalence proof, spare check and timing budget, and its hand-off views (DEVELOPERS.md lists each step) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of every level, gathered with a manifest in `build/LEVEL/handoff/` |
| `make flat-timing`, `make clock-latency` | times the tile flat with every level's netlist and parasitics; the tile's clock insertion delay and skew at SS and FF |
| `make metal-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a metal-only change on a routed level: rewires spare gates by an edit list and reroutes only the changed nets, every cell and filler kept; `metal-eco-views` writes its views, and `metal-eco-top` puts the routed top beside it, unchanged or with a metal-only change of its own (`ECO_TOP_EDITS=FILE`) |
| `make check-spares` | every level's spare clusters complete, free and tied off, and every logic cell within the specification's reach of one |

The test command is `make test`, which CI runs beside the sign-off command's lock, design and bench checks of both
releases' configurations at every level, and the tile's mutants on release 1.5's. The build folder is `build/`. The
layout stages run with `NUM_THREADS` threads (8 unless you set it), which is part of each stage's command, so a
different count rebuilds the layouts. The Makefile describes the other targets (the own checks, `cell-kinds`,
`functional-eco` and more). The tools that each step runs, and their versions, are described in `tools/README.rst`.
The specification and the other documents are in `doc/`, and the table of layout runs and the records of the runs
that decided something are in `runs/`.

## Open items

These points stay open or were left alone, and the records in `runs/` give their runs.

- A metal-only change inside a partition alone leaves the top's layout as it was, and sign-off refuses a frozen
  start equal to the final layout ("frozen.start is the final layout itself", tried again with sign-off 1.6d in
  run metal-rehearsal-2). Release 1.5's top is therefore signed off with its ports, netlist, clock tree and logic
  frozen against release 1.4's netlist, and its base layers rest on its DEF being a copy of release 1.4's.
- The free-pair-first rule needs about 120 spare gates on the routed dispatch and waits for a base-layer release.
  At equal load every new session still goes to engine 0, so past 8 sessions that take turns each packet loads
  its key again (72.5 cycles a block at 12 sessions against 45.75 at 8). A tie rule that prefers free slots
  waits for a base-layer release too (specification, "Residency rule (release 1.5)").
- The router moves no neighbour of release 1.5's change, but the new wires' coupling moved 6,206 untouched
  endpoints of dispatch by up to 1.7 ps of setup and 0.57 ps of hold; dispatch's worst hold moved from +4.314 to
  +4.125 ps. The specification's margins cover it, and no setting holds the coupling.
- Sign-off's mutant check runs the tile bench alone, so the three dispatch cases that release 1.5 added for the
  survivors of a further draw (seed 3) do not move its figures. Of that draw's 11 survivors, six fail a new case
  when made by hand, three are equal at the ports, and two (26 and 99) have no test yet (`doc/test_plan.rst`).
  Sign-off's own draw leaves release 1.4's survivors: top draw 7, 97 and 101, engine draw 18, 24, 28 and 108,
  and dispatch draw 17, 26, 98, 108 and 109, each listed with its reason.
- The clusters hold no flip-flop, so a fix that needs a register takes a base-layer change, and the top's south
  strip holds no spares: the port registers and the reset's first stage lack the slack for a metal fix at the
  reach (integration notes, "Release 1.5").
- The partition minimums rest on the tops of grade-base-1, grade-budget-3, grade-budget-4, spare-trial-1 and, for
  two groups, spare-trial-3. Each new top widens some group's spread, so a later top can again bring a group
  short; `make check-budgets` then fails (specification, "Port budgets").
- Hold margins are those that a metal-only change needs and little more: +4.1 ps at dispatch, +7.8 ps in the
  engine, +10.9 ps at the top.
- The DRC check runs on windows that the command draws, not on the whole die. All nine windows of release 1.5's
  change were drawn (default draw and seeds 2 and 4). The release top's five draws checked 749 of its 1,320
  windows (`runs/release_1_4.rst`, "DRC windows on the top"). The engine's draw checked 45 of its 224 windows, and
  release 1.5's three draws of dispatch 68 of its 165.
- A sign-off run records the hashes of its inputs when it ends, so a layout written again during a run is not
  caught by the hashes alone (seen with the DRC draws, `runs/drc_windows_1_5.rst`). The release 1.5 stages are
  content-stamped, so a second `make` does not write the layout again underneath a run.
- `make timer-correlation` compares setup at SS and hold at FF only, at the output ports, and no output port of
  dispatch lies behind release 1.5's change.
- The clock skew of the tile is reported for integration and has no limit: 128.7 ps at SS (448.5 to 577.2 ps)
  and 60.9 ps at FF (263.9 to 324.8 ps), `make clock-latency` on the signoff-make-8 build.
- Noticed and left alone: a two-slot session can evict an idle single-slot session while a whole free pair exists,
  which wastes a key reload (design review rows 41 and 61).
