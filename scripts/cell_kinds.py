#!/usr/bin/env python3
# Placed cells by kind, against synthesis and the estimate

import argparse
import os
import re
import sys

# Estimate of the specification: the tile as placed, four engines included
TILE_ESTIMATE = 123000
ENGINES = 4
APART = ("fill and tap", "macros", "spares")
STANDARD_CELL = re.compile(r"^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Kind counts and hold paths of one level's report
def read_report(path):
    if not os.path.isfile(path):
        fail(f"no cell report {path}")
    kinds = {}
    areas = {}
    holds = {}
    origins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"kind (.+?)\s+(\d+)$", line.rstrip())
            if match:
                kinds[match.group(1)] = int(match.group(2))
                continue
            match = re.match(r"area (.+?)\s+([\d.]+)$", line.rstrip())
            if match:
                areas[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"hold path (.+?)\s+(\d+)$", line.rstrip())
            if match:
                holds[match.group(1)] = int(match.group(2))
                continue
            match = re.match(r"hold origin (.+?) \| (.+?)\s+(\d+)$", line.rstrip())
            if match:
                key = (match.group(1), path_group(match.group(2)))
                origins[key] = origins.get(key, 0) + int(match.group(3))
    if "hold buffers" not in kinds or "logic" not in kinds:
        fail(f"{path} holds no cell kinds")
    if set(areas) != set(kinds):
        fail(f"{path} lacks the area of some kinds")
    return kinds, holds, origins, areas


# Standard cells of the synthesized netlist
def synthesized_cells(path):
    if not os.path.isfile(path):
        fail(f"no synthesized netlist {path}")
    with open(path) as handle:
        count = sum(1 for line in handle if STANDARD_CELL.match(line))
    if not count:
        fail(f"no standard cells in {path}")
    return count


# Path kind of a hold path, for the summary
def path_group(path):
    start, end = path.split(" -> ")
    if "SI pin" in end:
        return "SI pin"
    if "SE pin" in end or "clock gate SE" in end:
        return "SE pin"
    if "macro input" in end:
        return "macro input"
    if "output port" in end:
        return "output port"
    if start in ("input port", "scan port"):
        return "input port"
    if start == "macro output":
        return "macro output"
    return "register"


# Place of a repair in the flow
def repair_order(origin):
    stages = ["place", "cts", "route", "eco"]
    repairs = ["setup", "hold", "shift"]
    parts = origin.split()
    if len(parts) != 2 or parts[0] not in stages or parts[1] not in repairs:
        return (len(stages), 0)
    return (stages.index(parts[0]), repairs.index(parts[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--engine", default="cipher_engine")
    parser.add_argument("--dispatch", default="session_dispatch")
    parser.add_argument("--top", default="crypto_tile")
    args = parser.parse_args()

    levels = [args.engine, args.dispatch, args.top]
    reports = {}
    for level in levels:
        folder = os.path.join(args.build, level)
        kinds, holds, origins, areas = read_report(os.path.join(folder, "cell_kinds.final.txt"))
        reports[level] = (kinds, holds, synthesized_cells(os.path.join(folder, "synth.v")), origins, areas)
        print(f"cell_kinds: read {level}", flush=True)

    # Cells by kind
    names = list(reports[levels[0]][0])
    print()
    print(f"{'kind':22}" + "".join(f"{level:>18}" for level in levels))
    for name in names:
        print(f"{name:22}" + "".join(f"{reports[level][0].get(name, 0):>18,}" for level in levels))
    placed = {level: sum(value for name, value in reports[level][0].items() if name not in APART) for level in levels}
    print(f"{'placed, fill apart':22}" + "".join(f"{placed[level]:>18,}" for level in levels))
    print(f"{'synthesized':22}" + "".join(f"{reports[level][2]:>18,}" for level in levels))
    print(f"{'placed / synthesized':22}" + "".join(f"{placed[level] / reports[level][2]:>18.2f}" for level in levels))
    print(f"{'hold buffer area, um2':22}" +
          "".join(f"{reports[level][4]['hold buffers']:>18,.1f}" for level in levels))
    print(f"{'hold share of placed':22}" +
          "".join(f"{reports[level][0]['hold buffers'] / placed[level]:>18.1%}" for level in levels))

    # Hold buffers by path
    print()
    groups = ["input port", "output port", "macro input", "macro output", "SI pin", "SE pin", "register"]
    print(f"{'hold buffers on':22}" + "".join(f"{level:>18}" for level in levels))
    for group in groups:
        counts = []
        for level in levels:
            counts.append(sum(value for path, value in reports[level][1].items() if path_group(path) == group))
        print(f"{group:22}" + "".join(f"{count:>18,}" for count in counts))

    # Hold buffers by the repair that put them in
    for level in levels:
        origins = reports[level][3]
        repairs = sorted({origin for origin, group in origins}, key=repair_order)
        print()
        print(f"{level + ' by repair':30}" + "".join(f"{group:>13}" for group in groups) + f"{'all':>8}")
        for repair in repairs:
            counts = [origins.get((repair, group), 0) for group in groups]
            print(f"{repair:30}" + "".join(f"{count:>13,}" for count in counts) + f"{sum(counts):>8,}")

    # Tile against the estimate
    tile = ENGINES * placed[args.engine] + placed[args.dispatch] + placed[args.top]
    synthesized = ENGINES * reports[args.engine][2] + reports[args.dispatch][2] + reports[args.top][2]
    holds = ENGINES * reports[args.engine][0]["hold buffers"] + reports[args.dispatch][0]["hold buffers"] + \
        reports[args.top][0]["hold buffers"]
    print()
    print(f"tile as placed, {ENGINES} engines: {tile:,} cells against an estimate of {TILE_ESTIMATE:,} "
          f"({tile / TILE_ESTIMATE - 1:+.1%}), {synthesized:,} synthesized, {holds:,} hold buffers")


if __name__ == "__main__":
    main()
