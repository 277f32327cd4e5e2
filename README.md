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

**Status: release 1.3, the 900 MHz grade, is signed off; releases 1.0, 1.1 and 1.2 stay signed off at their
commits.** Release 1.3 is commit 7e773de: `make signoff` from a clean checkout of it with an empty HOME and the
build folder under /var/cache (run signoff-make-7, `runs/grade_900.rst`) gave SIGNOFF PASS at `cipher_engine`,
`session_dispatch` and `crypto_tile` with every level's `func` clock at 1.111 ns, every own check passed, and
`signoff run --release` passed at every level on that build (run release-4). The locked limits give the longest
period, 1.25 ns, so release 1.3 also meets the 800 MHz grade. Release 1.2 is commit 4a888a9 (runs signoff-make-6
and release-3, `runs/respin_1_2.rst`). Release 1.0 is commit 58141bf (runs signoff-make-4 and release-1,
`runs/signoff_round4.rst`). Release 1.1 is commit dfa2e97: it added the 32-bit CTR counter as a functional ECO on
the routed 1.0 database of `session_dispatch` (runs signoff-make-5 and release-2, `runs/eco_ctr32.rst`). Each
figure below names the run and the commit that gave it.

The RTL was frozen at commit 1c31a43. After freeze an RTL change needs a reason from a report, a review or a
failing test. Release 1.1 changed the RTL through a patch applied to a copy of the sources; release 1.2 takes
that patch, with its model and test changes, into `rtl/`, `model/`, `tb/` and `tests/`, and changes nothing else
in the RTL. Release 1.3 changes no RTL. The outline of each level at freeze is derived in the specification
(section "Outlines at RTL freeze"), and releases 1.2 and 1.3 keep release 1.0's outlines and the tile's pins.

### Building a release

| Release | Commit | How to build it |
|---|---|---|
| 1.3 | 7e773de (this line of `main`) | link `build/` to an empty folder, `make signoff` |
| 1.2 | 4a888a9 | `git checkout 4a888a9`, link `build/` to an empty folder, `make signoff` |
| 1.1 | dfa2e97 | `git checkout dfa2e97`, link `build/` to an empty folder, `make signoff`: it builds release 1.0, then the ECO (`make eco-handoff`) and signs off both |
| 1.0 | 58141bf | `git checkout 58141bf`, link `build/` to an empty folder, `make signoff` |

## Release 1.3

Release 1.3 is a faster grade of the same tile: the core clock at 900 MHz (1.111 ns), with release 1.2's
function, cycle latencies, outlines and tile pins. Every level's `func` constraints set the 1.111 ns period, the
partitions keep 333 ps of it at each port, and the tile's stream budgets stay in ps. At AES-128's 9.979 cycles a
block the tile carries 11.5 Gb/s, and 16 tiles 184.7 Gb/s (10.3 and 164.2 Gb/s at 800 MHz). The targets were set
before the recorded run, as sign-off goals (`period_ns`, func setup, power) or as own checks under `make signoff`,
and `runs/grade_900.rst` records the baseline, the runs and the trials. The changes:

- Release 1.2's flow closes both partitions at 1.111 ns as it stands, so no RTL, placement or threshold change was
  needed (`runs/grade_900.rst`, "Partitions").
- The partitions' minimum delays are derived again at both corners, in both modes and over three layouts of the
  top, less each group's spread between them. Outputs get negative minimums, so each partition holds its outputs
  as long as the top's capture registers need, and the scan inputs are held low in `func` and budgeted in
  `shift`. `make check-budgets` fails when the top as built brings any group sooner than its minimum
  (specification, "Port budgets"; design review rows 50 to 52).
- The top's grid joins the engines' supply pins at their middle with M6 and M7 straps, which brings the top's VSS
  drop from 2.10% to 1.68% at the 900 MHz power (`runs/top_ir.rst`).

| Figure | Release 1.2 | Release 1.3 target | Release 1.3 | Run |
|---|---|---|---|---|
| `func` period in every level's SDC | 1.250 ns | 1.111 ns, sign-off goal `period_ns` | 1.111 ns | sign-off goals, signoff-make-7 |
| `func` setup at SS, engine / dispatch / top on the views | +85.2 / +76.6 / +224.3 ps | met at 1.111 ns | +25.1 / +15.7 / +108.2 ps | sign-off, signoff-make-7 |
| Flat timing, both modes, SS and FF | +77.0 ps setup, +4.8 ps hold | met at 1.111 ns | `func` +42.4 ps setup at SS, inside dispatch; +3.8 ps hold at FF in both modes | `make flat-timing`, signoff-make-7 |
| Hold at FF, every level, both modes | +4.8 / +5.2 / +5.1 ps | met | +7.6 / +0.7 / +6.2 ps | sign-off, signoff-make-7 |
| Static IR, each rail | top 1.62% / 1.93% | top at most 2%, partitions at most 1% | top 1.19% / 1.68%; engine 0.22% / 0.23%; dispatch 0.45% / 0.38% | sign-off, signoff-make-7 |
| `power_mw` at sign-off (workload activity) | engine 39.17, dispatch 38.10, tile 197.94 mW | at most 44.07, 42.86, 222.7 mW | engine 42.38, dispatch 40.77, tile 214.3 mW | sign-off goals, signoff-make-7 |
| Placed cells, tile, fill and taps apart | 142,415 | at most 149,500 | 146,089 | `make release-targets`, signoff-make-7 |
| Hold-repair cells, tile | 2,471 | at most 5,550 | 4,205 | `make release-targets`, signoff-make-7 |
| Partition minimum delays against the top as built | three under | none under, checked under `make signoff` | none under | `make check-budgets`, signoff-make-7 |
| Outline and pins | equal to release 1.0 | equal to release 1.0 | equal at every level; no pin moved | `make check-pins`, signoff-make-7 |

## Release 1.3 targets and results

Every figure comes from run signoff-make-7, a `make signoff` from a clean checkout of 7e773de, or from run
release-4, which ran `signoff run --release` at each level, `make clock-latency` and `make latency` on that
checkout and build afterwards. Figures that touch the SRAMs rest on their typical-only views, so they are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock and modes, engine | 1.111 ns `func`, 10 ns `shift`, at SS with 5% OCV, hold at SS and FF | `func` setup +25.1 ps at SS, +170.8 ps at FF; `shift` setup +1,341.1 ps at SS; hold +7.6 ps at FF in both modes | sign-off, signoff-make-7 | 7e773de |
| Clock and modes, dispatch | as above | `func` setup +15.7 ps at SS, +158.8 ps at FF; `shift` setup +1,374.9 ps; hold +0.7 ps at FF in both modes | sign-off, signoff-make-7 | 7e773de |
| Clock and modes, top | as above, the partitions on their views | `func` setup +108.2 ps at SS, +295.8 ps at FF; `shift` setup +3,330.0 ps; hold +6.2 ps at FF in both modes | sign-off, signoff-make-7 | 7e773de |
| Flat timing across the levels | meets the period at SS and FF in both modes | `func` +42.4 ps setup at SS (inside dispatch; the engines +51.3 ps), +3.8 ps hold at FF; `shift` +2,389 ps at SS; no endpoint misses flat or on the views | `make flat-timing`, signoff-make-7 | 7e773de |
| Port budgets | partitions keep 30% of the period (333 ps, 778 ps outside), with minimum delays derived from the top (specification, "Port budgets"); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in | every port met at every level; tightest setup +15.7 ps (dispatch done), tightest hold +0.7 ps in a partition (dispatch done) and +6.2 ps at the top (ingress) | `scripts/port_slack.py` on signoff-make-7 | 7e773de |
| Clock insertion delay and skew of `clk` | reported for integration | SS 407.1 to 574.9 ps, skew 167.9 ps; FF 254.0 to 330.9 ps, skew 76.8 ps | `make clock-latency`, release-4 | 7e773de |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency`, release-4 | 7e773de |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency`, release-4 | 7e773de |
| Engine loop | a fused XOR and S-box result at any unit's input two cycles after issue | a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off | `make latency`, release-4; sign-off, signoff-make-7 | 7e773de |
| Outline and aspect | top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2 | as release 1.0: top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2) | sign-off goals, `make check-pins`, signoff-make-7 | 7e773de |
| SLVT share | at most 25% of cells at each level | engine 12.1%, dispatch 9.2%, top 1.3% | `make check-LEVEL`, signoff-make-7 | 7e773de |
| Static IR drop | 3% per rail, shared as 1% for each partition and 2% for the top | engine 0.22% VDD, 0.23% VSS; dispatch 0.45%, 0.38%; top with the bump feed 1.19%, 1.68% (214.3 mW counted) | sign-off, signoff-make-7 | 7e773de |
| Tile throughput, 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles at 900 MHz | sign-off bench, run `test=workload`, signoff-make-7 | 7e773de |
| Cells | about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000 | 122,803 synthesized; 146,089 placed, 4,205 of them hold buffers | sign-off `synth_cells`, `make cell-kinds`, signoff-make-7 | 7e773de |
| Scan chains | full scan, every chain shifts | 90 chains, longest 452 flops; every chain shifts | `make scan-shift-LEVEL`, signoff-make-7 | 7e773de |
| Four-state check after reset | no unknown control output | none | `make reset-xcheck`, signoff-make-7 | 7e773de |
| Bus plan | stations, layers and lengths of the plan | every bus within its plan | `make check-buses`, signoff-make-7 | 7e773de |
| Coverage | at least 90% lines and branches | top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100% | sign-off, signoff-make-7 | 7e773de |
| Mutants | at least 85% caught, 70% of control mutants | engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%); survivors in the test plan | sign-off, signoff-make-7 | 7e773de |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `cipher_engine` (28 checks), `session_dispatch` (29) and `crypto_tile` (29); `--release` passed at each (release-4: 29, 30 and 30 checks) | signoff-make-7, release-4 | 7e773de |

## Release 1.2

Release 1.2 respins all three levels from source with the 32-bit counter in the RTL. Its own targets were set
before the recorded run, as sign-off goals (func setup at SS, power) or as own checks under `make signoff`
(`make release-targets`, `make check-pins`, `make timer-correlation`), and `runs/respin_1_2.rst` records the
runs and the trials. The changes:

- Each SRAM is clocked from further up its tree until its inputs meet hold, and the tree stage's hold repair may
  use the kit's hold cells (`runs/sram_hold.rst`).
- The partitions' minimum input delays are derived from the top's fastest arrivals at FF (specification, "Port
  budgets"; `runs/port_budgets.rst`), after a review of the budgets (design review rows 43 to 48).
- The flow states each referenced output delay as sign-off times it, so its timer reads output ports within a
  few ps of sign-off (`runs/timer_correlation.rst`, "Output ports, release 1.2").
- The egress station stands beside the merge in the top's north region, and the merge's fence is packed at 80%
  (`runs/top_setup.rst`, `doc/bus_plan.rst`).
- The global route's electrical repair comes before setup repair, and the layout tool's noise cures on nets into
  and over blocks, which no sign-off limit asks for, are off (`tools/README.rst`).

| Figure | Release 1.0 / 1.1 | Release 1.2 target | Release 1.2 | Run |
|---|---|---|---|---|
| Hold-repair cells, tile (`make cell-kinds`) | 11,100 | at most 5,550, with their area at each level below release 1.0's | 2,471 (engine 358 each, dispatch 634, top 405); 28.1, 46.2 and 31.4 um2 against 164.0, 169.9 and 88.1 | `make release-targets`, signoff-make-6 |
| Placed cells, tile, fill and taps apart | 154,030 | at most 145,000 | 142,415 (engine 26,914 each, dispatch 25,065, top 9,694) | `make release-targets`, signoff-make-6 |
| `func` setup at SS, top on the views and flat | +2.7 / +2.2 ps | at least +15 ps | +224.3 ps on the views; +77.0 ps flat, inside the engines, and at least +222.2 ps on the top's own paths | sign-off goal and `make release-targets`, signoff-make-6 |
| `func` setup at SS, engine and dispatch | +53.3 / +58.8 ps | at least +40 ps | +85.2 / +76.6 ps | sign-off goals, signoff-make-6 |
| Hold at FF, every level, both modes, and flat | +6.2 / +3.0 / +6.2 ps | met | engine +4.8, dispatch +5.2, top +5.1 ps in both modes; flat +4.8 ps | sign-off, `make flat-timing`, signoff-make-6 |
| Flow timer against sign-off, output ports | 20 to 90 ps pessimistic | within 10 ps | within 3.0 ps at setup SS and hold FF in both modes at every level; setup at FF and hold at SS not compared (open items) | `make timer-correlation`, signoff-make-6 |
| `power_mw` at sign-off (workload activity) | engine 39.21, dispatch 38.23, tile 198.8 mW | no higher at any level | engine 39.17, dispatch 38.10, tile 197.94 mW | sign-off goals, signoff-make-6 |
| Outline and pins | | outlines and the tile's pins equal to release 1.0 | equal at every level; no partition pin moved | `make check-pins`, signoff-make-6 |

## Release 1.2 targets and results

Every figure comes from run signoff-make-6, a `make signoff` from a clean checkout of 4a888a9, or from run release-3, which
ran `signoff run --release` at each level, `make clock-latency` and `make latency` on that checkout and build
afterwards. Figures that touch the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock and modes, engine | 1.25 ns `func`, 10 ns `shift`, at SS with 5% OCV, hold at SS and FF | `func` setup +85.2 ps at SS, +224.7 ps at FF; `shift` setup +554.6 ps at SS; hold +4.8 ps at FF in both modes | sign-off, signoff-make-6 | 4a888a9 |
| Clock and modes, dispatch | as above | `func` setup +76.6 ps at SS, +198.2 ps at FF; `shift` setup +1,539.8 ps; hold +5.2 ps at FF in both modes | sign-off, signoff-make-6 | 4a888a9 |
| Clock and modes, top | as above, the partitions on their views | `func` setup +224.3 ps at SS, +420.1 ps at FF; `shift` setup +3,037.6 ps; hold +5.1 ps at FF in both modes | sign-off, signoff-make-6 | 4a888a9 |
| Flat timing across the levels | meets the period at SS and FF in both modes | `func` +77.0 ps setup at SS (inside the engines), +4.8 ps hold at FF; `shift` +1,862 ps at SS; no endpoint misses flat or on the views | `make flat-timing`, signoff-make-6 | 4a888a9 |
| Port budgets | partitions keep 30% of the period (375 ps, 875 ps outside), with minimum input delays derived from the top (specification, "Port budgets"); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in | every port met at every level; tightest setup +76.6 ps (dispatch ingress), tightest hold +9.9 ps in a partition (dispatch done) and +5.1 ps at the top (scan inputs) | `scripts/port_slack.py` on signoff-make-6 | 4a888a9 |
| Clock insertion delay and skew of `clk` | reported for integration | SS 422.5 to 569.6 ps, skew 147.1 ps; FF 251.1 to 323.0 ps, skew 71.8 ps | `make clock-latency`, release-3 | 4a888a9 |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency`, release-3 | 4a888a9 |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency`, release-3 | 4a888a9 |
| Engine loop | a fused XOR and S-box result at any unit's input two cycles after issue | a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off | `make latency`, release-3; sign-off, signoff-make-6 | 4a888a9 |
| Outline and aspect | top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2 | as release 1.0: top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2) | sign-off goals, `make check-pins`, signoff-make-6 | 4a888a9 |
| Channels | plain channels at most 12 um | 12.00 and 11.98 um | `make check-top`, signoff-make-6 | 4a888a9 |
| Starting utilization | engine 48%, dispatch 54% | engine 47.7%, dispatch 54.3% at release 1.0's outline (placed 50.0% and 57.0%) | `make check-engine`, `make check-dispatch`, signoff-make-6 | 4a888a9 |
| Pin order and layers | every stream pin south in the NoC stop's order; engines M1 to M5, dispatch M1 to M6, top M1 to M7, M8 and M9 power | 294 south pins in order; no pin or signal wire above each level's top layer | `make check-top`, sign-off wire lengths by layer, signoff-make-6 | 4a888a9 |
| SLVT share | at most 25% of cells at each level | engine 11.3%, dispatch 2.3%, top 0.7% | `make check-LEVEL`, signoff-make-6 | 4a888a9 |
| Static IR drop | 3% per rail, shared as 1% for each partition and 2% for the top | engine 0.26% VDD, 0.26% VSS; dispatch 0.41%, 0.56%; top with the bump feed 1.62%, 1.93% (197.9 mW counted) | sign-off, signoff-make-6 | 4a888a9 |
| Tile throughput, 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block | sign-off bench, run `test=workload`, signoff-make-6 | 4a888a9 |
| Cells | about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000 | 123,474 synthesized (engine 23,734, dispatch 20,757, top 7,781); 142,415 placed, 2,471 of them hold buffers | sign-off `synth_cells`, `make cell-kinds`, signoff-make-6 | 4a888a9 |
| SRAM macros | 30 as placed | 30 (6 in each engine, 6 in dispatch) | signoff-make-6 | 4a888a9 |
| Scan chains | full scan, every chain shifts | 90 chains, longest 452 flops; every chain shifts | `make scan-shift-LEVEL`, signoff-make-6 | 4a888a9 |
| Four-state check after reset | no unknown control output | none | `make reset-xcheck`, signoff-make-6 | 4a888a9 |
| Bus plan | stations, layers and lengths of the plan | every bus within its plan; the egress station beside the merge; stations and layers held | `make check-buses`, signoff-make-6 | 4a888a9 |
| Coverage | at least 90% lines and branches | top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100% | sign-off, signoff-make-6 | 4a888a9 |
| Mutants | at least 85% caught, 70% of control mutants | engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%); survivors in the test plan | sign-off, signoff-make-6 | 4a888a9 |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS at `cipher_engine` (28 checks), `session_dispatch` (29) and `crypto_tile` (29); `--release` passed at each (release-3: 29, 30 and 30 checks) | signoff-make-6, release-3 | 4a888a9 |

## Release 1.0 targets and results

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
| `make signoff` | rebuilds every level to GDS, runs the sign-off command at each, then the placement checks, the scan shift at every level, the four-state check, the bus check, flat timing, `check-budgets`, `check-pins`, `release-targets` and `timer-correlation`, and fails if any of them failed (about 60 minutes) |
| `make flat-timing` | times the tile flat with every level's netlist and parasitics, against the top on the partition views |
| `make check-budgets` | holds what the top as built brings to each partition port group, from the flat timing's pin reports in both modes at SS and FF, to the minimum input delays in the partitions' constraints, which must agree with their sign-off configurations; fails on any group brought sooner than its minimum |
| `make scan-shift-engine`, `make reset-xcheck`, `make check-buses` | the scan shift of one level, the four-state check after reset, the bus plan check of the routed top |
| `make functional-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a functional change on a level's routed database: `flow/functional_eco.tcl` gates each net of the edit list with a new cell, places the new cells in free sites with every existing cell locked and routes incrementally, then the final stage runs, in `build/eco/LEVEL/`. Release 1.1 was built this way; its edit-list generator is `eco/ctr32/find_patch.py` at dfa2e97 |
| `make metal-eco ECO_LEVEL=session_dispatch ECO_EDITS=FILE` | a metal-only change on a level's routed database: `flow/metal_eco.tcl` rewires spare gates by an edit list (`net`, `disconnect` and `connect` lines) and routes the changed nets incrementally, keeping every cell and filler in place, then the final stage runs, in `build/metal/LEVEL/`. `make metal-eco-views` writes that level's timing views, parasitics and stream there, and `make metal-eco-top` puts the routed top beside it unchanged, with its stream merged again. `runs/metal_rehearsal.rst` records the rehearsal on the 1.4 trial dispatch |
| `make cell-kinds` | the placed cells of every level's final layout by kind, with their area, against synthesis and the tile estimate, with the hold buffers by path and by the repair that put them in |
| `make check-pins` | holds each level's die area and signal pins to release 1.0's lists in `signoff/pins/` (generated by `scripts/pin_list.py`); a partition pin may move only when `signoff/pins/moved.txt` gives its reason |
| `make release-targets` | the release's targets that sign-off gives no figure for: the tile's hold buffers and placed cells, and the top's setup flat and on the views at the 1.111 ns period; a miss fails unless `signoff/pending` lists it under its key |
| `make timer-correlation` | the flow's slack at every output port of each level against sign-off's, setup at SS and hold at FF in both modes, failing over 10 ps |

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

Release 1.3 is signed off. These points stay open or were left alone, and the records in `runs/` give their runs.

- Mutant survivors that no test kills and no proof settles are listed with their reasons in `doc/test_plan.rst`.
  At 7e773de (signoff-make-7) they are top draw 7, 97 and 101, engine draw 18, 24, 28 and 108, and dispatch draw
  17, 26, 98, 108 and 109, the same draws and survivors as releases 1.1 and 1.2. The sign-off bench is locked, so
  no test was added for them.
- Hold at FF is thin at dispatch's `done` inputs, +0.7 ps, where dispatch pads them for their -10 ps minimum, and
  +3.8 ps flat inside dispatch. The levels repair hold to a margin just under zero.
- Setup at SS is +15.7 ps in dispatch and +25.1 ps in the engine, less than in release 1.2, because the negative
  minimums make the partitions pad the ports that bind now (dispatch's `done` inputs, the engine's response
  outputs).
- The partition minimums rest on three layouts of the top. A later top can bring a group sooner than their
  spread allows; `make check-budgets` then fails, and the minimum must be lowered again (`runs/grade_900.rst`).
- The DRC check runs on windows that the command draws, not on the whole die: signoff-make-7 checked 264 of the
  top's 1,320 windows, 45 of the engine's 224 and 36 of dispatch's 165, and found no violation, and a second
  draw of 264 top windows (run drc-seed-2, `--seed 2`) found none either. The top's new M6 and M7 straps and
  their vias were checked only where those windows fell.
- `make timer-correlation` compares setup at SS and hold at FF, the checks that repair aims at. In the stages,
  which load both corners, setup at FF and hold at SS read 12 to 33 ps off sign-off (run corr-corners,
  `runs/timer_correlation.rst`).
- The clock skew of the tile grew to 167.9 ps at SS and 76.8 ps at FF (release 1.2: 147.1 and 71.8 ps); it is
  reported for integration and has no limit.
- The workload's energy fell by about 4% from release 1.2 to 1.3 at both partitions, and the cause was not traced.
- Noticed and left alone: a two-slot session can evict an idle single-slot session while a whole free pair
  exists, which wastes a key reload; a `CHAIN` write clears residency (design review row 41).
