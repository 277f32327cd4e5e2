#!/usr/bin/env python3
# Layout picture of a level

import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# Colours and strengths of what is drawn, bottom first
# Every group is shaded by the share of each pixel that it covers, so that at a few hundred pixels the logic,
# the SRAMs and the wiring of each layer pair read apart rather than as one solid fill.
BACKGROUND = (18, 20, 28)
CELLS = {"colour": (165, 165, 165), "full": 0.9, "strength": 0.85}
MACROS = {"colour": (70, 115, 185), "strength": 0.9}
WIRES = [
    ("M2 and M3", ["M2", "M3"], (70, 205, 95), 0.8, 0.55),
    ("M4 and M5", ["M4", "M5"], (235, 175, 45), 0.8, 0.55),
    ("M6 and M7", ["M6", "M7"], (235, 75, 70), 0.4, 0.8),
]
POWER = ("M8 and M9 supply straps", ["M8", "M9"], (210, 215, 255), 0.6, 0.12)
EDGE = (235, 235, 235)
PARTITION_EDGE = (190, 120, 255)
MARKED = (255, 60, 220)
SPARES = (40, 235, 255)
SPARE_PREFIX = "spare_"

# Cells by name, where vias of the routing stand as cells too, and cells that are not logic
STANDARD_CELL = "_ASAP7_75t_"
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PARTITION_MASTERS = ("cipher_engine", "session_dispatch")
SPECIAL_DATATYPE = 5


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def technology_lefs(platform):
    """Technology, standard-cell and SRAM abstracts of the kit."""
    lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")))
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile*.lef")))
    if len(lef_files) < 4:
        sys.exit(f"layout_picture: LEF files missing under {platform}/lef")
    return lef_files


def gather(def_path, lef_files):
    """Regions of logic cells, SRAMs and each wire group of one level, and its partition instances."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    config.special_routing_datatype = SPECIAL_DATATYPE
    print(f"layout_picture: reading {def_path}", flush=True)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    missing = [cell.name for cell in layout.each_cell() if cell.name in PARTITION_MASTERS and cell.is_empty()]
    if missing:
        sys.exit(f"layout_picture: no abstract for {' '.join(missing)}")

    # Sort the instances into logic cells, SRAMs and partitions
    # The reader may gather alike instances into arrays, so every member is visited on its own.
    found = {"cells": db.Region(), "macros": db.Region(), "partitions": []}
    members = top.begin_instances_rec()
    members.max_depth = 0
    while not members.at_end():
        cell = members.inst_cell()
        name = cell.name
        trans = members.inst_trans()
        box = cell.bbox().transformed(trans)
        if name in PARTITION_MASTERS:
            found["partitions"].append((name, trans, box))
        elif name.startswith(("fakeram", "fakeregfile")):
            found["macros"].insert(box)
        elif STANDARD_CELL in name and not name.startswith(FILL_PREFIXES):
            found["cells"].insert(box)
        members.next()

    # Gather the wires of each layer group in the level itself
    for label, names, *_ in WIRES + [POWER]:
        datatype = SPECIAL_DATATYPE if names == POWER[1] else 0
        region = db.Region()
        for info in layout.layer_infos():
            if info.name in names and info.datatype == datatype:
                region += db.Region(top.begin_shapes_rec(layout.layer(info)))
        found[label] = region
    # Spare cells, whose names the reader does not keep, from the DEF's own text
    found["spares"] = db.Region()
    for x, y in marked_cells(def_path, SPARE_PREFIX):
        found["spares"].insert(db.Box(x, y, x + 1, y + 1))
    found["die"] = top.bbox()
    found["dbu"] = layout.dbu
    print(f"layout_picture: {found['cells'].count()} logic cells, {found['macros'].count()} SRAMs, "
          f"{len(found['partitions'])} partitions and {found['spares'].count()} spare cells in {top.name}", flush=True)
    return found


def marked_cells(def_path, prefix):
    """Placed origins of the cells whose instance names start with the prefix, or one of a comma-separated list of
    prefixes, in DEF units."""
    points = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match and match.group(1).startswith(tuple(prefix.split(","))):
                    points.append((int(match.group(2)), int(match.group(3))))
    return points


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: layout_picture.py DEF PNG WIDTH_PIXELS [MARKED_CELL_PREFIX[,PREFIX...]]")
    def_path, png_path, width = os.path.abspath(sys.argv[1]), sys.argv[2], int(sys.argv[3])
    prefix = sys.argv[4] if len(sys.argv) == 5 else None
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    build = os.path.dirname(os.path.dirname(def_path))
    lef_files = technology_lefs(platform)

    # Read the level, with the abstracts of the partitions that a top places from their folders beside its own
    with open(def_path) as handle:
        design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), None)
    if design is None:
        sys.exit(f"layout_picture: no DESIGN line in {def_path}")
    partition_lefs = [os.path.join(build, name, "views", f"{name}.lef") for name in PARTITION_MASTERS
                      if name != design and os.path.isfile(os.path.join(build, name, "views", f"{name}.lef"))]
    level = gather(def_path, lef_files + partition_lefs)

    # Draw each partition's own cells, SRAMs and wires where it is placed
    groups = ["cells", "macros", "spares"] + [label for label, *_ in WIRES + [POWER]]
    partitions = db.Region()
    contents = {}
    for name, trans, box in level["partitions"]:
        partitions.insert(box)
        if name not in contents:
            partition_def = os.path.join(build, name, "final.def")
            if not os.path.isfile(partition_def):
                sys.exit(f"layout_picture: no layout {partition_def} for the partition {name}")
            contents[name] = gather(partition_def, lef_files)
        scale = db.ICplxTrans(contents[name]["dbu"] / level["dbu"])
        for group in groups:
            level[group] += contents[name][group].transformed(trans * scale)

    # Lay a raster over the outline
    die = level["die"]
    height = max(1, round(width * die.height() / die.width()))
    step = die.width() / width
    origin = db.Point(die.left, die.bottom)
    pixel = db.Vector(round(step), round(step))
    pixel_area = float(pixel.x * pixel.y)

    # Overlaps count twice, which only wire joints have, and each pixel is held to full cover.
    def shares(region):
        grid = numpy.array(region.rasterize(origin, pixel, width, height), dtype=float)
        return numpy.clip(grid[::-1] / pixel_area, 0.0, 1.0)

    # Blend the groups over the background
    picture = numpy.empty((height, width, 3))
    picture[:, :] = BACKGROUND

    def blend(share, colour, strength, full=1.0):
        alpha = strength * numpy.clip(share / full, 0.0, 1.0)
        picture[:] += alpha[:, :, None] * (numpy.array(colour, dtype=float) - picture)

    blend(shares(level["cells"]), CELLS["colour"], CELLS["strength"], CELLS["full"])
    blend(shares(level["macros"]), MACROS["colour"], MACROS["strength"])
    for label, names, colour, full, strength in WIRES + [POWER]:
        print(f"layout_picture: {label}: {level[label].count()} shapes", flush=True)
        blend(shares(level[label]), colour, strength, full)

    # Draw the edges of the SRAMs and partitions
    for region, colour in ((level["macros"], EDGE), (partitions, PARTITION_EDGE)):
        edges = region.edges().extended(0, 0, round(step / 2), round(step / 2), False)
        blend(shares(edges), colour, 0.9, 0.5)

    # Draw the spare cells, each as a dot of three pixels
    dots = db.Region()
    for box in level["spares"].each():
        centre = box.bbox().center()
        dots.insert(db.Box(centre.x - round(1.5 * step), centre.y - round(1.5 * step),
                           centre.x + round(1.5 * step), centre.y + round(1.5 * step)))
    blend(shares(dots), SPARES, 1.0, 0.3)
    print(f"layout_picture: {level['spares'].count()} spare cells drawn", flush=True)

    # Mark the named cells, each as a dot of three pixels, or of seven where a few are marked
    if prefix:
        points = marked_cells(def_path, prefix)
        radius = 1.5 if len(points) > 20 else 3.5
        dots = db.Region()
        for x, y in points:
            dots.insert(db.Box(x - round(radius * step), y - round(radius * step), x + round(radius * step),
                               y + round(radius * step)))
        blend(shares(dots), MARKED, 1.0, 0.3)
        print(f"layout_picture: {len(points)} cells marked whose names start with {prefix}", flush=True)

    rows = numpy.clip(numpy.rint(picture), 0, 255).astype(numpy.uint8).reshape(height, width * 3)
    write_png(png_path, width, height, [row.tobytes() for row in rows])
    print(f"layout_picture: wrote {png_path} ({width} x {height} pixels, {os.path.getsize(png_path)} bytes)")


if __name__ == "__main__":
    main()
