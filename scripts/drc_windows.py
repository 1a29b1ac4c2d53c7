#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py
# Die windows covered by sign-off DRC runs
# ----------------------------------------------------------------------

import argparse
import glob
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
parser.add_argument("--die", nargs=2, type=float, default=[233.28, 116.64], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, default=[24, 12], metavar=("COLUMNS", "ROWS"),
                    help="windows across and up the die")
args = parser.parse_args()

columns, rows = args.grid
total = columns * rows


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


# Windows of each run
# A window is named by the grid cell of its centre, column and row from
# the die's lower left corner.
union = set()
for folder in args.folders:
    gds_files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not gds_files:
        fail(f"{folder} holds no window GDS")
    cells = set()
    for gds_file in gds_files:
        log_file = gds_file[:-len(".gds")] + ".log"
        if not os.path.isfile(log_file) or "DECK FINISHED" not in open(log_file).read():
            fail(f"{log_file} does not show a finished deck")
        layout = kdb.Layout()
        layout.read(gds_file)
        top = layout.top_cell()

        # A window keeps the die's boundary and the long wires that cross it
        # whole, and clips the rest to the window and its halo. The largest
        # box of a clipped layer is therefore that clip box.
        width = args.die[0] / columns
        height = args.die[1] / rows
        box = None
        for layer in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(layer)
            if layer_box.empty() or layer_box.width() > 1.5 * width or layer_box.height() > 1.5 * height:
                continue
            if box is None or layer_box.area() > box.area():
                box = layer_box
        if box is None:
            fail(f"{gds_file} gives no window")
        column = int(box.center().x // width)
        row = int(box.center().y // height)
        cells.add((column, row))
    if len(cells) != len(gds_files):
        fail(f"{folder}: {len(gds_files)} windows fall on {len(cells)} grid cells")
    print(f"{folder}: {len(cells)} windows")
    union |= cells

print(f"drc_windows: {len(args.folders)} runs covered {len(union)} of the die's {total} windows "
      f"({100.0 * len(union) / total:.1f} %)")
