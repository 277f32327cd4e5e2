#!/usr/bin/env python3
# DRC windows of the top's sign-off draws

import argparse
import hashlib
import json
import math
import os
import re
import struct
import sys
from array import array
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, read_def, read_lef_sizes, tokens_of  # noqa: E402

TOP = "crypto_tile"
ENGINE = "cipher_engine"
STRAP_LAYERS = ("M6", "M7")
STRAP_CUTS = ("V5", "V6", "V7")
# Via shapes stand at most this far outside their window, which is under half a window
WINDOW_TOLERANCE_UM = 1.0


class ReportError(Exception):
    pass


def fail(message):
    print(f"drc_windows: FAIL: {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# Layout of the top

def read_lef_vias(path):
    """Shapes of the fixed vias of a technology LEF by layer, in um."""
    vias = {}
    name = layer = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["VIA"] and len(fields) > 1:
            name, layer = fields[1], None
            vias[name] = {}
        elif name and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif name and layer and fields[:1] == ["RECT"]:
            vias[name].setdefault(layer, []).append(tuple(float(value) for value in fields[1:5]))
        elif name and fields[:2] == ["END", name]:
            name = None
    if not vias:
        raise LayoutError(f"no vias in {path}")
    return vias


def read_power_shapes(path, units, lef_vias):
    """Cut extents of the DEF's via definitions, and the supply wires and vias of its special nets, in um."""
    words = tokens_of(path)
    vias = dict(lef_vias)
    wires = []
    placed = []

    def take_statement(first):
        statement = [first]
        for word in words:
            if word == ";":
                return statement
            statement.append(word)
        raise LayoutError(f"{path} ends inside a statement")

    def read_vias():
        take_statement("VIAS")
        for word in words:
            if word == "END":
                next(words)
                return
            entry = take_statement(word)
            if entry[0] != "-":
                raise LayoutError(f"unparsed via definition {' '.join(entry[:6])}")
            vias[entry[1]] = via_cuts(entry)
        raise LayoutError(f"{path} has no end of VIAS")

    def via_cuts(entry):
        # A generated via is a cut array centred on its origin, a fixed one a list of rectangles
        if "VIARULE" in entry:
            values = {}
            for index, word in enumerate(entry):
                if word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    values[word] = (float(entry[index + 1]), float(entry[index + 2]))
                elif word == "LAYERS":
                    values[word] = entry[index + 2]
            if "CUTSIZE" not in values or "LAYERS" not in values or "CUTSPACING" not in values:
                raise LayoutError(f"unparsed via rule {entry[1]}")
            rows, columns = values.get("ROWCOL", (1, 1))
            width = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
            height = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
            origin = values.get("ORIGIN", (0.0, 0.0))
            box = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)
            return {values["LAYERS"]: [tuple(value / units for value in box)]}
        cuts = {}
        for index, word in enumerate(entry):
            if word == "RECT":
                numbers = [entry[index + offset] for offset in (3, 4, 7, 8)]
                box = tuple(float(value) / units for value in numbers)
                cuts.setdefault(entry[index + 1], []).append(box)
        if not cuts:
            raise LayoutError(f"unparsed via definition {entry[1]}")
        return cuts

    def read_special_nets():
        take_statement("SPECIALNETS")
        layer = width = shape = None
        point = None
        routing = False
        for word in words:
            if word == "END":
                if next(words) != "SPECIALNETS":
                    raise LayoutError("unparsed end in SPECIALNETS")
                return
            if word == "-":
                next(words)
                routing = False
                continue
            if word == ";":
                routing = False
                continue
            if word == "+":
                keyword = next(words)
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    routing = True
                    if keyword == "SHIELD":
                        next(words)
                    layer, width, point, shape = next(words), float(next(words)) / units, None, None
                elif keyword == "SHAPE" and routing:
                    shape = next(words)
                elif keyword in ("STYLE", "MASK") and routing:
                    next(words)
                elif keyword in ("RECT", "POLYGON", "VIA") and routing:
                    raise LayoutError(f"unsupported {keyword} in the special nets")
                else:
                    routing = False
                continue
            if not routing:
                continue
            if word == "NEW":
                layer, width, point, shape = next(words), float(next(words)) / units, None, None
            elif word == "(":
                values = []
                for value in words:
                    if value == ")":
                        break
                    values.append(value)
                if len(values) not in (2, 3):
                    raise LayoutError(f"unparsed point ( {' '.join(values)} ) in the special nets")
                x = point[0] if values[0] == "*" else float(values[0]) / units
                y = point[1] if values[1] == "*" else float(values[1]) / units
                if point is not None:
                    half = width / 2
                    if x == point[0]:
                        box = (x - half, min(y, point[1]), x + half, max(y, point[1]))
                    elif y == point[1]:
                        box = (min(x, point[0]), y - half, max(x, point[0]), y + half)
                    else:
                        raise LayoutError(f"diagonal special wire on {layer}")
                    wires.append((layer, shape, box))
                point = (x, y)
            elif word == "DO":
                raise LayoutError("unsupported via array (DO) in the special nets")
            else:
                if word not in vias:
                    raise LayoutError(f"unknown via {word} in the special nets")
                if point is None:
                    raise LayoutError(f"via {word} without a point")
                placed.append((word, point))
        raise LayoutError(f"{path} has no end of SPECIALNETS")

    for word in words:
        if word == "VIAS":
            read_vias()
        elif word == "SPECIALNETS":
            read_special_nets()
            break
    if not wires:
        raise LayoutError(f"no special wires in {path}")
    return vias, wires, placed


def engine_boxes(design, size):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != ENGINE:
            continue
        turned = component["orient"] in ("E", "W", "FE", "FW")
        width, height = (size["height"], size["width"]) if turned else (size["width"], size["height"])
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if len(boxes) != 4:
        raise LayoutError(f"{len(boxes)} instances of {ENGINE} in the top, not 4")
    return boxes


def strap_shapes(vias, wires, placed, engines):
    """The top's M6 and M7 straps over the engines, and the V5 to V7 arrays that stand on them."""
    straps = []
    for layer, shape, box in wires:
        if layer not in STRAP_LAYERS or shape != "STRIPE":
            continue
        for engine in engines.values():
            if overlaps(box, engine):
                straps.append((layer, box, clip(box, engine)))
    arrays = []
    for name, (x, y) in placed:
        for cut, boxes in vias[name].items():
            if cut not in STRAP_CUTS:
                continue
            if not any(strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3] for _, strap, _ in straps):
                continue
            if not any(engine[0] <= x <= engine[2] and engine[1] <= y <= engine[3] for engine in engines.values()):
                continue
            for box in boxes:
                arrays.append((cut, (x + box[0], y + box[1], x + box[2], y + box[3])))
    return [(layer, box) for layer, _, box in straps], arrays


# Sign-off folders

def read_run(folder, layout_hashes):
    """Windows that one sign-off run of the top drew: count, die total, deck layers and window files."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise ReportError(f"{folder} has no report.json")
    report = json.load(open(report_path))
    if report.get("name") != TOP:
        raise ReportError(f"{report_path} is a run of {report.get('name')}, not {TOP}")
    check = report.get("checks", {}).get("drc")
    if not check:
        raise ReportError(f"{report_path} has no drc check")
    drawn = total = None
    for note in check.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is None:
        raise ReportError(f"{report_path}: no note on the windows that the deck ran on")

    # Hold the run to the layout that is read here
    inputs = report.get("inputs", {})
    for ending, digest in layout_hashes.items():
        keys = [key for key in inputs if key.endswith(ending)]
        if len(keys) != 1:
            raise ReportError(f"{report_path} lists {len(keys)} inputs that end in {ending}, not one")
        if inputs[keys[0]] != digest:
            raise ReportError(f"{report_path} judged another {keys[0]} than the build given")

    # Find the via layers in the run's deck
    deck = os.path.join(folder, "drc", "deck.drc")
    if not os.path.isfile(deck):
        raise ReportError(f"{folder} has no drc/deck.drc")
    cut_layers = set()
    for line in open(deck):
        match = re.match(r"\s*v[1-9]\s*=\s*input\((\d+),\s*(\d+)\)", line)
        if match:
            cut_layers.add((int(match.group(1)), int(match.group(2))))
    if len(cut_layers) != 9:
        raise ReportError(f"{deck} defines {len(cut_layers)} via layers, not 9")

    windows = []
    for index in range(drawn):
        path = os.path.join(folder, "drc", f"window{index}.gds")
        if not os.path.isfile(path):
            raise ReportError(f"{folder}: the report gives {drawn} windows, and window{index}.gds is missing")
        windows.append(path)
    if os.path.isfile(os.path.join(folder, "drc", f"window{drawn}.gds")):
        raise ReportError(f"{folder}: more window files than the {drawn} that the report gives")
    return {"folder": folder, "drawn": drawn, "total": total, "seconds": check.get("seconds"),
            "cut_layers": cut_layers, "windows": windows}


def real8(data):
    sign = -1.0 if data[0] & 0x80 else 1.0
    return sign * int.from_bytes(data[1:8], "big") / 2.0 ** 56 * 16.0 ** ((data[0] & 0x7F) - 64)


def via_extent(job):
    """Innermost edges of the via shapes in one window's GDS, in um: largest left and bottom, least right and top."""
    path, cut_layers = job
    data = open(path, "rb").read()
    position = 0
    layer = datatype = None
    unit = None
    count = 0
    left = bottom = -math.inf
    right = top = math.inf
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ReportError(f"{path}: broken record at byte {position}")
        if record == 0x03:
            unit = real8(data[position + 12:position + 20]) * 1e6
        elif record in (0x08, 0x09, 0x0C, 0x2D):
            layer, datatype = None, 0
        elif record in (0x0A, 0x0B):
            raise ReportError(f"{path}: the window holds cell references, not flat shapes")
        elif record == 0x0D:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif record == 0x0E:
            datatype = struct.unpack_from(">h", data, position + 4)[0]
        elif record == 0x10 and (layer, datatype) in cut_layers:
            points = array("i", data[position + 4:position + length])
            if sys.byteorder == "little":
                points.byteswap()
            xs, ys = points[0::2], points[1::2]
            left, right = max(left, min(xs)), min(right, max(xs))
            bottom, top = max(bottom, min(ys)), min(top, max(ys))
            count += 1
        elif record == 0x04:
            break
        position += length
    else:
        raise ReportError(f"{path}: no end of library")
    if unit is None or count == 0:
        raise ReportError(f"{path}: no units or no via shapes")
    return path, count, (left * unit, bottom * unit, right * unit, top * unit)


def place_window(extent, grid):
    """The one window of the grid that every via shape of a window file touches."""
    path, count, (left, bottom, right, top) = extent
    width, height = grid["pitch"]
    tolerance = WINDOW_TOLERANCE_UM
    columns = range(max(0, math.ceil((left - tolerance) / width - 1)),
                    min(grid["columns"] - 1, math.floor((right + tolerance) / width)) + 1)
    rows = range(max(0, math.ceil((bottom - tolerance) / height - 1)),
                 min(grid["rows"] - 1, math.floor((top + tolerance) / height)) + 1)
    if len(columns) != 1 or len(rows) != 1:
        fits = len(columns) * len(rows)
        raise ReportError(f"{path}: its {count} via shapes fit {fits} windows of the grid, not one")
    return columns[0], rows[0]


def window_box(column, row, grid):
    width, height = grid["pitch"]
    return (column * width, row * height, (column + 1) * width, (row + 1) * height)


def describe(windows, grid):
    by_row = {}
    for column, row in sorted(windows, key=lambda window: (window[1], window[0])):
        by_row.setdefault(row, []).append(column)
    lines = []
    for row, columns in sorted(by_row.items(), reverse=True):
        low = row * grid["pitch"][1]
        lines.append(f"    row {row:2d} (y {low:6.2f} um): columns {' '.join(str(column) for column in columns)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="DRC windows that sign-off runs of the top drew")
    parser.add_argument("build", help="build folder whose layout the runs judged")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of the top")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="processes that read window files")
    arguments = parser.parse_args()

    # Read the top's layout and the engine's size
    def_path = os.path.join(arguments.build, TOP, "final.def")
    lef_path = os.path.join(arguments.build, ENGINE, "views", f"{ENGINE}.lef")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    technology_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for path in (def_path, lef_path, technology_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    print(f"drc_windows: reading {def_path}", flush=True)
    try:
        design = read_def(def_path)
        sizes = read_lef_sizes([lef_path])
        if ENGINE not in sizes or not sizes[ENGINE]["width"]:
            raise LayoutError(f"no size of {ENGINE} in {lef_path}")
        engines = engine_boxes(design, sizes[ENGINE])
        vias, wires, placed = read_power_shapes(def_path, design["units"], read_lef_vias(technology_path))
        straps, arrays = strap_shapes(vias, wires, placed, engines)
    except LayoutError as error:
        fail(str(error))
    if not straps or not arrays:
        fail("no M6 or M7 straps with V5 to V7 arrays over the engines")
    strap_counts = {layer: sum(1 for shape in straps if shape[0] == layer) for layer in STRAP_LAYERS}
    array_counts = {cut: sum(1 for shape in arrays if shape[0] == cut) for cut in STRAP_CUTS}
    strap_text = ", ".join(f"{count} on {layer}" for layer, count in strap_counts.items())
    array_text = ", ".join(f"{count} {cut}" for cut, count in array_counts.items())
    print(f"drc_windows: straps over the engines: {strap_text}; via arrays on them: {array_text}", flush=True)
    layout_hashes = {f"/{TOP}/final.def": sha256(def_path), f"/{ENGINE}/views/{ENGINE}.lef": sha256(lef_path)}

    # Read the runs
    runs = []
    try:
        for folder in arguments.folders:
            runs.append(read_run(folder, layout_hashes))
    except ReportError as error:
        fail(str(error))
    total = runs[0]["total"]
    if any(run["total"] != total for run in runs):
        fail("the runs give different window totals for the die")

    # Lay the window grid on the die
    die = design["die"]
    columns = math.ceil((die[2] - die[0]) / 10.0)
    rows = math.ceil((die[3] - die[1]) / 10.0)
    if columns * rows != total:
        fail(f"a grid of {columns} x {rows} windows of about 10 um does not give the report's {total} windows")
    grid = {"columns": columns, "rows": rows, "pitch": ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows)}
    print(f"drc_windows: {total} windows of {grid['pitch'][0]:.3f} x {grid['pitch'][1]:.3f} um, "
          f"{columns} columns from the west edge by {rows} rows from the south edge", flush=True)

    # Windows over the straps, and over the M6 straps alone
    over_straps = set()
    over_m6 = set()
    for column in range(columns):
        for row in range(rows):
            box = window_box(column, row, grid)
            if any(overlaps(box, shape) for _, shape in straps + arrays):
                over_straps.add((column, row))
            if any(overlaps(box, shape) for layer, shape in straps if layer == "M6"):
                over_m6.add((column, row))

    # Place every window of every run
    drawn = {}
    with Pool(max(1, arguments.jobs)) as pool:
        for run in runs:
            print(f"drc_windows: locating the {run['drawn']} windows of {run['folder']}", flush=True)
            jobs = [(path, run["cut_layers"]) for path in run["windows"]]
            try:
                windows = [place_window(extent, grid) for extent in pool.map(via_extent, jobs)]
            except ReportError as error:
                fail(str(error))
            if len(set(windows)) != len(windows):
                fail(f"{run['folder']}: two window files lie on one window")
            drawn[run["folder"]] = set(windows)

    # Report each run
    union = set()
    for run in runs:
        windows = drawn[run["folder"]]
        seconds = f"{run['seconds']:.0f} s" if run["seconds"] is not None else "no duration"
        print(f"\n{run['folder']}: {len(windows)} of {total} windows, drc check {seconds}; "
              f"{len(windows & over_straps)} over the straps, {len(windows & over_m6)} over the M6 straps")
        print("\n".join(describe(windows, grid)))
        union |= windows

    # Report the draws together
    print("\nwindows shared by two runs:")
    for index, first in enumerate(runs):
        for second in runs[index + 1:]:
            shared = drawn[first["folder"]] & drawn[second["folder"]]
            print(f"    {len(shared):4d}  {first['folder']}  {second['folder']}")
    share = 100.0 * len(union) / total
    print(f"\ndrawn at least once: {len(union)} of {total} windows ({share:.1f}%)")
    print(f"over the straps: {len(union & over_straps)} of {len(over_straps)} drawn "
          f"({100.0 * len(union & over_straps) / len(over_straps):.1f}%)")
    print(f"over the M6 straps: {len(union & over_m6)} of {len(over_m6)} drawn "
          f"({100.0 * len(union & over_m6) / len(over_m6):.1f}%)")
    never = sorted(over_m6 - union, key=lambda window: (window[1], window[0]))
    print("M6 strap windows never drawn:")
    print("\n".join(describe(never, grid)) if never else "    none")
    print("drc_windows: done", flush=True)


if __name__ == "__main__":
    main()
