#!/usr/bin/env python3
# Floorplan check of a placed level
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, fail, read_def, read_lef_sizes, read_settings  # noqa: E402

# Targets of the specification
UTILIZATION = {"cipher_engine": 0.48, "session_dispatch": 0.54}
TOP_LAYER = {"cipher_engine": "M5", "session_dispatch": "M6", "crypto_tile": "M7"}
MACRO_HALO = {"cipher_engine": 2.0, "session_dispatch": 2.0, "crypto_tile": 1.0}
FACING_PAIRS = {"cipher_engine": 2, "session_dispatch": 3, "crypto_tile": 0}
CHANNEL_LIMIT = 12.0
HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UTILIZATION_TOLERANCE = 0.01

level, build = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", "")
failures = []


def check(condition, message):
    print(("ok:   " if condition else "FAIL: ") + message, flush=True)
    if not condition:
        failures.append(message)


# Inputs
try:
    design = read_def(os.path.join(build, "place.def"))
except LayoutError as error:
    fail(str(error))
record_path = os.path.join(build, "floorplan.json")
if not os.path.isfile(record_path):
    fail(f"no floorplan record {record_path}")
record = json.load(open(record_path))
settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "levels", f"{level}.tcl")
settings = read_settings(settings_path)
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)] if os.path.isdir(lef_dir) else []
views = os.environ.get("VIEWS_ROOT", os.path.dirname(os.path.abspath(build)))
lef_files += [os.path.join(views, part, "views", f"{part}.lef") for part in ("cipher_engine", "session_dispatch")
              if os.path.isfile(os.path.join(views, part, "views", f"{part}.lef"))]
sizes = read_lef_sizes(lef_files)
if not sizes:
    fail("no LEF files under PLATFORM_DIR")
print(f"check_floorplan: {level}, {len(design['components'])} components, {len(design['pins'])} pins", flush=True)

# Macros and cells
macros = {}
cells = {}
for name, component in design["components"].items():
    size = sizes.get(component["master"])
    if size is None:
        fail(f"no LEF size for {component['master']}")
    if component["x"] is None:
        check(False, f"{name} is not placed")
        continue
    box = [component["x"], component["y"], component["x"] + size["width"], component["y"] + size["height"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        box = [component["x"], component["y"], component["x"] + size["height"], component["y"] + size["width"]]
    entry = dict(component, box=box, cls=size["class"] or "")
    if entry["cls"].startswith("BLOCK"):
        macros[name] = entry
    else:
        cells[name] = entry

# Utilization as the specification defines it
x0, y0, x1, y1 = record["core_um"]
core_area = (x1 - x0) * (y1 - y0)
if level in UTILIZATION:
    free = core_area - record["macro_area_um2"] - record["halo_area_um2"] - record["channel_area_um2"]
    start = record["cell_area_um2"] / free
    check(abs(start - UTILIZATION[level]) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * start:.1f}% against the specification's {100 * UTILIZATION[level]:.0f}%")
    physical = ("TAPCELL", "FILLER", "DECAP")
    placed = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1])
                 for cell in cells.values() if not cell["master"].startswith(physical))
    print(f"info: placed utilization {100 * placed / free:.1f}% ({placed:.0f} um2 of cells over {free:.0f} um2)")

# Keep-outs around macros
halo = MACRO_HALO[level]
check(abs(record["macro_halo_um"] - halo) < 1e-6, f"macro halo {record['macro_halo_um']} um, specification {halo} um")
intruders = []
for name, macro in macros.items():
    keep_out = [macro["box"][0] - halo + 1e-3, macro["box"][1] - halo + 1e-3,
                macro["box"][2] + halo - 1e-3, macro["box"][3] + halo - 1e-3]
    for cell_name, cell in cells.items():
        box = cell["box"]
        if box[0] < keep_out[2] and keep_out[0] < box[2] and box[1] < keep_out[3] and keep_out[1] < box[3]:
            intruders.append(f"{cell_name} at {name}")
check(not intruders, f"no cell inside a macro halo ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

# Spare cells clear of keep-outs, and at the top in the north region above dispatch
def overlaps(box, other):
    return box[0] < other[2] - 1e-3 and other[0] < box[2] - 1e-3 and box[1] < other[3] - 1e-3 and \
        other[1] < box[3] - 1e-3


def within(box, area):
    return area[0] - 1e-3 <= box[0] and box[2] <= area[2] + 1e-3 and area[1] - 1e-3 <= box[1] and \
        box[3] <= area[3] + 1e-3


report_path = os.path.join(build, "keep_outs.txt")
if not os.path.isfile(report_path):
    fail(f"no keep-out report {report_path}")
keep_outs = [(f"the halo of {name}", [macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo,
                                      macro["box"][3] + halo]) for name, macro in macros.items()]
for line in open(report_path):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 6 or fields[0] not in ("blockage", "obstruction", "fence"):
        fail(f"{report_path}: unread line: {line.strip()}")
    keep_outs.append((f"{fields[0]} {fields[1]}", [float(value) for value in fields[2:]]))
keep_outs += [("a pin channel", box) for box in record["channels_um"]]
spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
inside = [f"{name} in {what}" for name, cell in spares.items() for what, box in keep_outs if overlaps(cell["box"], box)]
check(spares, f"{len(spares)} spare cells placed")
check(not inside, f"every spare cell clear of macro halos, blockages, obstructions, fences and pin channels "
      f"({len(inside)} inside{': ' + inside[0] if inside else ''})")
if level == "crypto_tile":
    dispatch = [macro["box"] for macro in macros.values() if macro["master"] == "session_dispatch"]
    if len(dispatch) != 1 or "level_partition_channel" not in settings:
        fail("no dispatch partition or no level_partition_channel at the top")
    north = [dispatch[0][0], dispatch[0][3] + float(settings["level_partition_channel"]), dispatch[0][2],
             record["core_um"][3]]
    outside = [name for name, cell in spares.items() if not within(cell["box"], north)]
    check(not outside, f"every spare cell in the north region above dispatch, x {north[0]:.2f} to {north[2]:.2f} and "
          f"y {north[1]:.2f} to {north[3]:.2f} ({len(outside)} outside{': ' + outside[0] if outside else ''})")

# Macro orientation: pin edges face each other in pairs, or face open core
def pin_edge(macro):
    """x and side of the edge that holds the signal pins, from the LEF and the orientation."""
    side = sizes[macro["master"]]["pin_side"]
    if macro["orient"] in ("FN", "S"):
        side = {"west": "east", "east": "west"}[side]
    return (macro["box"][0] if side == "west" else macro["box"][2]), side


pairs = 0
if level != "crypto_tile":
    edges = {name: pin_edge(macro) for name, macro in macros.items()}
    for name, (edge, side) in edges.items():
        die = design["die"]
        gap_to_die = (edge - die[0]) if side == "west" else (die[2] - edge)
        check(gap_to_die >= 2 * halo + 4.0, f"pins of {name} face the core, not the die edge ({side}, {gap_to_die:.1f} um)")
        for other, (other_edge, other_side) in edges.items():
            if other <= name or side == other_side:
                continue
            box, other_box = macros[name]["box"], macros[other]["box"]
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            facing = (side == "east" and other_side == "west" and 0 < other_edge - edge <= 2 * halo + 12.0) or \
                     (side == "west" and other_side == "east" and 0 < edge - other_edge <= 2 * halo + 12.0)
            if facing and overlap_y > 0:
                pairs += 1
                print(f"info: {name} and {other} face each other across {abs(other_edge - edge):.2f} um")
    check(pairs == FACING_PAIRS[level], f"{pairs} facing macro pairs, floorplan has {FACING_PAIRS[level]}")
else:
    middle = (design["die"][0] + design["die"][2]) / 2
    for name, macro in macros.items():
        center = (macro["box"][0] + macro["box"][2]) / 2
        if "engine" not in name:
            continue
        edge, side = pin_edge(macro)
        wanted = "east" if center < middle else "west"
        check(side == wanted, f"bus pins of {name} face the middle column ({side})")

# Channels between partitions
# A gap of more than twice the limit is a region of the top's own logic, not a channel: it is reported, and
# a channel is any narrower gap between neighbours.
if level == "crypto_tile":
    boxes = sorted(macro["box"] for macro in macros.values())
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:]:
            overlap_y = min(box[3], other[3]) - max(box[1], other[1])
            overlap_x = min(box[2], other[2]) - max(box[0], other[0])
            gap_x = max(other[0] - box[2], box[0] - other[2])
            gap_y = max(other[1] - box[3], box[1] - other[3])
            between = [third for third in boxes if third not in (box, other) and overlap_y > 0 and
                       min(box[2], other[2]) <= third[0] < max(box[0], other[0])]
            for gap, overlap, axis, at in ((gap_x, overlap_y, "x", min(box[2], other[2])),
                                           (gap_y, overlap_x, "y", min(box[3], other[3]))):
                if overlap <= 0 or gap <= 0 or (axis == "x" and between):
                    continue
                if gap > 2 * CHANNEL_LIMIT:
                    print(f"info: region of {gap:.2f} um between partitions at {axis} {at:.1f}")
                    continue
                check(gap <= CHANNEL_LIMIT + 1e-6, f"channel of {gap:.2f} um between partitions at {axis} {at:.1f}")
else:
    for box in record["channels_um"]:
        print(f"info: pin channel {box[2] - box[0]:.2f} um wide between halos at x {box[0]:.1f}")

# Pin sides and layers
die = design["die"]
top_index = LAYER_ORDER.index(TOP_LAYER[level])


def side_of(pin):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                 "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def wanted_side(name):
    base = name.split("[")[0]
    if level == "cipher_engine":
        return "east"
    if level == "session_dispatch":
        if base.startswith("req0_"):
            return "west"
        if base.startswith("req1_"):
            return "east"
        if base.startswith(("req2_", "req3_", "done_")):
            return "north"
        return "south"
    if base in ("scan_in", "scan_out"):
        chain = int(name.split("[")[1].rstrip("]"))
        return "south" if chain < 32 or 64 <= chain < 80 else "north"
    return "north" if base == "scan_en" else "south"


signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
wrong = [name for name, pin in signal_pins.items() if side_of(pin) != wanted_side(name)]
check(not wrong, f"every pin on its planned edge ({len(wrong)} off{': ' + wrong[0] if wrong else ''})")
misdirected = [name for name, pin in signal_pins.items()
               if (side_of(pin) in ("east", "west")) != (pin["layer"] in HORIZONTAL)]
check(not misdirected, f"east and west pins on horizontal layers, north and south on vertical ones "
      f"({len(misdirected)} off{': ' + misdirected[0] if misdirected else ''})")
too_high = [name for name, pin in signal_pins.items() if LAYER_ORDER.index(pin["layer"]) > top_index]
check(not too_high, f"no pin above {TOP_LAYER[level]} ({len(too_high)} found)")
if level == "cipher_engine":
    height = die[3] - die[1]
    low_bus = [name for name, pin in signal_pins.items()
               if name.startswith(("req_", "rsp_")) and pin["y"] < die[1] + height / 2]
    check(not low_bus, f"bus pins on the upper half of the east edge ({len(low_bus)} below)")

# South-edge order of the top
if level == "crypto_tile":
    order = [f"ing_data[{bit}]" for bit in range(128)] + [f"ing_sb[{bit}]" for bit in range(16)]
    order += ["ing_valid", "ing_credit", "clk", "rst_n", "egr_credit", "egr_valid"]
    order += [f"egr_sb[{bit}]" for bit in range(15, -1, -1)] + [f"egr_data[{bit}]" for bit in range(127, -1, -1)]
    south = [name for name, pin in sorted(signal_pins.items(), key=lambda item: item[1]["x"])
             if side_of(pin) == "south" and not name.startswith("scan_")]
    first_wrong = next((index for index, (seen, wanted) in enumerate(zip(south, order)) if seen != wanted), None)
    check(south == order, f"south pins in the NoC stop's order ({len(south)} pins"
          + (f", first out of order at {first_wrong}: {south[first_wrong]}" if first_wrong is not None else "") + ")")

# Routing layers of the flow's settings
check(settings.get("level_max_layer") == TOP_LAYER[level],
      f"flow settings route up to {settings.get('level_max_layer')}, specification {TOP_LAYER[level]}")

# Verdict
if failures:
    print(f"check_floorplan: {level} FAILED, {len(failures)} findings", flush=True)
    sys.exit(1)
print(f"check_floorplan: {level} passed", flush=True)
