# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 900 MHz (releases 1.3 to 1.6; releases 1.0 to 1.2 at 800 MHz). Blocks of up to 256 interleaved sessions
arrive on a 128-bit credit-based ingress stream, are chained and queued by the session dispatch partition, run
through one of four identical VLIW cipher engines and leave on a matching egress stream. It runs AES-128, AES-256,
SM4, Camellia-128, Camellia-256 and triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three
levels: `crypto_tile` (the top), `session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed
four times). Every level carries spare cells for metal-only changes.

![Routed tile, release 1.6](runs/crypto_tile_layout_1_6.png)

The picture shows the tile of release 1.6 (run signoff-make-15) with its partitions drawn in, as `make
picture-top` draws it (reduced to 96 colours): logic cells in grey, SRAMs in blue, spare cells in cyan, partition
edges in violet, M2 and M3 in green, M4 and M5 in amber, M6 and M7 in red. The engines stand two high on either
side of dispatch, with their pattern SRAMs on the outer sides. The egress merge, with the egress station in its
fence, and the far-pair stations stand above dispatch, and the stream ports in the south strip.

## Status

**Release 1.6 is the signed-off release, at commit 2dd7926.** It mends two faults of release 1.5 and lays every
level out again from its sources. The egress merge counted the NoC stop's credits in 5 bits, so a stop of 32 or 64
entries never got a result after a reset; the count is now 10 bits, for a stop buffer of up to 1,023 entries. An OFB
block reserved two of its merge buffer's 4 entries when it started, so an engine ran OFB at 42 cycles a block and
the tile at 10.5; the merge buffers now hold 6 entries, and every mode runs at 40 and 10. The RTL also carries
release 1.5's residency rule, which release 1.5 made in the metal layers alone. Every scan chain holds at most 500
flops: the top starts each engine chain with 20 of its own flops. The tile bench is the locked one with the packet
monitor, and the tile's sign-off holds the two packet figures. The release build came from a clean checkout with an
empty HOME and `build/` linked under /var/cache (run signoff-make-15): `make signoff` gave SIGNOFF PASS at
`cipher_engine` (29 checks), `session_dispatch` (29) and `crypto_tile` (30), every own check passed, and `signoff
run --release` passed at every level (run release-8). `doc/release_notes.rst` gives every release's
changes, targets and results, and `runs/release_1_6.rst` the record of this one. Figures that touch the SRAMs rest
on their typical-only views, so they are estimates.

| Target | Release 1.5 | Release 1.6 target | Release 1.6 | Run |
|---|---|---|---|---|
| Egress credits after reset | the count wraps at 32: stops of 32, 33, 64 and 1,023 entries get 0, 1, 0 and 31 beats | one egress beat for each credit, for every stop buffer of 1 to 1,023 entries | 32, 33, 64 and 1,023 beats, each result correct | `make test-top` (`run_stream_tests.py`), sign-off fault `egress_credits_5_bits` |
| OFB rate at one engine | 42.0 cycles a block (41.0 with 6-entry merge buffers); AES-256, SM4 and triple DES OFB 1, 2 and 2.5 cycles slower than ECB | 40.0 in every mode for AES-128; OFB as fast as ECB for every cipher | 40.00 in every mode; OFB equals ECB: AES-256 56.00, SM4 67.00, Camellia-128 104.00, Camellia-256 136.00, triple DES 52.00 | `make test-engine` (`run_mode_rate.py`), sign-off fault `response_space_4_entries` |
| Tile throughput, 32 interleaved AES-128 sessions | 10.5 cycles a block in OFB, 9.979 on the workload (CBC, CTR, ECB) | at most 10 in every mode and direction | OFB 10.000 in both directions; workload 9.979 | `run_stream_tests.py`, sign-off bench, sign-off fault `merge_buffer_4_entries` |
| Residency rule | a metal change on release 1.4's dispatch | in the RTL, with the same function and figures | dispatch cases pass and catch the rule's three faults; packet workload 45.75 and 72.5 cycles a block | `make test-dispatch`, sign-off faults, sign-off bench and goals, signoff-make-15 |
| `func` setup at SS, engine / dispatch / top on the views | +23.4 / +14.2 / +112.4 ps | at least 10 ps | +45.2 / +14.0 / +99.8 ps | sign-off goals, signoff-make-15 |
| Hold at FF, every level, both modes | +7.8 / +4.1 / +10.9 ps | at least 3 ps | +3.4 / +5.8 / +7.0 ps | sign-off goals, signoff-make-15 |
| Flat timing, both modes, SS and FF | `func` +31.3 ps setup at SS, +5.7 ps hold at FF | met | `func` +33.6 ps setup at SS, +5.1 ps hold at FF; `shift` +1,470.9 ps setup at SS | `make flat-timing`, `make release-targets`, signoff-make-15 |
| Static IR, worst rail | top 1.68%, engine 0.26%, dispatch 0.45% | top at most 2%, partitions at most 1% | top 1.69%, engine 0.29%, dispatch 0.53% | sign-off, signoff-make-15 |
| `power_mw` at the workload's activity | 42.29, 40.78, 213.9 mW | at most 44.07, 42.86, 222.7 mW | 41.93, 40.97, 212.6 mW | sign-off goals, signoff-make-15 |
| Placed cells; hold-repair cells of the tile | 145,506; 4,461 | at most 149,500; at most 5,550 | 148,517; 5,120 | `make release-targets`, signoff-make-15 |
| Scan | 90 chains, longest 452 flops | every chain shifts; every chain at most 500 flops | 90 chains: engine chains 390 or 391 flops with the top's 20, dispatch's 451 or 452, the top's own 431 or 432; longest 452; every chain shifts | `make check-top`, `make scan-shift-top`, signoff-make-15 |
| Latency, uncontended; a lone chained AES-128 block | 7 and 3 cycles; 55 cycles | at most 9 and 5; at most 64 | 7 and 3 cycles; 55 cycles | `make latency`, signoff-make-15 |
| Coverage; mutants | lines and branches at least 99.2%; survivors as listed | at least 90%; 85% of mutants, 70% of control mutants | lines and branches: engine 99.4% and 99.2%, dispatch 100% and 100%, top 99.8% and 99.6%; mutants caught: engine 90.0% (95.0% of control), dispatch 93.3% (85.0%), top 96.7% (90.0%), the survivors of release 1.5 | sign-off, signoff-make-15 |
| CI | 807 s | under 20 minutes | 1,014 s on commit 002bf7d (740 s on 9b617c7, the first layout) | `.ci/run` on a clean clone |

## Building a release

| Release | Commit | How to build it |
|---|---|---|
| 1.6 | 2dd7926 (this line of `main`) | link `build/` to an empty folder, `make signoff` |
| 1.5 | c322202 | `git checkout c322202`, link `build/` to an empty folder, `make signoff`: it builds release 1.4, then the metal change (`make residency-signoff`) and signs off both |
| 1.4 | a30c49f | `git checkout a30c49f`, link `build/` to an empty folder, `make signoff` |
| 1.3 | 7e773de | `git checkout 7e773de`, link `build/` to an empty folder, `make signoff` |
| 1.2 | 4a888a9 | `git checkout 4a888a9`, link `build/` to an empty folder, `make signoff` |
| 1.1 | dfa2e97 | `git checkout dfa2e97`, link `build/` to an empty folder, `make signoff`: it builds release 1.0, then the ECO (`make eco-handoff`) and signs off both |
| 1.0 | 58141bf | `git checkout 58141bf`, link `build/` to an empty folder, `make signoff` |

Release 1.5's metal change is in the RTL from release 1.6 on. Its patches, edit list, scripts
(`eco/residency/find_patch.py`, `slack_budget.py`, `slack_moves.py`, `scripts/apply_edits.py`,
`scripts/patched_design.py`) and sign-off configurations stay in `eco/residency/`, outside the build and CI, and
run at commit c322202.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's own tests: reference model (residency rule included), ISS and microcode, generated files, engine (block rate by mode and cipher included), dispatch cases, and the top's pieces and stream tests (egress credits, OFB rate) |
| `make synth-engine`, `make engine-place`, `make engine-route`, `make engine-views` | one level's flow up to a stage; `dispatch-` and `top-` alike |
| `make check-engine`, `make equiv-engine` | holds the placed engine to its floorplan, scan and cell targets, and proves its netlist equal to the RTL |
| `make latency` | the latency monitor on the RTL |
| `make model` | the Murphi models of the dispatch ordering rules, under release 1.4's and 1.5's residency rule (outside CI, about 4 minutes) |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check, flat timing, `check-budgets`, `check-pins`, `check-spares`, `release-targets`, `timer-correlation` and the latency monitor, and fails if any of them failed (about 60 to 100 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of every level, gathered with a manifest in `build/LEVEL/handoff/` |
| `make flat-timing`, `make clock-latency` | times the tile flat with every level's netlist and parasitics; the tile's clock insertion delay and skew at SS and FF |
| `make metal-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a metal-only change on a routed level: rewires spare gates by an edit list and reroutes only the changed nets, every cell and filler kept; `metal-eco-views` writes its views, and `metal-eco-top` puts the routed top beside it, unchanged or with a metal-only change of its own (`ECO_TOP_EDITS=FILE`) |
| `make check-spares` | every level's spare clusters complete, free and tied off, and every logic cell within the specification's reach of one |

The test command is `make test`, which CI runs beside the sign-off command's lock, design and bench checks at every
level and the tile's mutants and coverage. The build folder is `build/`. The layout stages run with `NUM_THREADS`
threads (8 unless you set it), which is part of each stage's command, so a different count rebuilds the layouts.
The Makefile describes the other targets (the own checks, `cell-kinds`, `functional-eco` and more). The tools that
each step runs, and their versions, are described in `tools/README.rst`. The specification and the other documents
are in `doc/`, and the table of layout runs and the records of the runs that decided something are in `runs/`.

## Open items

These points stay open or were left alone, and the records in `runs/` give their runs.

- The free-pair-first rule and a tie rule that prefers free slots are not in, as before: at equal load every new
  session goes to engine 0, so past 8 sessions that take turns each packet loads its key again (72.5 cycles a block
  at 12 sessions against 45.75 at 8; specification, "Residency rule (release 1.5)").
- Sign-off's mutant and coverage checks run the tile bench alone, so the dispatch cases and the new engine and
  stream tests do not move their figures. The survivors are those of release 1.5: top draw 7, 97 and 101, engine
  draw 18, 24, 28 and 108, and dispatch draw 17, 26, 98, 108 and 109, each listed with its reason in the test plan;
  survivors 26 and 99 of the seed-3 draw still have no test.
- When the two threads' DONEs come within a few cycles of each other, as blocks of two different ciphers on one
  engine can, a block start may wait up to about 3 cycles for the merge buffer's credits (design review row 71). The
  tile's OFB rate is measured for AES-128; the other ciphers are measured at one engine's ports.
- The stitch rewires the engines' scan inputs at the top, so the tile's sign-off comparisons (equiv, rtl) and `make
  equiv-top` hold them at 0 in functional mode. That rests on each engine's own comparison, which proves its
  function with `scan_en` at 0 for every value of its scan inputs; the rewiring itself is checked by `make
  check-top` and `make scan-shift-top`.
- The scan stitch can still chain a register of the south strip to a flop above dispatch. The ingress port registers
  are now fenced in the strip, and such a link costs only a long scan wire, timed in `shift`.
- Hold margins are those that a metal-only change needs and little more: +3.4 ps in the engine (shift mode at FF),
  +5.8 ps at dispatch, +7.0 ps at the top.
- The clusters hold no flip-flop, so a fix that needs a register takes a base-layer change, and the top's south
  strip holds no spares (integration notes, "Metal fixes in the top's south strip", measured on release 1.4).
- The partition minimums rest on the tops of earlier releases. Each new top widens some group's spread, so a later
  top can bring a group short; `make check-budgets` then fails (specification, "Port budgets").
- The DRC check runs on windows that the command draws, not on the whole die.
- A sign-off run records the hashes of its inputs when it ends, so a layout written again during a run is not caught
  by the hashes alone. The stages are content-stamped, so a second `make` does not write a layout again underneath a
  run.
- `make timer-correlation` compares setup at SS and hold at FF only, at the output ports.
- The clock skew of the tile is reported for integration and has no limit: 157.0 ps at SS (405.3 to 562.4 ps) and
  72.9 ps at FF (248.4 to 321.3 ps) (`make clock-latency` on the signoff-make-15 build).
- A metal-only change inside a partition alone leaves the top's layout as it was, and sign-off refuses a frozen
  start equal to the final layout, so such a top is signed off with its ports, netlist, clock tree and logic frozen
  (release 1.5).
- Noticed and left alone: a two-slot session can evict an idle single-slot session while a whole free pair exists,
  which wastes a key reload (design review rows 41 and 61). The top's worst path in synthesis now ends at the egress
  credit count's 10-bit adder behind the merge's grant; the routed top keeps +99.8 ps at SS.
