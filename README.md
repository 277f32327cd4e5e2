# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 900 MHz (release 1.3; releases 1.0 to 1.2 at 800 MHz). Blocks of up to 256 interleaved sessions arrive
on a 128-bit credit-based ingress stream, are chained and queued by the session dispatch partition, run through
one of four identical VLIW cipher engines and leave on a matching egress stream. It runs AES-128, AES-256, SM4,
Camellia-128, Camellia-256 and triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three
levels: `crypto_tile` (the top), `session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed
four times).

![Routed tile, release 1.3](runs/crypto_tile_layout_1_3.png)

The picture shows the tile of release 1.3 (run signoff-make-7) with its partitions drawn in, as `make picture-top`
draws it (reduced to 96 colours): logic cells in grey, SRAMs in blue, partition edges in violet, M2 and M3 in
green, M4 and M5 in amber, M6 and M7 in red. The engines stand two high on either side of dispatch, with their
pattern SRAMs on the outer sides. The egress merge, with the egress station in its fence, and the far-pair
stations stand above dispatch, and the stream ports in the south strip.

## Status

**Release 1.3, the 900 MHz grade, is the signed-off release, at commit 7e773de.** `make signoff` from a clean
checkout of 7e773de (run signoff-make-7) gave SIGNOFF PASS at `cipher_engine`, `session_dispatch` and
`crypto_tile` with every level's `func` clock at 1.111 ns, and every own check passed. `signoff run --release`
passed at every level on that build (run release-4). The locked limits give the longest period, 1.25 ns, so
release 1.3 also meets the 800 MHz grade. Releases 1.0, 1.1 and 1.2 stay signed off at their commits, and
`doc/release_notes.rst` gives every release's changes, targets and results. In the table below, figures that
touch the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock and modes, engine | 1.111 ns `func`, 10 ns `shift`, at SS with 5% OCV, hold at SS and FF | `func` setup +25.1 ps at SS, +170.8 ps at FF; `shift` setup +1,341.1 ps at SS; hold +7.6 ps at FF in both modes | sign-off, signoff-make-7 |
| Clock and modes, dispatch | as above | `func` setup +15.7 ps at SS, +158.8 ps at FF; `shift` setup +1,374.9 ps; hold +0.7 ps at FF in both modes | sign-off, signoff-make-7 |
| Clock and modes, top | as above, the partitions on their views | `func` setup +108.2 ps at SS, +295.8 ps at FF; `shift` setup +3,330.0 ps; hold +6.2 ps at FF in both modes | sign-off, signoff-make-7 |
| Flat timing across the levels | meets the period at SS and FF in both modes | `func` +42.4 ps setup at SS (inside dispatch; the engines +51.3 ps), +3.8 ps hold at FF; `shift` +2,389 ps at SS; no endpoint misses flat or on the views | `make flat-timing`, signoff-make-7 |
| Port budgets | partitions keep 30% of the period (333 ps, 778 ps outside), with minimum delays derived from the top (specification, "Port budgets"); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in | every port met at every level; tightest setup +15.7 ps (dispatch done), tightest hold +0.7 ps in a partition (dispatch done) and +6.2 ps at the top (ingress) | `scripts/port_slack.py` on signoff-make-7 |
| Clock insertion delay and skew of `clk` | reported for integration | SS 407.1 to 574.9 ps, skew 167.9 ps; FF 254.0 to 330.9 ps, skew 76.8 ps | `make clock-latency`, release-4 |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency`, release-4 |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency`, release-4 |
| Engine loop | a fused XOR and S-box result at any unit's input two cycles after issue | a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off | `make latency`, release-4; sign-off, signoff-make-7 |
| Outline and aspect | top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2 | as release 1.0: top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2) | sign-off goals, `make check-pins`, signoff-make-7 |
| SLVT share | at most 25% of cells at each level | engine 12.1%, dispatch 9.2%, top 1.3% | `make check-LEVEL`, signoff-make-7 |
| Static IR drop | 3% per rail, shared as 1% for each partition and 2% for the top | engine 0.22% VDD, 0.23% VSS; dispatch 0.45%, 0.38%; top with the bump feed 1.19%, 1.68% (214.3 mW counted) | sign-off, signoff-make-7 |
| Tile throughput, 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles at 900 MHz | sign-off bench, run `test=workload`, signoff-make-7 |
| Cells | about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000 | 122,803 synthesized; 146,089 placed, 4,205 of them hold buffers | sign-off `synth_cells`, `make cell-kinds`, signoff-make-7 |
| Scan chains | full scan, every chain shifts | 90 chains, longest 452 flops; every chain shifts | `make scan-shift-LEVEL`, signoff-make-7 |
| Four-state check after reset | no unknown control output | none | `make reset-xcheck`, signoff-make-7 |
| Bus plan | stations, layers and lengths of the plan | every bus within its plan | `make check-buses`, signoff-make-7 |
| Coverage | at least 90% lines and branches | top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100% | sign-off, signoff-make-7 |
| Mutants | at least 85% caught, 70% of control mutants | engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%); survivors in the test plan | sign-off, signoff-make-7 |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `cipher_engine` (28 checks), `session_dispatch` (29) and `crypto_tile` (29); `--release` passed at each (release-4: 29, 30 and 30 checks) | signoff-make-7, release-4 |

## Building a release

| Release | Commit | How to build it |
|---|---|---|
| 1.3 | 7e773de (this line of `main`) | link `build/` to an empty folder, `make signoff` |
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
| `make model` | the Murphi models of the dispatch ordering rules (outside CI, about 10 minutes) |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check, flat timing, `check-budgets`, `check-pins`, `release-targets` and `timer-correlation`, and fails if any of them failed (about 60 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of every level, gathered with a manifest in `build/LEVEL/handoff/` |
| `make flat-timing`, `make clock-latency` | times the tile flat with every level's netlist and parasitics; the tile's clock insertion delay and skew at SS and FF |
| `make metal-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a metal-only change on a routed level: rewires spare gates by an edit list and reroutes only the changed nets, every cell and filler kept; `metal-eco-views` and `metal-eco-top` write its views and put the routed top beside it |
| `make check-spares` | every level's spare clusters complete, free and tied off, and every logic cell within the specification's reach of one |

The test command is `make test`, which CI runs beside the sign-off command's lock, design and bench checks of
every level. The build folder is `build/`. The layout stages run with `NUM_THREADS` threads (8 unless you set
it), which is part of each stage's command, so a different count rebuilds the layouts. The Makefile describes the
other targets (the own checks, `cell-kinds`, `functional-eco` and more). The tools that each step runs, and their
versions, are described in `tools/README.rst`. The specification and the other documents are in `doc/`, and the
table of layout runs and the records of the runs that decided something are in `runs/`.

## Open items

These points stay open or were left alone, and the records in `runs/` give their runs.

- Mutant survivors that no test kills and no proof settles are listed with their reasons in `doc/test_plan.rst`:
  top draw 7, 97 and 101, engine draw 18, 24, 28 and 108, and dispatch draw 17, 26, 98, 108 and 109 in
  signoff-make-7, as in releases 1.1 and 1.2. The sign-off bench is locked, so no test was added for them.
- Hold at FF is thin at dispatch's `done` inputs, +0.7 ps, where dispatch pads them for their -10 ps minimum, and
  +3.8 ps flat inside dispatch. The levels repair hold to a margin just under zero.
- Setup at SS is +15.7 ps in dispatch and +25.1 ps in the engine, less than in release 1.2, because the negative
  minimums make the partitions pad the ports that bind now (dispatch's `done` inputs, the engine's response
  outputs).
- The partition minimums rest on three layouts of the top. A later top can bring a group sooner than their
  spread allows; `make check-budgets` then fails, and the minimum must be lowered again (`runs/grade_900.rst`).
- The DRC check runs on windows that the command draws, not on the whole die. Signoff-make-7 checked 264 of the
  top's 1,320 windows, 45 of the engine's 224 and 36 of dispatch's 165, and found no violation. Release-4 drew the
  same top windows, and a second draw of 264 (run drc-seed-2, `--seed 2`), 99 of them drawn before, found none
  either. Together they cover 429 of the top's windows (32.5%), 231 of the 896 over the engines' M6 and M7 straps
  and 14 of the 64 over the M6 straps (`runs/release_1_4.rst`, "DRC windows on the top").
- `make timer-correlation` compares setup at SS and hold at FF only. In the stages, setup at FF and hold at SS
  read 12 to 33 ps off sign-off (run corr-corners, `runs/timer_correlation.rst`).
- The clock skew of the tile grew to 167.9 ps at SS and 76.8 ps at FF (release 1.2: 147.1 and 71.8 ps); it is
  reported for integration and has no limit.
- Noticed and left alone: a two-slot session can evict an idle single-slot session while a whole free pair
  exists, which wastes a key reload; a `CHAIN` write clears residency (design review row 41).
