# Emmerich-CE crypto tile

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher processor for one NoC stop, built in
ASAP7 at 800 MHz. Blocks of up to 256 interleaved sessions arrive on a 128-bit credit-based ingress stream,
are chained and queued by the session dispatch partition, run through one of four identical VLIW cipher
engines and leave on a matching egress stream. It runs AES-128, AES-256, SM4, Camellia-128, Camellia-256 and
triple DES in ECB, CBC, CFB, OFB and CTR, both directions. The tile has three levels: `crypto_tile` (the top),
`session_dispatch` (hardened once) and `cipher_engine` (hardened once, placed four times).

![Routed cipher engine](runs/cipher_engine_layout.png)

**Status: not signed off.** The open items are listed in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 1.25 ns (800 MHz) | placed setup slack at SS: engine +21.6 ps, dispatch +52.6 ps, top +21.9 ps (layout estimate) | runs/layout_runs.rst | d547a06 |
| Tile throughput, workload of 32 AES-128 sessions | at most 10 cycles a block | 9.979 cycles a block | `signoff --only bench`, run `test=workload` | 257c711 |
| Ingress latency, uncontended | at most 9 cycles | 7 cycles (far pair), 6 (near pair) | `make latency` | f97093f |
| Egress latency, uncontended | at most 5 cycles | 3 cycles | `make latency` | f97093f |
| Lone chained AES-128 block in an engine | at most 64 cycles | 55 cycles | `make latency` | f97093f |
| Engine cells | about 23,000 | 23,362 (LRF_DEPTH 8) | `make synth-engine` | 257c711 |
| Dispatch cells | about 21,000 | 30,090 without inferred clock gates | `make synth-dispatch` | d547a06 |
| Top cells of its own | about 10,000 | 7,704 | `make synth-top` | d547a06 |
| Tile cells with four engines | about 123,000 | 131,242 | sum of the three syntheses | d547a06 |
| Line and branch coverage | at least 90% | 99.7% lines, 99.6% branches | `signoff --only coverage` | 257c711 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` | 257c711 |
| SLVT share per level | at most 25% | 5% to 21% | `make check-<level>` | d547a06 |
| Scan chains | at most about 500 flops | at most 490 flops | `make check-<level>` | d547a06 |

Every layout figure rests on the typical-only SRAM models and on the flow's own timer, so it is an estimate
until sign-off judges the routed layout.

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

- No level has been through a full sign-off run yet, so timing with extracted parasitics, routing, DRC, LVS,
  power and IR drop are not judged.
- The top's outline is wider than the planned 406 x 270 um, because the partitions synthesized larger than
  their estimates.
- The bus plan's route guides and placement regions are not yet held by the flow, and the after-route bus check,
  the flat timing across levels and the IR feed of the top are not yet run.
- Four mutants survive: three change only timing or no output that the specification defines, and one is an
  inverted clock on a register-file entry whose reads always take the write-back bypass in the cycle it is
  written.
