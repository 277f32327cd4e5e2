# Layout stream from the final DEF
import os
import re
import sys

import klayout.db as db

level, def_file, gds_file = sys.argv[1:4]
partition_gds = sys.argv[4:]
platform = os.environ["PLATFORM_DIR"]

# Technology with its layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Abstracts for the DEF, layouts for every cell
macros = {
    "cipher_engine": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
    "session_dispatch": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"],
    "crypto_tile": [],
}[level]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
for gds in partition_gds:
    name = os.path.splitext(os.path.basename(gds))[0]
    lef_files.append(os.path.join(os.path.dirname(gds), f"{name}.lef"))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
                             for vt in ("R", "L", "SL")] + partition_gds
lefdef.macro_resolution_mode = 0

# Read and write
print(f"gds: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fill each partition from its own stream, which the reader leaves empty behind the partition's abstract
for gds in partition_gds:
    source = db.Layout()
    source.read(gds)
    name = source.top_cell().name
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds: no instance of {name} in {def_file}")
    if target.is_empty():
        target.copy_tree(source.top_cell())
        print(f"gds: {name} filled from {gds}", flush=True)
# Place partitions by their outlines
# The reader orients a partition about its cell while that is still empty, so a flipped one lands a whole width
# off. Each partition is placed again so that its outline's lower left corner sits at the DEF location.
with open(def_file) as stream:
    text = stream.read()
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
placements = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.MULTILINE)
outlines = {}
for gds in partition_gds:
    name = os.path.splitext(os.path.basename(gds))[0]
    with open(os.path.join(os.path.dirname(gds), f"{name}.lef")) as stream:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read()).groups()
    outlines[name] = db.DBox(0, 0, float(width), float(height))
expected = {}
for instance, master, x, y, orientation in placements:
    if master not in outlines:
        continue
    rotation = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}[orientation]
    turned = outlines[master].transformed(db.DTrans(rotation))
    corner = db.DVector(int(x) / def_units - turned.left, int(y) / def_units - turned.bottom)
    expected.setdefault(master, []).append(db.DTrans(rotation, corner))
for master, wanted in expected.items():
    placed = [item for item in top.each_inst() if item.cell.name == master]
    if len(placed) != len(wanted):
        sys.exit(f"gds: {len(placed)} instances of {master} in the layout, {len(wanted)} in {def_file}")
    cell_index = placed[0].cell_index
    for item in placed:
        item.delete()
    for trans in wanted:
        top.insert(db.DCellInstArray(cell_index, trans))
    print(f"gds: {len(wanted)} instances of {master} placed by their outlines", flush=True)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
# The SRAM models have no layout at any level, inside partitions too
sram_models = ("fakeram", "fakeregfile")
without_layout = [name for name in empty if not name.startswith(sram_models)]
if without_layout:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(without_layout)[:20])}")
os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {layout.cells()} cells, top {top.name}", flush=True)
