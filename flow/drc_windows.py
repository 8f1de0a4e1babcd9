#!/usr/bin/env python3
# Windows of a sampled DRC run

import glob
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = 235

if len(sys.argv) != 2:
    print("usage: drc_windows.py SIGNOFF_DRC_FOLDER", file=sys.stderr)
    sys.exit(2)
folder = sys.argv[1]
paths = glob.glob(os.path.join(folder, "window*.gds"))
if not paths:
    print(f"drc windows: no window*.gds in {folder}", file=sys.stderr)
    sys.exit(1)

# Print each window's box in um, in the order of its index
# A clip keeps the die's boundary and the wires that cross its edge whole, so the box is the
# median of the layers' own boxes, the boundary layer left out.
for path in sorted(paths, key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1))):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"drc windows: {path} has {len(tops)} top cells", file=sys.stderr)
        sys.exit(1)
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        region = db.Region(tops[0].begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox())
    if not boxes:
        print(f"drc windows: {path} holds no shapes", file=sys.stderr)
        sys.exit(1)
    edges = [sorted(getattr(box, side) * layout.dbu for box in boxes) for side in ("left", "bottom", "right", "top")]
    left, bottom, right, top = (values[len(values) // 2] for values in edges)
    print(f"{os.path.basename(path)} {left:.1f} {bottom:.1f} {right:.1f} {top:.1f}")
