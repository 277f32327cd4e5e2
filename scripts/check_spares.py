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
tie_slot = len(slots) - 1

# Reach of the level
levels = {name[:-4] for name in os.listdir(os.path.join(FLOW, "levels")) if name.endswith(".tcl")}
if level not in levels:
    fail(f"no flow settings of {level}")
settings = read_settings(os.path.join(FLOW, "levels", f"{level}.tcl"))
if "level_spare_reach" not in settings:
    fail(f"flow settings of {level} set no level_spare_reach")
reach = float(settings["level_spare_reach"])

# Spares used by changes, whose clusters are no longer free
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
for name in sorted(used - known):
    check(False, f"used spare {name} is not in the layout")

# Free clusters: every slot as listed, outputs unloaded, inputs on the cluster's own tie net
net_of = {pin: net for net, pins in design["nets"].items() for pin in pins}
free = {}
judged = sound = 0
for number, cluster in sorted(clusters.items()):
    if any(name in used for _, name, _ in cluster.values()):
        continue
    judged += 1
    tie_net = f"spare_{number}_low"
    problems = []
    for slot, (kind, master) in enumerate(slots):
        if slot not in cluster:
            problems.append(f"slot {slot:02d} ({kind}) is missing")
        elif cluster[slot][0] != kind or cluster[slot][2]["master"] != master:
            problems.append(f"{cluster[slot][1]} is a {cluster[slot][2]['master']}, the list has {kind} {master}")
        elif cluster[slot][2]["x"] is None:
            problems.append(f"{cluster[slot][1]} is not placed")
    for slot in sorted(set(cluster) - set(range(len(slots)))):
        problems.append(f"{cluster[slot][1]} is in no slot of the list")
    complete = not problems
    tied = set()
    for slot, (kind, name, component) in sorted(cluster.items()):
        for pin, direction in directions.get(component["master"], {}).items():
            net = net_of.get((name, pin))
            if direction == "input" or kind == "tie":
                tied.add((name, pin))
                if net != tie_net:
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
            elif net and len(design["nets"][net]) > 1:
                problems.append(f"{name}/{pin} drives {net}, which has {len(design['nets'][net]) - 1} more pins")
    if tie_slot not in cluster:
        problems.append(f"{tie_net} has no tie cell")
    strangers = [f"{instance}/{pin}" for instance, pin in design["nets"].get(tie_net, []) if (instance, pin) not in tied]
    if strangers:
        problems.append(f"{tie_net} also reaches {', '.join(strangers[:3])}")
    for problem in problems:
        check(False, f"spare_{number}: {problem}")
    sound += not problems
    if complete:
        x0, y0, x1, y1 = zip(*(box(component) for _, _, component in cluster.values()))
        free[number] = ((min(x0) + max(x1)) / 2, (min(y0) + max(y1)) / 2)
check(sound == judged and free, f"{sound} of {judged} free clusters complete, unloaded and tied off")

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
print(f"info: {len(clusters)} clusters ({judged} free), {spare_cells} spare cells, "
      f"{100 * spare_cells / len(logic):.2f}% of {len(logic)} logic cells", flush=True)

# Distance of each logic cell to the nearest free complete cluster
if free:
    centres = list(free.values())
    distances = sorted((min(abs(x - cx) + abs(y - cy) for cx, cy in centres), name) for name, x, y in logic)
    farthest, name = distances[-1]
    percentile = distances[math.ceil(0.99 * len(distances)) - 1][0]
    over = [name for distance, name in distances if distance > reach + 1e-6]
    print(f"info: farthest logic cell {name} at {farthest:.2f} um, 99th percentile {percentile:.2f} um", flush=True)
    check(not over, f"every logic cell within {reach:g} um of a free complete cluster ({len(over)} farther)")

# Verdict
if failures:
    print(f"check_spares: {level} FAILED, {len(failures)} findings", flush=True)
    sys.exit(1)
print(f"check_spares: {level} passed", flush=True)
