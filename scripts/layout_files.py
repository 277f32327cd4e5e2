# Readers for DEF, LEF sizes and flow settings
import gzip
import os
import re
import sys


class LayoutError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def tokens_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    """Die, components, pins and nets of a DEF file, in microns."""
    if not os.path.isfile(path):
        raise LayoutError(f"no DEF file {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": None, "rows": 0}
    words = list(tokens_of(path))
    position = 0
    skipped = ("VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
               "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS")

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
        position += 1
        return words[start:position - 1]

    def entries():
        nonlocal position
        statement()
        while words[position] != "END":
            yield statement()
        position += 2

    while position < len(words):
        word = words[position]
        if word == "UNITS":
            design["units"] = float(statement()[-1])
        elif word == "DIEAREA":
            numbers = [float(value) for value in statement() if re.fullmatch(r"-?\d+(\.\d+)?", value)]
            design["die"] = [value / design["units"] for value in numbers[:4]]
        elif word == "ROW":
            statement()
            design["rows"] += 1
        elif word == "COMPONENTS":
            for entry in entries():
                component = {"master": entry[2], "status": None, "x": None, "y": None, "orient": None}
                for index, value in enumerate(entry):
                    if value in ("PLACED", "FIXED", "COVER"):
                        component["status"] = value
                        component["x"] = float(entry[index + 2]) / design["units"]
                        component["y"] = float(entry[index + 3]) / design["units"]
                        component["orient"] = entry[index + 5]
                design["components"][entry[1].replace("\\", "")] = component
        elif word == "PINS":
            for entry in entries():
                pin = {"name": entry[1].replace("\\", ""), "layer": None, "x": None, "y": None,
                       "orient": None, "direction": None, "rect": None}
                for index, value in enumerate(entry):
                    if value == "DIRECTION":
                        pin["direction"] = entry[index + 1]
                    elif value == "LAYER" and pin["layer"] is None:
                        pin["layer"] = entry[index + 1]
                        pin["rect"] = [float(entry[index + number]) / design["units"] for number in (3, 4, 7, 8)]
                    elif value in ("PLACED", "FIXED") and pin["x"] is None:
                        pin["x"] = float(entry[index + 2]) / design["units"]
                        pin["y"] = float(entry[index + 3]) / design["units"]
                        pin["orient"] = entry[index + 5]
                design["pins"][pin["name"]] = pin
        elif word == "NETS":
            for entry in entries():
                connections = []
                index = 2
                while index + 3 < len(entry) and entry[index] == "(":
                    connections.append((entry[index + 1].replace("\\", ""), entry[index + 2]))
                    index += 4
                design["nets"][entry[1].replace("\\", "")] = connections
        elif word in skipped:
            while not (words[position] == "END" and words[position + 1] == word):
                position += 1
            position += 2
        elif word == "END":
            break
        else:
            statement()
    if design["die"] is None or design["units"] is None:
        raise LayoutError(f"{path} has no DIEAREA or UNITS")
    return design


def read_lef_sizes(paths):
    """Size, class and signal-pin edge (west or east in R0) of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        pin_use = None
        centers = []
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
                centers = []
                sizes[name] = {"class": None, "width": None, "height": None, "pin_side": None}
            elif not name:
                continue
            elif fields[:1] == ["CLASS"] and sizes[name]["class"] is None:
                sizes[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[:1] == ["SIZE"]:
                sizes[name]["width"] = float(fields[1])
                sizes[name]["height"] = float(fields[3])
            elif fields[:1] == ["PIN"]:
                pin_use = "SIGNAL"
            elif fields[:1] == ["USE"] and pin_use is not None:
                pin_use = fields[1]
            elif fields[:1] == ["RECT"] and pin_use == "SIGNAL":
                centers.append((float(fields[1]) + float(fields[3])) / 2)
            elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == name:
                if centers and sizes[name]["width"]:
                    mean = sum(centers) / len(centers)
                    sizes[name]["pin_side"] = "west" if mean < sizes[name]["width"] / 2 else "east"
                name = None
            elif fields[:1] == ["END"] and pin_use is not None and len(fields) > 1:
                pin_use = None if fields[1] not in ("PORT",) else pin_use
    return sizes


def read_settings(path):
    """Variables that a flow settings file sets, as text."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values
