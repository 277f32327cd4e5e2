#!/usr/bin/env python3
# Threshold-voltage share of a placed level
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, fail, read_def  # noqa: E402

# Target of the specification
SLVT_SHARE = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

level, build = sys.argv[1], sys.argv[2]
try:
    design = read_def(os.path.join(build, "place.def"))
except LayoutError as error:
    fail(str(error))

# Count by threshold
counts = {"SL": 0, "L": 0, "R": 0}
for name, component in design["components"].items():
    master = component["master"]
    if master.startswith(PHYSICAL) or "_ASAP7_75t_" not in master:
        continue
    flavour = master.rsplit("_", 1)[1]
    if flavour not in counts:
        fail(f"unknown threshold flavour {flavour} of {master}")
    counts[flavour] += 1
total = sum(counts.values())
if not total:
    fail(f"no standard cells in {level}")
share = counts["SL"] / total
print(f"check_cells: {level}, {total} cells: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}", flush=True)
if share > SLVT_SHARE:
    print(f"FAIL: SLVT on {100 * share:.1f}% of cells, specification at most {100 * SLVT_SHARE:.0f}%", flush=True)
    sys.exit(1)
print(f"ok:   SLVT on {100 * share:.1f}% of cells, specification at most {100 * SLVT_SHARE:.0f}%", flush=True)
