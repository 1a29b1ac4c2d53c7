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

DIE = (233.28, 116.64)
GRID = (24, 12)


class WindowError(Exception):
    pass


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


# Windows of one run
# A window is named by the grid cell of its centre, column and row from
# the die's lower left corner.
def folder_windows(folder, die=DIE, grid=GRID, drawn=False):
    columns, rows = grid
    width = die[0] / columns
    height = die[1] / rows
    gds_files = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=window_number)
    if not gds_files:
        raise WindowError(f"{folder} holds no window GDS")
    placed = []
    for gds_file in gds_files:
        log_file = gds_file[:-len(".gds")] + ".log"
        if not drawn:
            if not os.path.isfile(log_file) or "DECK FINISHED" not in open(log_file, errors="replace").read():
                raise WindowError(f"{log_file} does not show a finished deck")
        layout = kdb.Layout()
        try:
            layout.read(gds_file)
        except RuntimeError as error:
            raise WindowError(f"{gds_file} cannot be read as GDS ({str(error).splitlines()[0]})")
        top = layout.top_cell()
        if top is None:
            raise WindowError(f"{gds_file} has no top cell")

        # A window keeps the die's boundary and the long wires that cross it
        # whole, and clips the rest to the window and its halo, so the
        # largest box of a clipped layer is normally that clip box. A cell
        # that crosses the halo can stay whole on its own layers, and on the
        # derivative's die one such cell gave two windows the same largest
        # box. Each clipped layer also votes for the grid cell of its box's
        # centre, and the vote places a window whose largest box another
        # window shares.
        largest = None
        votes = {}
        for layer in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(layer)
            if layer_box.empty() or layer_box.width() > 1.5 * width or layer_box.height() > 1.5 * height:
                continue
            if largest is None or layer_box.area() > largest.area():
                largest = layer_box
            cell = (int(layer_box.center().x // width), int(layer_box.center().y // height))
            count, area = votes.get(cell, (0, 0.0))
            votes[cell] = (count + 1, area + layer_box.area())
        if largest is None:
            raise WindowError(f"{gds_file} gives no window")
        placed.append(((int(largest.center().x // width), int(largest.center().y // height)),
                       max(votes, key=votes.get), gds_file))
    by_box = {}
    for box_cell, _, _ in placed:
        by_box[box_cell] = by_box.get(box_cell, 0) + 1
    cells = set()
    for box_cell, vote_cell, gds_file in placed:
        column, row = box_cell if by_box[box_cell] == 1 else vote_cell
        if not (0 <= column < columns and 0 <= row < rows):
            raise WindowError(f"{gds_file} lies off the die")
        cells.add((column, row))
    if len(cells) != len(gds_files):
        raise WindowError(f"{folder}: {len(gds_files)} windows fall on {len(cells)} grid cells")
    return cells


# Grid cells outside every run
def unread_windows(windows, grid=GRID):
    columns, rows = grid
    union = set().union(*windows.values())
    return sorted((column, row) for column in range(columns) for row in range(rows)
                  if (column, row) not in union)


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=list(DIE), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=list(GRID), metavar=("COLUMNS", "ROWS"),
                        help="windows across and up the die")
    parser.add_argument("--drawn", action="store_true",
                        help="take windows whose deck has not run, from runs stopped once the layouts are written")
    parser.add_argument("--cover", action="store_true",
                        help="take the runs in greedy order, each adding the most windows, and drop those adding none")
    parser.add_argument("--map", action="store_true",
                        help="print how many runs drew each window, as a map of the die with its top row first")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="the placed design, to give each window's logic-cell area and macro share")
    parser.add_argument("--lef", nargs="*", default=[], metavar="LEF",
                        help="the cell and macro LEFs of the masters in --def")
    args = parser.parse_args()

    columns, rows = args.grid
    total = columns * rows
    width = args.die[0] / columns
    height = args.die[1] / rows

    windows = {}
    for folder in args.folders:
        try:
            windows[folder] = folder_windows(folder, args.die, args.grid, args.drawn)
        except WindowError as error:
            fail(str(error))

    # Content of each window
    # Each cell counts in the window of its centre. Taps, fill, decaps and tie
    # cells are not logic; a block master (CLASS BLOCK) is a macro, whose area
    # is shared out over the windows it overlaps.
    logic = {}
    macro = {}
    if args.def_file:
        sizes = {}
        blocks = set()
        for lef_file in args.lef:
            master = None
            for line in open(lef_file, errors="replace"):
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
                elif master and len(fields) >= 2 and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    blocks.add(master)
        units = None
        in_components = False
        placed = 0
        for line in open(args.def_file, errors="replace"):
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if not in_components:
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                continue
            master = match.group(2)
            if master not in sizes:
                fail(f"{args.def_file}: master {master} is in no LEF given")
            w, h = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x0 = int(match.group(3)) / units
            y0 = int(match.group(4)) / units
            placed += 1
            if master in blocks:
                for column in range(columns):
                    for row in range(rows):
                        dx = min(x0 + w, (column + 1) * width) - max(x0, column * width)
                        dy = min(y0 + h, (row + 1) * height) - max(y0, row * height)
                        if dx > 0 and dy > 0:
                            macro[(column, row)] = macro.get((column, row), 0.0) + dx * dy
            elif not re.match(r"(TAPCELL|FILLER|DECAP|TIE)", master):
                key = (int((x0 + w / 2) // width), int((y0 + h / 2) // height))
                logic[key] = logic.get(key, 0.0) + w * h
        if units is None or not in_components or placed == 0:
            fail(f"{args.def_file} gives no placed components")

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
    missing = unread_windows(windows, args.grid)
    if missing:
        print(f"drc_windows: {len(missing)} windows not reached")
        header = f"{'column':>6s} {'row':>4s} {'x0 um':>8s} {'y0 um':>8s} {'x1 um':>8s} {'y1 um':>8s}"
        if args.def_file:
            header += f" {'logic um2':>9s} {'macro %':>7s}"
        print(header)
        for column, row in missing:
            line = (f"{column:6d} {row:4d} {column * width:8.2f} {row * height:8.2f} "
                    f"{(column + 1) * width:8.2f} {(row + 1) * height:8.2f}")
            if args.def_file:
                line += (f" {logic.get((column, row), 0.0):9.2f}"
                         f" {100.0 * macro.get((column, row), 0.0) / (width * height):7.1f}")
            print(line)

    # How often each window was drawn
    if args.map:
        counts = {(column, row): sum((column, row) in cells for cells in windows.values())
                  for column in range(columns) for row in range(rows)}
        print(f"drc_windows: draws of each window over {len(windows)} runs, top row first")
        print("row  " + " ".join(f"{column:3d}" for column in range(columns)))
        for row in reversed(range(rows)):
            print(f"{row:3d}  " + " ".join(f"{counts[(column, row)]:3d}" for column in range(columns)))
        histogram = {}
        for count in counts.values():
            histogram[count] = histogram.get(count, 0) + 1
        print("drc_windows: windows by draws: " +
              ", ".join(f"{count} draws {histogram[count]}" for count in sorted(histogram)))

    # Draws against logic-cell area
    if args.def_file:
        bins = [(0.0, 1.0), (1.0, 20.0), (20.0, 40.0), (40.0, 60.0), (60.0, 1e9)]
        print(f"drc_windows: draws against logic-cell area over {len(windows)} runs")
        print(f"{'logic um2':>12s} {'windows':>7s} {'never drawn':>11s} {'mean draws':>10s}")
        for low, high in bins:
            members = [(column, row) for column in range(columns) for row in range(rows)
                       if low <= logic.get((column, row), 0.0) < high]
            if not members:
                continue
            draws = [sum(cell in cells for cells in windows.values()) for cell in members]
            label = f"{low:.0f}-{high:.0f}" if high < 1e9 else f"{low:.0f}+"
            print(f"{label:>12s} {len(members):7d} {draws.count(0):11d} {sum(draws) / len(draws):10.2f}")


if __name__ == "__main__":
    main()
