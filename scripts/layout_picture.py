#!/usr/bin/env python3
# Layout picture of a level

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py DEF PNG WIDTH_PIXELS")
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

    # Read the layout with the technology and cell abstracts
    lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")))
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    if len(lef_files) < 4:
        sys.exit(f"layout_picture: LEF files missing under {platform}/lef")

    # Add the abstracts of the partitions that a top places, from their folders beside its own
    with open(def_path) as handle:
        design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), None)
    if design is None:
        sys.exit(f"layout_picture: no DESIGN line in {def_path}")
    build = os.path.dirname(os.path.dirname(os.path.abspath(def_path)))
    for lef in sorted(glob.glob(os.path.join(build, "*", "views", "*.lef"))):
        name = os.path.splitext(os.path.basename(lef))[0]
        if name != design and os.path.basename(os.path.dirname(os.path.dirname(lef))) == name:
            lef_files.append(lef)
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1
    print(f"layout_picture: reading {def_path} with {len(lef_files)} LEF files", flush=True)
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.zoom_fit()

    # Draw and save
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png_path, width, height)
    print(f"layout_picture: wrote {png_path} ({width} x {height} pixels, {os.path.getsize(png_path)} bytes)")


if __name__ == "__main__":
    main()
