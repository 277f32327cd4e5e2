#!/usr/bin/env python3
# DRC windows of sign-off draws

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
DISPATCH = "session_dispatch"
STRAP_LAYERS = ("M6", "M7")
STRAP_CUTS = ("V5", "V6", "V7")
# Via shapes stand at most this far outside their window, which is under half a window
WINDOW_TOLERANCE_UM = 1.0
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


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


# Layouts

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


# Nets of a change

def read_lef_widths(path):
    """Default wire widths of the routing layers of a technology LEF, in um."""
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if fields[:1] == ["LAYER"] and len(fields) == 2 and layer is None:
            layer, routing = fields[1], False
        elif layer and fields == ["END", layer]:
            layer = None
        elif layer and fields[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and layer not in widths and len(fields) == 3 and fields[0] == "WIDTH":
            widths[layer] = float(fields[1])
    if not widths:
        raise LayoutError(f"no routing layer widths in {path}")
    return widths


def read_lef_pins(paths, masters):
    """Pin shapes of the named macros of LEF files, in um, with each macro's size and origin."""
    found = {}
    for path in paths:
        words = list(tokens_of(path))
        macro = pin = layer = None
        obstruction = False
        index = 0
        while index < len(words):
            word = words[index]
            if word == "MACRO":
                name = words[index + 1]
                macro = name if name in masters else None
                if macro:
                    found[macro] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                pin = layer = None
                obstruction = False
                index += 2
                continue
            if macro is None:
                index += 1
                continue
            if word == "END":
                following = words[index + 1] if index + 1 < len(words) else None
                if following == macro:
                    macro = None
                    index += 2
                elif pin and following == pin:
                    pin = None
                    index += 2
                else:
                    obstruction, layer = False, None
                    index += 1
                continue
            if word == "SIZE":
                found[macro]["size"] = (float(words[index + 1]), float(words[index + 3]))
            elif word == "ORIGIN":
                found[macro]["origin"] = (float(words[index + 1]), float(words[index + 2]))
            elif word == "OBS":
                obstruction = True
            elif word == "PIN" and not obstruction:
                pin = words[index + 1]
                found[macro]["pins"].setdefault(pin, [])
                index += 2
                continue
            elif word == "LAYER":
                layer = words[index + 1]
            elif word in ("RECT", "POLYGON") and pin and not obstruction:
                end = words.index(";", index)
                values = words[index + 1:end]
                if values[:1] == ["ITERATE"]:
                    raise LayoutError(f"unsupported ITERATE in pin {pin} of {macro} in {path}")
                if values[:1] == ["MASK"]:
                    values = values[2:]
                numbers = [float(value) for value in values]
                xs, ys = numbers[0::2], numbers[1::2]
                found[macro]["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
            index += 1
    missing = sorted(set(masters) - set(found))
    if missing:
        raise LayoutError(f"no LEF macro for {', '.join(missing[:5])}")
    return found


def place_box(box, origin, size, orient):
    """A box of a macro's or a pin's own frame, turned and flipped as placed, relative to the placement point."""
    width, height = size
    points = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        x, y = x + origin[0], y + origin[1]
        points.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                       "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient])
    (x1, y1), (x2, y2) = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def section_words(path, section):
    """Words of one section of a DEF file, from its heading to its end."""
    inside = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not inside:
                inside = fields[:1] == [section] and len(fields) > 1
                if not inside:
                    continue
            elif fields[:2] == ["END", section]:
                return
            yield from line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    if inside:
        raise LayoutError(f"{path} has no end of {section}")


def read_def_vias(path, units, lef_vias):
    """Shapes of every via that a DEF may place, on each of its layers, in um."""
    vias = {name: dict(shapes) for name, shapes in lef_vias.items()}
    statement = []
    for word in section_words(path, "VIAS"):
        if word != ";":
            statement.append(word)
            continue
        if statement[:1] != ["-"]:
            statement = []
            continue
        name = statement[1]
        shapes = {}
        if "VIARULE" in statement:
            counts = {"CUTSIZE": 2, "CUTSPACING": 2, "ROWCOL": 2, "ORIGIN": 2, "ENCLOSURE": 4, "OFFSET": 4}
            values = {}
            for index, value in enumerate(statement):
                if value in counts:
                    values[value] = [float(number) for number in statement[index + 1:index + 1 + counts[value]]]
                elif value == "LAYERS":
                    values[value] = statement[index + 1:index + 4]
            if any(key not in values for key in ("CUTSIZE", "CUTSPACING", "LAYERS", "ENCLOSURE")):
                raise LayoutError(f"unparsed via rule {name} in {path}")

            # Centre the cut array on the origin, and each metal on the array, with its enclosure and offset
            rows, columns = values.get("ROWCOL", (1, 1))
            width = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
            height = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
            x, y = values.get("ORIGIN", (0.0, 0.0))
            offset = values.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
            enclosure = values["ENCLOSURE"]
            bottom, cut, top = values["LAYERS"]
            shapes[cut] = [(x - width / 2, y - height / 2, x + width / 2, y + height / 2)]
            for layer, side in ((bottom, 0), (top, 2)):
                middle_x, middle_y = x + offset[side], y + offset[side + 1]
                reach_x = width / 2 + enclosure[side]
                reach_y = height / 2 + enclosure[side + 1]
                shapes[layer] = [(middle_x - reach_x, middle_y - reach_y, middle_x + reach_x, middle_y + reach_y)]
        else:
            for index, value in enumerate(statement):
                if value == "RECT":
                    numbers = [float(statement[index + offset]) for offset in (3, 4, 7, 8)]
                    shapes.setdefault(statement[index + 1], []).append(tuple(numbers))
                elif value == "POLYGON":
                    raise LayoutError(f"unsupported polygon in via {name} of {path}")
        if not shapes:
            raise LayoutError(f"unparsed via definition {name} in {path}")
        vias[name] = {layer: [tuple(value / units for value in box) for box in boxes]
                      for layer, boxes in shapes.items()}
        statement = []
    return vias


def read_def_rules(path, units):
    """Wire widths of the DEF's non-default rules, by rule and layer, in um."""
    rules = {}
    name = None
    words = list(section_words(path, "NONDEFAULTRULES"))
    for index, word in enumerate(words):
        if word == "-":
            name = words[index + 1]
            rules[name] = {}
        elif word == "LAYER" and name and words[index + 2] == "WIDTH":
            rules[name][words[index + 1]] = float(words[index + 3]) / units
    return rules


def read_nets(path):
    """Connections, routing elements and rule of every net of a DEF, as read."""
    nets = {}
    statement = []
    for word in section_words(path, "NETS"):
        if word != ";":
            statement.append(word)
            continue
        if statement[:1] != ["-"]:
            statement = []
            continue
        name = statement[1].replace("\\", "")
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            end = statement.index(")", index)
            connections.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
            index = end + 1
        elements, rule = [], None
        options = " ".join(statement[index:]).split(" + ") if index < len(statement) else []
        for option in options:
            fields = option.lstrip("+ ").split()
            if not fields:
                continue
            if fields[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                for element in " ".join(fields[1:]).split(" NEW "):
                    elements.append(tuple(element.split()))
            elif fields[0] == "NONDEFAULTRULE":
                rule = fields[1]
            elif fields[0] in ("SUBNET", "VPIN", "SHIELDNET"):
                raise LayoutError(f"unsupported {fields[0]} in net {name} of {path}")
        nets[name] = {"connections": connections, "elements": elements, "rule": rule}
        statement = []
    if not nets:
        raise LayoutError(f"no nets in {path}")
    return nets


def read_net_list(path, nets):
    """Names of the nets in a list of lines 'net NAME PINS...', each of which must be a net of the layout."""
    names = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] != "net" or len(fields) < 2:
            raise LayoutError(f"{path}:{number}: not a line 'net NAME PINS...'")
        name = fields[1].replace("\\", "")
        if name not in nets:
            raise LayoutError(f"{path}:{number}: net {name} is not in the layout")
        names.append(name)
    if not names:
        raise LayoutError(f"no nets in {path}")
    return names


def changed_nets(start, final):
    """Nets whose pins or routing differ between two DEFs, and those of one alone."""
    def same(first, second):
        return (sorted(first["connections"]) == sorted(second["connections"])
                and sorted(first["elements"]) == sorted(second["elements"]))

    changed = sorted(name for name in final if name in start and not same(start[name], final[name]))
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    return changed, added, removed


def net_shapes(name, net, design, units, vias, widths, rules, pins):
    """Boxes of the wires, vias and pins of one net, in um."""
    shapes = []
    widest = max(widths.values())
    for element in net["elements"]:
        layer = element[0]
        index = 1
        point = None
        virtual = False
        while index < len(element):
            word = element[index]
            if word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "MASK"):
                index += 2
            elif word == "STYLE":
                raise LayoutError(f"unsupported STYLE in net {name}")
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "(":
                end = element.index(")", index)
                values = element[index + 1:end]
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    raise LayoutError(f"unparsed point ( {' '.join(values)} ) in net {name}")
                x = point[0] if values[0] == "*" else float(values[0]) / units
                y = point[1] if values[1] == "*" else float(values[1]) / units
                width = rules.get(net["rule"], {}).get(layer, widths.get(layer, widest))
                extension = float(values[2]) / units if len(values) == 3 else width / 2
                reach = max(width / 2, extension)
                if point is not None and not virtual:
                    shapes.append((min(x, point[0]) - reach, min(y, point[1]) - reach,
                                   max(x, point[0]) + reach, max(y, point[1]) + reach))
                point, virtual = (x, y), False
                index = end + 1
            elif word == "RECT":
                if point is None or element[index + 1] != "(" or element[index + 6] != ")":
                    raise LayoutError(f"unparsed patch in net {name}")
                offsets = [float(value) / units for value in element[index + 2:index + 6]]
                shapes.append((point[0] + offsets[0], point[1] + offsets[1],
                               point[0] + offsets[2], point[1] + offsets[3]))
                index += 7
            else:
                if word not in vias:
                    raise LayoutError(f"unknown via {word} in net {name}")
                if point is None:
                    raise LayoutError(f"via {word} without a point in net {name}")
                if index + 1 < len(element) and element[index + 1] in ORIENTATIONS:
                    raise LayoutError(f"unsupported turned via {word} in net {name}")
                for via_layer, boxes in vias[word].items():
                    for box in boxes:
                        shapes.append((point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                others = [other for other in vias[word] if other in widths and other != layer]
                if len(others) == 1:
                    layer = others[0]
                index += 1

    # Add the pins that the net connects
    for instance, pin in net["connections"]:
        if instance == "PIN":
            port = design["pins"].get(pin)
            if port is None or port["rect"] is None or port.get("orient") not in ORIENTATIONS:
                raise LayoutError(f"no placed shape of port {pin} of net {name}")
            placed = place_box(port["rect"], (0.0, 0.0), (0.0, 0.0), port["orient"])
            shapes.append((port["x"] + placed[0], port["y"] + placed[1], port["x"] + placed[2], port["y"] + placed[3]))
            continue
        component = design["components"].get(instance)
        if component is None or component["x"] is None:
            raise LayoutError(f"no placed instance {instance} of net {name}")
        master = pins[component["master"]]
        if pin not in master["pins"] or not master["pins"][pin]:
            raise LayoutError(f"no shape of pin {pin} of {component['master']} in the LEF files")
        for _, box in master["pins"][pin]:
            placed = place_box(box, master["origin"], master["size"], component["orient"])
            shapes.append((component["x"] + placed[0], component["y"] + placed[1],
                           component["x"] + placed[2], component["y"] + placed[3]))
    if not shapes:
        raise LayoutError(f"net {name} has no wire, via or pin")
    return shapes


# Sign-off folders

def read_run(label, folder, level, layouts):
    """Windows that one sign-off run of a level drew: count, die total, deck layers and window files."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise ReportError(f"{folder} has no report.json")
    report = json.load(open(report_path))
    if report.get("top") != level:
        raise ReportError(f"{report_path} is a run of {report.get('top')}, not {level}")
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
    # Inputs are named from the project's root, so a name is the build folder's own name and a path inside it.
    inputs = report.get("inputs", {})
    for _, inside, digest in layouts:
        keys = [key for key in inputs if key.split("/", 1)[-1] == inside]
        if len(keys) != 1:
            raise ReportError(f"{report_path} lists {len(keys)} inputs that are {inside} of a build, not one")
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

    # Refuse windows cut before the layout was written
    # A run names its inputs' hashes when it ends, so a layout rebuilt while it ran passes the hash test above.
    cut = min(os.path.getmtime(path) for path in windows)
    for path, _, _ in layouts:
        if os.path.getmtime(path) > cut:
            raise ReportError(f"{folder}: its windows were cut before {path} was written, "
                              f"so it judged an earlier layout")
    return {"folder": label, "drawn": drawn, "total": total, "seconds": check.get("seconds"),
            "status": check.get("status"),
            "violations": check.get("figures", {}).get("drc_violations", {}).get("value"),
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
    parser = argparse.ArgumentParser(description="DRC windows that sign-off runs of a level drew")
    parser.add_argument("build", help="build folder whose layout the runs judged")
    parser.add_argument("folders", nargs="+",
                        help="sign-off output folders of the level, each as FOLDER or NAME=FOLDER")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="processes that read window files")
    parser.add_argument("--level", choices=(TOP, DISPATCH), default=TOP, help="level that the runs signed off")
    parser.add_argument("--def", dest="layout", help="layout that the runs judged, inside the build folder "
                        "(default BUILD/LEVEL/final.def)")
    parser.add_argument("--nets", help="nets to find, in lines 'net NAME PINS...'")
    parser.add_argument("--require-drawn", action="store_true",
                        help="fail if a window of the nets was drawn by no run")
    parser.add_argument("--nets-from-def-diff", nargs=2, metavar=("START", "FINAL"),
                        help="also find the nets whose pins or routing differ from START to FINAL, the runs' layout")
    arguments = parser.parse_args()
    level = arguments.level

    # Name the layout and the files that the runs must have judged
    def_path = arguments.layout or os.path.join(arguments.build, level, "final.def")
    if arguments.nets_from_def_diff:
        final_path = arguments.nets_from_def_diff[1]
        if arguments.layout and os.path.realpath(final_path) != os.path.realpath(def_path):
            fail(f"the diff ends at {final_path}, not at the runs' layout {def_path}")
        def_path = final_path
    if level == TOP:
        other_path = os.path.join(arguments.build, ENGINE, "views", f"{ENGINE}.lef")
    else:
        other_path = os.path.join(os.path.dirname(def_path), "views", f"{level}.gds")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    technology_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for path in (def_path, other_path, technology_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    layouts = []
    for path in (def_path, other_path):
        inside = os.path.relpath(os.path.realpath(path), os.path.realpath(arguments.build))
        if inside.startswith(".."):
            fail(f"{path} is not inside the build folder {arguments.build}")
        layouts.append((path, inside, sha256(path)))

    # Read the layout, and for the top the engine's size and the straps
    print(f"drc_windows: reading {def_path}", flush=True)
    try:
        design = read_def(def_path)
        lef_vias = read_lef_vias(technology_path)
        if level == TOP:
            sizes = read_lef_sizes([other_path])
            if ENGINE not in sizes or not sizes[ENGINE]["width"]:
                raise LayoutError(f"no size of {ENGINE} in {other_path}")
            engines = engine_boxes(design, sizes[ENGINE])
            vias, wires, placed = read_power_shapes(def_path, design["units"], lef_vias)
            straps, arrays = strap_shapes(vias, wires, placed, engines)
    except LayoutError as error:
        fail(str(error))
    if level == TOP:
        if not straps or not arrays:
            fail("no M6 or M7 straps with V5 to V7 arrays over the engines")
        strap_counts = {layer: sum(1 for shape in straps if shape[0] == layer) for layer in STRAP_LAYERS}
        array_counts = {cut: sum(1 for shape in arrays if shape[0] == cut) for cut in STRAP_CUTS}
        strap_text = ", ".join(f"{count} on {layer}" for layer, count in strap_counts.items())
        array_text = ", ".join(f"{count} {cut}" for cut, count in array_counts.items())
        print(f"drc_windows: straps over the engines: {strap_text}; via arrays on them: {array_text}", flush=True)

    # Read the runs
    runs = []
    try:
        for argument in arguments.folders:
            label, _, folder = argument.rpartition("=")
            runs.append(read_run(label or folder, folder, level, layouts))
    except ReportError as error:
        fail(str(error))
    if len({run["folder"] for run in runs}) != len(runs):
        fail("two runs have the same name")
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
    if level == TOP:
        for column in range(columns):
            for row in range(rows):
                box = window_box(column, row, grid)
                if any(overlaps(box, shape) for _, shape in straps + arrays):
                    over_straps.add((column, row))
                if any(overlaps(box, shape) for layer, shape in straps if layer == "M6"):
                    over_m6.add((column, row))

    # Find the nets of the change and the windows that hold them
    chosen = {}
    net_windows = {}
    if arguments.nets or arguments.nets_from_def_diff:
        try:
            nets = read_nets(def_path)
            if arguments.nets:
                for name in read_net_list(arguments.nets, nets):
                    chosen.setdefault(name, []).append("listed")
                print(f"drc_windows: {len(chosen)} nets listed in {arguments.nets}", flush=True)
            if arguments.nets_from_def_diff:
                start_path = arguments.nets_from_def_diff[0]
                print(f"drc_windows: comparing the nets of {start_path} with those of {def_path}", flush=True)
                changed, added, removed = changed_nets(read_nets(start_path), nets)
                for name in changed:
                    chosen.setdefault(name, []).append("changed")
                for name in added:
                    chosen.setdefault(name, []).append("added")
                print(f"drc_windows: {len(changed)} nets changed, {len(added)} added and {len(removed)} removed "
                      f"since {start_path}", flush=True)
                for name in removed:
                    print(f"drc_windows: net {name} is removed and holds no shape in {def_path}", flush=True)
            if not chosen:
                raise LayoutError("no net to find: the list is empty and the layouts have the same nets")
            masters = set()
            for name in chosen:
                for instance, _ in nets[name]["connections"]:
                    if instance != "PIN":
                        if instance not in design["components"]:
                            raise LayoutError(f"no instance {instance} of net {name} in {def_path}")
                        masters.add(design["components"][instance]["master"])
            lef_dir = os.path.join(platform, "lef")
            lef_paths = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
            lef_paths += [path for master in sorted(masters)
                          for path in [os.path.join(arguments.build, master, "views", f"{master}.lef")]
                          if os.path.isfile(path)]
            pins = read_lef_pins(lef_paths, masters)
            vias = read_def_vias(def_path, design["units"], lef_vias)
            widths = read_lef_widths(technology_path)
            rules = read_def_rules(def_path, design["units"])
            for name in chosen:
                shapes = net_shapes(name, nets[name], design, design["units"], vias, widths, rules, pins)
                held = set()
                for column in range(columns):
                    for row in range(rows):
                        box = window_box(column, row, grid)
                        if any(overlaps(box, shape) for shape in shapes):
                            held.add((column, row))
                net_windows[name] = held
        except LayoutError as error:
            fail(str(error))
        print(f"drc_windows: {len(chosen)} nets to find, in "
              f"{len(set().union(*net_windows.values()))} windows", flush=True)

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
        if level == TOP:
            print(f"\n{run['folder']}: {len(windows)} of {total} windows, drc check {seconds}; "
                  f"{len(windows & over_straps)} over the straps, {len(windows & over_m6)} over the M6 straps")
        else:
            print(f"\n{run['folder']}: {len(windows)} of {total} windows, drc check {seconds}, "
                  f"{run['status']} with {run['violations']} violations")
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
    if level == TOP:
        print(f"over the straps: {len(union & over_straps)} of {len(over_straps)} drawn "
              f"({100.0 * len(union & over_straps) / len(over_straps):.1f}%)")
        print(f"over the M6 straps: {len(union & over_m6)} of {len(over_m6)} drawn "
              f"({100.0 * len(union & over_m6) / len(over_m6):.1f}%)")
        never = sorted(over_m6 - union, key=lambda window: (window[1], window[0]))
        print("M6 strap windows never drawn:")
        print("\n".join(describe(never, grid)) if never else "    none")

    # Report the nets of the change, window by window
    if chosen:
        print("\nnets of the change, with the windows (column, row) that hold their wires, vias and pins:")
        for name in sorted(chosen):
            places = " ".join(f"({column},{row})" for column, row in
                              sorted(net_windows[name], key=lambda window: (window[1], window[0])))
            print(f"    {name} ({', '.join(chosen[name])}): {places}")
        held = {}
        for name, windows in net_windows.items():
            for window in windows:
                held.setdefault(window, []).append(name)
        print("\nwindows that hold the nets, and the runs that drew them:")
        for column, row in sorted(held, key=lambda window: (window[1], window[0])):
            box = window_box(column, row, grid)
            runners = [run["folder"] for run in runs if (column, row) in drawn[run["folder"]]]
            print(f"    column {column:2d} row {row:2d} (x {box[0]:6.2f} to {box[2]:6.2f} um, "
                  f"y {box[1]:6.2f} to {box[3]:6.2f} um): drawn by {', '.join(runners) or 'no run'}; "
                  f"nets {' '.join(sorted(held[(column, row)]))}")
        checked = set(held) & union
        print(f"\nwindows of the nets drawn: {len(checked)} of {len(held)}")
        never = sorted(set(held) - union, key=lambda window: (window[1], window[0]))
        print("windows of the nets never drawn:")
        print("\n".join(describe(never, grid)) if never else "    none")
        if never and arguments.require_drawn:
            fail(f"{len(never)} windows of the nets were drawn by no run")
    print("drc_windows: done", flush=True)


if __name__ == "__main__":
    main()
