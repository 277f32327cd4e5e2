# Working on the crypto tile

## Build folder

Link `build/` to an empty folder outside the checkout before the first `make`, for example:

    mkdir -p /var/cache/emmerich/work && ln -sfn /var/cache/emmerich/work build

A full build holds about 20 GB. The link is yours and is never committed (`.gitignore` lists `/build`). CI keeps
its build inside its own checkout instead.

## Threads

The layout stages run with `NUM_THREADS` threads (8 unless you set it). The count is part of each stage's command,
so a different count rebuilds the layouts, and the router's results depend on it. The recorded figures in
`runs/signoff.csv` come from builds at 8 threads, so build with the default. Sessions that only read a final
layout take `VIEW_THREADS`, which changes no result.

## Stages

Each stage is redone only when the content of one of its inputs changes (`scripts/stage.py`), and keeps its
database, log and stamp in `build/LEVEL/`. Do not edit a stage's inputs while a build or a sign-off run reads
them. Give every `signoff run --only ...` its own `--out` folder, because a run empties its folder first.

## Releases

`make signoff` rebuilds every level from synthesis, signs off the three levels and runs the own checks. Add
`SIGNOFF_ARGS=--record` to write each configuration's figures to `runs/signoff.csv`.

Release 1.5's metal-only change is in the RTL from release 1.6 on. Its patches, edit list, scripts and sign-off
configurations stay in `eco/residency/`, outside the build and CI, and run at commit c322202 (`make
residency-signoff` there, after `make signoff` has built release 1.4). `scripts/apply_edits.py` and
`scripts/patched_design.py` serve only those targets.
