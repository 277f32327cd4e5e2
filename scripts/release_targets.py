#!/usr/bin/env python3
# Release targets that sign-off gives no figure for, judged on a build
#
# Each target is met, missed and listed in signoff/pending under its key (a key without a colon, so the
# project's own), or missed and not listed, which fails. A report that is missing or can't be read fails.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402

ENGINES = 4
LEVELS = ("cipher_engine", "session_dispatch", "crypto_tile")

# Targets of release 1.4, the 900 MHz grade with spare cells
HOLD_CELLS_MAX = 5550
PLACED_CELLS_MAX = 149500
FLAT_SETUP_MIN_PS = 0.0
CORRELATION_MAX_PS = 10.0


class Unreadable(Exception):
    pass


def read_pending(path):
    keys = {}
    if not os.path.isfile(path):
        raise Unreadable(f"no pending list {path}")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                keys[key] = reason.strip()
    return keys


def read_figures(path, names):
    if not os.path.isfile(path):
        raise Unreadable(f"no report {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+) (-?[\d.]+)$", line.strip())
            if match and match.group(1) in names:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    return found


def cell_targets(build):
    reports = {}
    for level in LEVELS:
        path = os.path.join(build, level, "cell_kinds.final.txt")
        if not os.path.isfile(path):
            raise Unreadable(f"no cell report {path}")
        kinds, _, _, areas = cell_kinds.read_report(path)
        reports[level] = (kinds, areas)
    weight = {"cipher_engine": ENGINES, "session_dispatch": 1, "crypto_tile": 1}
    holds = sum(weight[level] * reports[level][0]["hold buffers"] for level in LEVELS)
    placed = sum(weight[level] * sum(count for kind, count in reports[level][0].items()
                                     if kind not in cell_kinds.APART) for level in LEVELS)
    results = [("target-hold-cells", holds <= HOLD_CELLS_MAX,
                f"hold buffers in the tile {holds:,} (at most {HOLD_CELLS_MAX:,})")]
    results.append(("target-placed-cells", placed <= PLACED_CELLS_MAX,
                    f"placed cells in the tile, fill, taps and spares apart, {placed:,} (at most {PLACED_CELLS_MAX:,})"))
    return results


def flat_targets(build):
    results = []
    folder = os.path.join(build, "crypto_tile", "flat")
    for analysis in ("flat", "views"):
        suffix = "" if analysis == "flat" else ".views"
        figures = read_figures(os.path.join(folder, f"func-slow{suffix}.txt"), ["wns_ps"])
        slack = figures["wns_ps"]
        results.append(("target-top-setup", slack >= FLAT_SETUP_MIN_PS,
                        f"func setup at SS, top {'flat' if analysis == 'flat' else 'on the views'}, {slack:+.1f} ps "
                        f"(met at the 1.111 ns period)"))

    # Flat timing of the tile in both modes at both corners
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            figures = read_figures(os.path.join(folder, f"{mode}-{corner}.txt"), ["wns_ps", "whs_ps"])
            for check, figure in (("setup", "wns_ps"), ("hold", "whs_ps")):
                slack = figures[figure]
                results.append(("target-flat-timing", slack >= 0.0,
                                f"flat {check}, {mode} at {corner}, {slack:+.1f} ps (at least 0)"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        results = cell_targets(args.build) + flat_targets(args.build)
    except (Unreadable, SystemExit) as error:
        print(f"release_targets: FAIL: {error}")
        return 1

    failed = 0
    for key, met, text in results:
        if met:
            print(f"pass  {text}")
        elif key in pending:
            print(f"miss  {text}; pending: {pending[key]}")
        else:
            print(f"FAIL  {text}; not in {args.pending} under {key}")
            failed += 1
    # The output port correlation is judged by scripts/timer_correlation.py
    stale = [key for key in pending if key.startswith("target-") and key != "target-timer-correlation"
             and all(met for k, met, _ in results if k == key)]
    for key in stale:
        print(f"FAIL  {key} is listed in {args.pending}, but its targets are met: remove the row")
        failed += 1
    print(f"release_targets: {'FAIL' if failed else 'PASS'}, {len(results)} targets, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
