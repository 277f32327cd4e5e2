# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 800 MHz. Blocks of up to 256 interleaved sessions arrive on a 128-bit credit-based ingress stream,
are chained and queued by the session dispatch partition, run through one of four identical VLIW cipher
engines and leave on a matching egress stream. It runs AES-128, AES-256, SM4, Camellia-128, Camellia-256 and
triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three levels: `crypto_tile` (the top),
`session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed four times).

![Routed top level](runs/crypto_tile_layout.png)

**Status: not signed off.** The open items are listed in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, dispatch | 1.25 ns at SS with OCV | setup and hold met in both modes at both corners (36 of 36 slack items) | sign-off dispatch-full-3 | d978ae3 |
| Clock, engine | 1.25 ns at SS with OCV | routed clean; func setup misses by 37.6 ps on one scan input path, shift hold by 24.7 ps on scan_en; the mission paths meet | sign-off engine-full-1 | f08f3b0 |
| Clock, top | 1.25 ns | -358.2 ps after routing as the flow's timer reads it, on the final partition views | layout top-8 | f08f3b0 |
| Tile throughput, workload of 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block | `signoff --only bench`, run `test=workload` | d34ca67 |
| Ingress latency, uncontended | at most 9 cycles | 7 (far pair), 6 (near pair) | `make latency` | e1c3886 |
| Egress latency, uncontended | at most 5 cycles | 3 | `make latency` | e1c3886 |
| Lone chained AES-128 block in an engine | at most 64 cycles | 55 | `make latency` | e1c3886 |
| Cells: engine, dispatch, top's own | about 23,000, 21,000, 10,000 | 23,734, 20,050, 7,723 | `make synth-*` | 57129a8 |
| Cells, tile with four engines | about 123,000 | 122,709 | sum of the syntheses | 57129a8 |
| Outline | about 3:2, 406 x 270 um | 497.9 x 269.7 um (1.85:1) with the engine views in use, 465 x 270 um (1.72:1) with the current engine | layout top-7 | 9c56a37 |
| Static IR drop, dispatch | at most 1% | 0.412% VDD, 0.469% VSS | sign-off dispatch-full-3 | d978ae3 |
| Static IR drop, top | at most 2% | 5.70% VDD, 7.15% VSS with the bump feed | sign-off top-ir-1 | dbd6db9 |
| Clock-pin slew at TT, dispatch | at most 60 ps | 30.7 ps | sign-off dispatch-full-3 | d978ae3 |
| Coverage | at least 90% lines and branches | 99.7% lines, 99.6% branches | `signoff --only coverage` | 257c711 |
| Mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | CI, `signoff --only mutants` | 257c711 |
| Mutants, dispatch draw | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | `signoff --only bench,mutants` | d34ca67 |
| SLVT share per level | at most 25% | 5% to 21% | `make check-<level>` | d547a06 |
| Scan chains | at most about 500 flops | at most 490 flops; every engine chain shifts | `make check-<level>`, scan shift simulation | 9cb6d32 |

Layout figures that touch the SRAMs rest on their typical-only views, and the top's figures rest on partition
views that are older than the current engine RTL, so both are estimates.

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
| `make signoff` | rebuilds every level and runs the sign-off command at each |

The build folder is `build/`. The tools that each step runs, and their versions, are described in
`tools/README.rst`. The test command is `make test`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, reset, latency budget, port budgets and bus plan
- `doc/interface.rst`: the ports, beat formats and control fields
- `doc/engine.rst`: the engine's instruction set, microcode and cycle figures
- `doc/protocol.rst`: the Murphi models of dispatch and their findings
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes, bumps and IR drop
- `runs/`: the table of layout runs and the records of the runs that decided something

## Open items

The design is not signed off, and the RTL is not frozen yet. The misses stand in `signoff/pending`, and the
sign-off runs are recorded in `runs/`.

- `session_dispatch`: SIGNOFF OPEN in run dispatch-full-3, with 26 checks passed and only its mutant draw open
  (25 of 30 caught against 26).
- `cipher_engine`: routed with no violation, but its first full run (engine-full-1) misses setup on one scan
  input path, shift-mode hold on the scan enable, output setup on one scan output and slew on 36 pins, all on
  scan and repair-buffer nets that an ECO round has not yet treated.
- `crypto_tile`: routed with no violation on the final partition views, but 358 ps short of setup as the flow
  reads it. The top's clock tree puts the partitions' clock pins about 480 ps ahead of its own registers, which
  the flow bridged with about 11,000 hold buffers.
- The top's static drop is 5.70% on VDD and 7.15% on VSS with the bump feed (run top-ir-1), against its 2%
  share, worst at the engines' centres.
- The bus plan's placement regions, per-bus layers and the after-route bus check are not in the flow, and flat
  timing across the levels is not yet run.
- The outline is wider than 3:2, because the partitions came out wider than their estimates.
- Survivors with no port-visible effect, by reasoning and simulation but not by proof: top draw 7, 97, 101 and
  104, dispatch draw 10, 15, 17, 26 and 30. A block program must issue for five cycles before its DONE, a rule
  that the assembler does not check.
