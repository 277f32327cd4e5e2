#!/usr/bin/env python3
# Bump feed points of the top

import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")


def fail(message):
    print(f"bump_sources: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"bump_sources: {message}", file=sys.stderr)


def nanometres(value):
    return round(float(value) * 1000)


def shown(path):
    """Return a path as the repository names it, where it lies inside."""
    try:
        return str(path.resolve().relative_to(REPOSITORY))
    except ValueError:
        return str(path)


# Settings of the grid
def read_stripes(power_script):
    """Return the top grid's stripe settings by layer, in nm, and the net that comes first."""
    if not power_script.is_file():
        fail(f"no power grid script {power_script}")
    text = power_script.read_text()
    block = re.search(r'if \{\$level eq "crypto_tile"\} \{(.*?)\n\}', text, re.S)
    if not block:
        fail(f"{power_script} has no crypto_tile grid")

    stripes = {}
    for line in block.group(1).splitlines():
        if "add_pdn_stripe" not in line or "-grid core" not in line:
            continue
        options = dict(re.findall(r"-(\w+) (\S+)", line))
        if options.get("layer") not in ("M8", "M9"):
            continue
        missing = {"width", "spacing", "pitch", "offset"} - options.keys()
        if missing:
            fail(f"{power_script}: {options['layer']} stripe without -{', -'.join(sorted(missing))}")
        # An offset that the grid script works out from the partitions is left to the DEF's wires.
        stripes[options["layer"]] = {key: nanometres(options[key]) if re.fullmatch(r"-?[\d.]+", options[key]) else None
                                     for key in ("width", "spacing", "pitch", "offset")}
    for layer in ("M8", "M9"):
        if layer not in stripes:
            fail(f"{power_script} has no {layer} stripe in the top's core grid")

    # Take the first net as the grid generator does: ground unless the grid says otherwise.
    starts = re.search(r"define_pdn_grid -name core\b[^\n]*-starts_with (\w+)", block.group(1))
    first = "VDD" if starts and starts.group(1).upper() == "POWER" else "VSS"
    return stripes, first


# Strap centres along one axis
def strap_centres(setting, net_index, length):
    centre = setting["offset"] + net_index * (setting["width"] + setting["spacing"])
    half = setting["width"] // 2
    centres = []
    while centre + half <= length:
        if centre - half >= 0:
            centres.append(centre)
        centre += setting["pitch"]
    return centres


# Straps from the settings
def straps_from_settings(stripes, first, die):
    """Return the M9 straps of each net as rectangles (x0, y0, x1, y1) in nm.

    The top's core equals its die, so the grid starts at the die's corner. Each M9 strap ends at the outer
    edges of the outermost M8 straps of its net, where the grid generator trims it.
    """
    width, height = die
    order = (first, "VDD" if first == "VSS" else "VSS")
    straps = {}
    for index, net in enumerate(order):
        columns = strap_centres(stripes["M9"], index, width)
        rows = strap_centres(stripes["M8"], index, height)
        if not columns or not rows:
            fail(f"the grid settings give {net} no M9 or M8 strap in a die of {width / 1000} x {height / 1000} um")
        half = stripes["M9"]["width"] // 2
        bottom = rows[0] - stripes["M8"]["width"] // 2
        top = rows[-1] + stripes["M8"]["width"] // 2
        straps[net] = [(x - half, bottom, x + half, top) for x in columns]
    return straps


# Die and straps from a DEF
def read_def(path):
    """Return the die (width, height) and the M9 wires of each supply net, in nm."""
    if not path.is_file():
        fail(f"no DEF {path}")
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    scale = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or numbers[0] != 0 or numbers[1] != 0:
                    fail(f"{path}: die area is not one rectangle from the origin: {line.strip()}")
                die = (numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                wire = re.search(r"(?:ROUTED|NEW) M9 (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if wire and net in straps:
                    wide, x0, y0, x1, y1 = wire.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = int(wide) // 2
                    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
                    if x0 != x1 and y0 != y1:
                        fail(f"{path}: unparsed M9 wire of {net}: {line.strip()}")
                    # Special wires end flush with their end points, so only the width widens them.
                    if x0 == x1:
                        rectangle = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        rectangle = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    straps[net].append(tuple(round(value * scale) for value in rectangle))
    if scale is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    die = (round(die[0] * scale), round(die[1] * scale))
    for net in NETS:
        if not straps[net]:
            fail(f"{path} has no M9 wire on {net}")
    return die, straps


# Straps under one pad
def straps_under(pad_x, pad, straps):
    left = pad_x - pad // 2
    right = pad_x + pad // 2
    return [strap for strap in straps if strap[0] >= left and strap[2] <= right]


# Margin of the straps under a line of pads
def column_margin(centres, pad, straps):
    margin = None
    for centre in centres:
        under = straps_under(centre, pad, straps)
        if not under:
            return None
        for strap in under:
            edge = min(strap[0] - (centre - pad // 2), centre + pad // 2 - strap[2])
            margin = edge if margin is None else min(margin, edge)
    return margin


# Pad positions along one axis
def lattice(phase, pitch, pad, length):
    positions = []
    centre = phase
    while centre + pad // 2 <= length:
        if centre - pad // 2 >= 0:
            positions.append(centre)
        centre += pitch
    return positions


# Array origin with the widest strap margin
def choose_columns(pitch, pad, die_width, straps):
    """Return the x phase of the VDD pads that keeps every pad over a strap of its net.

    The widest margin between strap and pad edge comes first, then the number of pads, then how close the
    array's middle lies to the die's.
    """
    best = None
    for phase in range(0, pitch, 10):
        vdd = lattice(phase, pitch, pad, die_width)
        vss = lattice((phase + pitch // 2) % pitch, pitch, pad, die_width)
        if not vdd or not vss:
            continue
        margins = [column_margin(vdd, pad, straps["VDD"]), column_margin(vss, pad, straps["VSS"])]
        if None in margins:
            continue
        middle = (min(vdd + vss) + max(vdd + vss)) / 2
        score = (min(margins) // 10, len(vdd) + len(vss), -abs(middle - die_width / 2))
        if best is None or score > best[0]:
            best = (score, phase)
    if best is None:
        fail(f"no pad position at a {pitch / 1000} um pitch puts a {pad / 1000} um pad over a strap of each net")
    return best[1]


# Feed points of one pad
def pad_points(pad_x, pad_y, pad, points, straps):
    step = pad / points
    bottom = pad_y - pad // 2
    return [(strap_x, round(bottom + (k + 0.5) * step))
            for strap_x in sorted((strap[0] + strap[2]) // 2 for strap in straps_under(pad_x, pad, straps))
            for k in range(points)]


# Array rows that every strap reaches
def choose_rows(pitch, pad, points, die_height, straps):
    """Return the y phase of the VDD pads that gives the most rows whose points all lie on the straps."""
    reach = {net: (max(strap[1] for strap in straps[net]), min(strap[3] for strap in straps[net])) for net in NETS}
    step = pad / points
    lowest = round(-pad / 2 + step / 2)
    highest = round(pad / 2 - step / 2)

    def fits(net, centre):
        return reach[net][0] <= centre + lowest and centre + highest <= reach[net][1]

    best = None
    for phase in range(0, pitch, 10):
        vdd = [y for y in lattice(phase, pitch, pad, die_height) if fits("VDD", y)]
        vss = [y for y in lattice((phase + pitch // 2) % pitch, pitch, pad, die_height) if fits("VSS", y)]
        if not vdd or not vss:
            continue
        middle = (min(vdd + vss) + max(vdd + vss)) / 2
        score = (len(vdd) + len(vss), -abs(middle - die_height / 2))
        if best is None or score > best[0]:
            best = (score, phase)
    if best is None:
        fail(f"no row of {pad / 1000} um pads fits on the straps of both nets")
    return best[1]


# Point on a strap of its net
def on_strap(point, straps):
    x, y = point
    return any(strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3] for strap in straps)


def main():
    parser = argparse.ArgumentParser(description="Write the top's [power] sources for a bump array.")
    parser.add_argument("--power-script", type=Path, default=REPOSITORY / "flow" / "power.tcl")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--def", dest="def_file", type=Path,
                         help="DEF of the top with its grid, which gives the die and the wires that are checked")
    outline.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                         help="die size in um, without a DEF")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a square pad in um")
    parser.add_argument("--points", type=int, default=4, help="feed points along each strap under a pad")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of one VDD pad in um, for a bump array whose phase the chip sets")
    arguments = parser.parse_args()

    pitch = nanometres(arguments.pitch)
    pad = nanometres(arguments.pad)
    if pitch % 2 or pad % 2 or pad >= pitch // 2 or arguments.points < 1:
        fail("the pitch and the pad must be whole even numbers of nm, the pad under half the pitch, "
             "with one point or more")

    # Read the grid
    stripes, first = read_stripes(arguments.power_script)
    progress(f"grid settings from {arguments.power_script}: M9 {stripes['M9']} nm, M8 {stripes['M8']} nm, "
             f"{first} first")
    built = None
    if arguments.def_file:
        die, built = read_def(arguments.def_file)
        progress(f"die {die[0] / 1000} x {die[1] / 1000} um and {len(built['VDD'])} VDD, {len(built['VSS'])} VSS "
                 f"M9 wires from {arguments.def_file}")
    else:
        die = tuple(nanometres(value) for value in arguments.die)
        progress(f"die {die[0] / 1000} x {die[1] / 1000} um from the command line")
    if built:
        straps = built
        progress(f"the DEF's M9 wires stand for the straps")
    else:
        if None in stripes["M9"].values() or None in stripes["M8"].values():
            fail(f"{arguments.power_script} works out a grid setting from the layout, so a --def is needed")
        straps = straps_from_settings(stripes, first, die)
        progress(f"settings give {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M9")

    # Place the pads
    if arguments.origin:
        x_phase = nanometres(arguments.origin[0]) % pitch
        y_phase = nanometres(arguments.origin[1]) % pitch
        progress(f"pad phase {x_phase / 1000}, {y_phase / 1000} um from --origin")
    else:
        x_phase = choose_columns(pitch, pad, die[0], straps)
        y_phase = choose_rows(pitch, pad, arguments.points, die[1], straps)
        progress(f"pad phase {x_phase / 1000}, {y_phase / 1000} um chosen")
    phases = {"VDD": (x_phase, y_phase), "VSS": ((x_phase + pitch // 2) % pitch, (y_phase + pitch // 2) % pitch)}

    # Feed each pad on its straps
    sources = {}
    for net in NETS:
        columns = lattice(phases[net][0], pitch, pad, die[0])
        rows = lattice(phases[net][1], pitch, pad, die[1])
        points = []
        for pad_x in columns:
            for pad_y in rows:
                feed = pad_points(pad_x, pad_y, pad, arguments.points, straps[net])
                if not feed:
                    fail(f"{net} pad at {pad_x / 1000}, {pad_y / 1000} um covers no M9 strap of {net}")
                points.extend(feed)
        sources[net] = points
        progress(f"{net}: {len(columns) * len(rows)} pads, {len(points)} points")

    # Check every point
    bad = 0
    for net in NETS:
        for point in sources[net]:
            where = f"{net} point {point[0] / 1000}, {point[1] / 1000} um"
            if not (0 <= point[0] <= die[0] and 0 <= point[1] <= die[1]):
                print(f"bump_sources: {where} lies outside the die", file=sys.stderr)
                bad += 1
            elif not built and not on_strap(point, straps[net]):
                print(f"bump_sources: {where} lies off every M9 strap of {net} in the settings", file=sys.stderr)
                bad += 1
            elif built and not on_strap(point, built[net]):
                print(f"bump_sources: {where} lies off every M9 wire of {net} in {arguments.def_file}",
                      file=sys.stderr)
                bad += 1
    if bad:
        fail(f"{bad} feed points are off their straps or outside the die")
    progress(f"checked {sum(len(points) for points in sources.values())} points: every one on a strap of its net")

    # Write the fragment
    origin = shown(arguments.def_file) if arguments.def_file else f"a die of {die[0] / 1000} x {die[1] / 1000} um"
    print(f"# Generated by scripts/bump_sources.py from {shown(arguments.power_script)} and {origin}")
    print("# The [power] table that both configurations of the top include")
    print(f"# Bumps {arguments.pitch:g} um apart on each rail with VSS in the middle of each VDD square, "
          f"{arguments.pad:g} um pads, {arguments.points} points on each strap under a pad")
    print(f"# VDD pads centred at x = {x_phase / 1000:g} + {arguments.pitch:g}i um, "
          f"y = {y_phase / 1000:g} + {arguments.pitch:g}j um")
    print("[power]")
    for net in NETS:
        print(f"sources.{net} = [")
        for x, y in sources[net]:
            print(f'  ["M9", {x / 1000:.3f}, {y / 1000:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
