#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py
# Die windows covered by sign-off DRC runs
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
parser.add_argument("--die", nargs=2, type=float, default=[233.28, 116.64], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, default=[24, 12], metavar=("COLUMNS", "ROWS"),
                    help="windows across and up the die")
parser.add_argument("--drawn", action="store_true",
                    help="take windows whose deck has not run, from runs stopped once the layouts are written")
parser.add_argument("--cover", action="store_true",
                    help="take the runs in greedy order, each adding the most windows, and drop those adding none")
args = parser.parse_args()

columns, rows = args.grid
total = columns * rows
width = args.die[0] / columns
height = args.die[1] / rows


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


# Windows of each run
# A window is named by the grid cell of its centre, column and row from
# the die's lower left corner.
windows = {}
for folder in args.folders:
    gds_files = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=window_number)
    if not gds_files:
        fail(f"{folder} holds no window GDS")
    cells = set()
    for gds_file in gds_files:
        log_file = gds_file[:-len(".gds")] + ".log"
        if not args.drawn:
            if not os.path.isfile(log_file) or "DECK FINISHED" not in open(log_file, errors="replace").read():
                fail(f"{log_file} does not show a finished deck")
        layout = kdb.Layout()
        try:
            layout.read(gds_file)
        except RuntimeError as error:
            fail(f"{gds_file} cannot be read as GDS ({str(error).splitlines()[0]})")
        top = layout.top_cell()
        if top is None:
            fail(f"{gds_file} has no top cell")

        # A window keeps the die's boundary and the long wires that cross it
        # whole, and clips the rest to the window and its halo. The largest
        # box of a clipped layer is therefore that clip box.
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
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{gds_file} lies off the die")
        cells.add((column, row))
    if len(cells) != len(gds_files):
        fail(f"{folder}: {len(gds_files)} windows fall on {len(cells)} grid cells")
    windows[folder] = cells

# Union run by run
order = list(args.folders)
if args.cover:
    order = []
    left = dict(windows)
    reached = set()
    while left:
        best = max(left, key=lambda folder: len(left[folder] - reached))
        if not left[best] - reached:
            break
        order.append(best)
        reached |= left.pop(best)
    dropped = [folder for folder in args.folders if folder not in order]

union = set()
print(f"{'run':48s} {'windows':>7s} {'new':>4s} {'union':>5s}")
for folder in order:
    new = windows[folder] - union
    union |= windows[folder]
    print(f"{folder:48s} {len(windows[folder]):7d} {len(new):4d} {len(union):5d}")
if args.cover:
    for folder in dropped:
        print(f"{folder:48s} {len(windows[folder]):7d} {0:4d} {len(union):5d}  dropped")

print(f"drc_windows: {len(order)} runs covered {len(union)} of the die's {total} windows "
      f"({100.0 * len(union) / total:.1f} %)")

# Windows no run reached
missing = sorted((column, row) for column in range(columns) for row in range(rows)
                 if (column, row) not in union)
if missing:
    print(f"drc_windows: {len(missing)} windows not reached")
    print(f"{'column':>6s} {'row':>4s} {'x0 um':>8s} {'y0 um':>8s} {'x1 um':>8s} {'y1 um':>8s}")
    for column, row in missing:
        print(f"{column:6d} {row:4d} {column * width:8.2f} {row * height:8.2f} "
              f"{(column + 1) * width:8.2f} {(row + 1) * height:8.2f}")
