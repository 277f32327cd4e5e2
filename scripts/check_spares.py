#!/usr/bin/env python3
# Spare cluster check of a final layout
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, fail, read_def, read_lef_sizes, read_settings  # noqa: E402

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
SPARE = re.compile(r"spare_(\d{3})_(\d{2})_(\w+)")
NOT_LOGIC = ("BUF", "INV", "HB", "TIE", "TAPCELL", "FILLER", "DECAP")
LIBRARY = re.compile(r"asap7sc7p5t_(INVBUF|SIMPLE|AO|OA)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib\.gz")

if len(sys.argv) != 4:
    fail("usage: check_spares.py LEVEL FINAL.DEF USED_LIST")
level, def_path, used_path = sys.argv[1:]
failures = []


def check(condition, message):
    print(("ok:   " if condition else "FAIL: ") + message, flush=True)
    if not condition:
        failures.append(message)


# Cluster list, the tie cell last
slots = []
for line in open(os.path.join(FLOW, "spare_cluster.txt")):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 2:
        fail(f"spare_cluster.txt: unread line: {line.strip()}")
    slots.append(tuple(fields))
if not slots or slots[-1][0] != "tie":
    fail("spare_cluster.txt ends with no tie cell")

# Reach of the level
levels = {name[:-4] for name in os.listdir(os.path.join(FLOW, "levels")) if name.endswith(".tcl")}
if level not in levels:
    fail(f"no flow settings of {level}")
settings = read_settings(os.path.join(FLOW, "levels", f"{level}.tcl"))
if "level_spare_reach" not in settings:
    fail(f"flow settings of {level} set no level_spare_reach")
reach = float(settings["level_spare_reach"])

# Spares used by metal changes
if not os.path.isfile(used_path):
    fail(f"no list of used spares {used_path}")
used = set()
for number, line in enumerate(open(used_path), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 2 or fields[0] not in levels or not SPARE.fullmatch(fields[1]):
        fail(f"{used_path}:{number}: unread line: {line.strip()}")
    if fields[0] == level:
        used.add(fields[1])

# Layout, cell sizes and the masters' pin directions
try:
    design = read_def(def_path)
except LayoutError as error:
    fail(str(error))
platform = os.environ.get("PLATFORM_DIR", "")
lef_dir = os.path.join(platform, "lef")
sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)]) if os.path.isdir(lef_dir) else {}
if not sizes:
    fail("no LEF files under PLATFORM_DIR")
masters = {master for _, master in slots}
directions = {}
lib_dir = os.path.join(platform, "lib", "NLDM")
for name in sorted(os.listdir(lib_dir)) if os.path.isdir(lib_dir) else []:
    if not LIBRARY.fullmatch(name):
        continue
    cell = pin = None
    with gzip.open(os.path.join(lib_dir, name), "rt") as handle:
        for line in handle:
            match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and match.group(1) == "cell":
                cell = match.group(2) if match.group(2) in masters else None
                pin = None
            elif match and cell:
                pin = match.group(2)
            elif cell and pin and "direction" in line:
                directions.setdefault(cell, {})[pin] = line.split(":")[1].strip(" \";\n")
missing = sorted(masters - set(directions))
if missing:
    fail(f"no Liberty pin directions for {', '.join(missing)}")
print(f"check_spares: {level}, {len(design['components'])} components, {len(design['nets'])} nets, "
      f"reach {reach:g} um", flush=True)


def box(component):
    size = sizes[component["master"]]
    return component["x"], component["y"], component["x"] + size["width"], component["y"] + size["height"]


# Spare cells by cluster
clusters = {}
spare_cells = 0
for name, component in design["components"].items():
    match = SPARE.fullmatch(name)
    if not match:
        if name.startswith("spare_"):
            check(False, f"{name} is named as no spare slot")
        continue
    spare_cells += 1
    clusters.setdefault(match.group(1), {})[int(match.group(2))] = (match.group(3), name, component)
known = {name for cluster in clusters.values() for _, name, _ in cluster.values()}
absent = sorted(used - known)
check(not absent, f"every listed spare in the layout ({len(used)} listed"
      + (f", missing {', '.join(absent[:3])})" if absent else ")"))

net_of = {pin: net for net, pins in design["nets"].items() for pin in pins}


def load_of(name, pin):
    net = net_of.get((name, pin))
    return (net, len(design["nets"][net]) - 1) if net else (None, 0)


# Judge each cluster, used cells and free ones
free_cells = {}
reachable = {}
untouched = sound_untouched = touched = sound_touched = 0
for number, cluster in sorted(clusters.items()):
    tie_net = f"spare_{number}_low"
    in_use = {slot for slot, (_, name, _) in cluster.items() if name in used}
    problems = []

    # Check the slots of a cluster that no change has touched
    if not in_use:
        for slot, (kind, master) in enumerate(slots):
            if slot not in cluster:
                problems.append(f"slot {slot:02d} ({kind}) is missing")
            elif cluster[slot][0] != kind or cluster[slot][2]["master"] != master:
                problems.append(f"{cluster[slot][1]} is a {cluster[slot][2]['master']}, the list has {kind} {master}")
        for slot in sorted(set(cluster) - set(range(len(slots)))):
            problems.append(f"{cluster[slot][1]} is in no slot of the list")
    for slot, (kind, name, component) in sorted(cluster.items()):
        if component["x"] is None:
            problems.append(f"{name} is not placed")

    # Check the tie cell
    ties = [(slot, name) for slot, (kind, name, _) in cluster.items() if kind == "tie"]
    if not ties:
        problems.append(f"{tie_net} has no tie cell")
    for slot, name in ties:
        if slot in in_use:
            problems.append(f"{name} is listed as used, but it ties off the cluster's free cells")
        for pin in directions.get(cluster[slot][2]["master"], {}):
            if net_of.get((name, pin)) != tie_net:
                problems.append(f"{name}/{pin} is on {net_of.get((name, pin)) or 'no net'}, not {tie_net}")

    # Check every other cell, used or free
    members = set()
    cluster_free = []
    for slot, (kind, name, component) in sorted(cluster.items()):
        pins = directions.get(component["master"], {})
        members.update((name, pin) for pin in pins)
        if kind == "tie":
            continue
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        loads = {pin: load_of(name, pin) for pin, direction in pins.items() if direction != "input"}
        if slot in in_use:
            if not any(count for _, count in loads.values()):
                problems.append(f"{name} is listed as used, but its output has no load")
            for pin in inputs:
                if net_of.get((name, pin)) == tie_net:
                    problems.append(f"{name}/{pin} is used, but still on {tie_net}")
            continue
        free = True
        for pin, (net, count) in sorted(loads.items()):
            if count:
                problems.append(f"{name}/{pin} drives {net}, which has {count} more pins, "
                                "and the list does not name it")
                free = False
        for pin in inputs:
            net = net_of.get((name, pin))
            if net != tie_net:
                problems.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
                free = False
        if free and ties and component["x"] is not None:
            cluster_free.append((kind, box(component)))

    # Check that the tie net stays in the cluster
    strangers = [f"{instance}/{pin}" for instance, pin in design["nets"].get(tie_net, [])
                 if (instance, pin) not in members]
    if strangers:
        problems.append(f"{tie_net} also reaches {', '.join(strangers[:3])}")

    for problem in problems:
        check(False, f"spare_{number}: {problem}")
    if in_use:
        touched += 1
        sound_touched += not problems
        print(f"info: spare_{number}: {len(in_use)} used, {len(cluster_free)} free", flush=True)
    else:
        untouched += 1
        sound_untouched += not problems
    for kind, (x0, y0, x1, y1) in cluster_free:
        free_cells.setdefault(kind, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    if cluster_free:
        x0, y0, x1, y1 = zip(*(box(component) for _, _, component in cluster.values() if component["x"] is not None))
        reachable[number] = ((min(x0) + max(x1)) / 2, (min(y0) + max(y1)) / 2)
check(sound_untouched == untouched, f"{sound_untouched} of {untouched} free clusters complete, unloaded and tied off")
check(sound_touched == touched, f"{sound_touched} of {touched} clusters with used cells serve their free cells")

# Logic cells, buffers, ties and physical cells aside
logic = []
for name, component in design["components"].items():
    master = component["master"]
    if master not in sizes:
        if master in levels:
            continue
        fail(f"no LEF size for {master} of {name}")
    standard = (sizes[master]["class"] or "").startswith("CORE")
    if name.startswith("spare_") or not standard or master.startswith(NOT_LOGIC):
        continue
    if component["x"] is None:
        check(False, f"{name} is not placed")
        continue
    x0, y0, x1, y1 = box(component)
    logic.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
if not logic:
    fail(f"no logic cells in {def_path}")
free_count = sum(len(cells) for cells in free_cells.values())
print(f"info: {len(clusters)} clusters ({untouched} free, {touched} with used cells), {spare_cells} spare cells "
      f"({len(used & known)} used, {free_count} free), {100 * spare_cells / len(logic):.2f}% of {len(logic)} "
      f"logic cells", flush=True)


def nearest(points):
    return sorted((min((abs(x - px) + abs(y - py) for px, py in points), default=math.inf), name)
                  for name, x, y in logic)


# Distance of each logic cell to the nearest cluster with a free cell
distances = nearest(reachable.values())
farthest, name = distances[-1]
percentile = distances[math.ceil(0.99 * len(distances)) - 1][0]
over = [name for distance, name in distances if distance > reach + 1e-6]
print(f"info: farthest logic cell {name} at {farthest:.2f} um, 99th percentile {percentile:.2f} um", flush=True)
check(not over, f"every logic cell within {reach:g} um of a cluster with a free cell ({len(over)} farther)")

# Distance of each logic cell to the nearest free cell of each kind, reported only
kinds = [kind for kind in dict.fromkeys(kind for kind, _ in slots) if kind != "tie"]
worst = {}
beyond = []
for kind in kinds:
    distances = nearest(free_cells.get(kind, []))
    worst[kind] = distances[-1][0]
    count = sum(distance > reach + 1e-6 for distance, _ in distances)
    if count:
        beyond.append(f"{kind} {count} (worst {distances[-1][0]:.2f} um, {distances[-1][1]})")
print("info: farthest logic cell from a free cell of each kind: "
      + ", ".join(f"{kind} {worst[kind]:.2f} um" for kind in kinds), flush=True)
if beyond:
    print(f"info: logic cells beyond {reach:g} um of a free cell by kind: " + "; ".join(beyond), flush=True)
else:
    print(f"info: no logic cell beyond {reach:g} um of a free cell of any kind", flush=True)

# Verdict
if failures:
    print(f"check_spares: {level} FAILED, {len(failures)} findings", flush=True)
    sys.exit(1)
print(f"check_spares: {level} passed", flush=True)
