# Working on the crypto tile

## Build folder

Link `build/` to an empty folder outside the checkout before the first `make`, for example:

    mkdir -p /var/cache/emmerich/work && ln -sfn /var/cache/emmerich/work build

A full build holds about 20 GB. The link is yours and is never committed (`.gitignore` lists `/build`). CI keeps
its build inside its own checkout instead.

## Threads

The layout stages run with `NUM_THREADS` threads (8 unless you set it). The count is part of each stage's command,
so a different count rebuilds the layouts, and the router's results depend on it. Release 1.5's edit list names
cells of the release 1.4 layout built at 8 threads, so build with the default. Sessions that only read a final
layout take `VIEW_THREADS`, which changes no result.

## Stages

Each stage is redone only when the content of one of its inputs changes (`scripts/stage.py`), and keeps its
database, log and stamp in `build/LEVEL/`. Do not edit a stage's inputs while a build or a sign-off run reads
them. Give every `signoff run --only ...` its own `--out` folder, because a run empties its folder first.

## Releases

`make signoff` rebuilds release 1.4 from synthesis, signs off its three levels and runs its own checks, then
makes release 1.5's metal-only change on the routed dispatch and signs off its two configurations with their own
checks (`make residency-signoff`). Add `SIGNOFF_ARGS=--record` to write each configuration's figures to
`runs/signoff.csv`. The release 1.5 targets can also run one at a time, in this order:

| Target | What it does |
|---|---|
| `make residency-sources` | the patched copy of the sources in `build/release_1_5/src`, and the design lists that read it |
| `make residency-synth` | the synthesis of the patched dispatch, which the 1.5 sign-off names as its synthesized netlist |
| `make residency-patch` | finds the edit list on release 1.4's routed dispatch, and fails if it differs from `eco/residency/residency.edits` |
| `make residency-check-edits`, `make residency-budget` | the equivalence proof of the edited netlist, the spare check before routing, and the timing budget from release 1.4's sign-off run |
| `make residency-eco`, `make residency-handoff` | the metal-only change, the views, the top beside them and both hand-off sets |
| `make residency-signoff` | both 1.5 sign-off runs and `make residency-checks`, the own checks on the changed layouts |
| `make test-residency` | the residency model's tests and the dispatch cases on the patched copy (part of `make test`) |
