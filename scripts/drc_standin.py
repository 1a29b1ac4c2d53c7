#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_standin.py
# Kit DRC deck over the windows no draw read
# ----------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


# Rules that look further than any margin, with their reach in um and the
# layers that the deck's rule reads (nwell, gate, active, nselect,
# pselect). Their markers in a window are judged again in a clip grown by
# the reach, which holds those layers alone so that the deck runs fast.
LONG_REACH = {"ACTIVE.LUP.1": (30.0, [(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)])}


def fail(message):
    print(f"drc_standin: FAIL, {message}", flush=True)
    sys.exit(1)


def count_in_window(report, names, top_name, window, wanted):
    cell = report.cell_by_qname(top_name)
    top_ids = {cell.rdb_id()} if cell else set()
    count = 0
    for item in report.each_item():
        name, description = names[item.category_id()]
        if rule_label(name, description) != wanted or item.cell_id() not in top_ids:
            continue
        box = marker_box(item)
        if box.empty():
            continue
        centre = box.center()
        if window.left <= centre.x < window.right and window.bottom <= centre.y < window.top:
            count += 1
    return count


def rule_label(name, description):
    # One rule of the kit deck is named by blanks and a few have their
    # description joined to the name (a missing comma), so the label is taken
    # from the text before " : " and a doubled name is halved.
    text = name if name.strip() else description
    label = text.split(" : ")[0].strip()
    half = len(label) // 2
    if len(label) % 2 == 0 and label[:half] == label[half:]:
        label = label[:half]
    return label


def marker_box(item):
    box = kdb.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
        elif value.is_text():
            box += value.text().bbox()
    return box


def load_report(path):
    report = krdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        raise drc_windows.WindowError(f"{path} cannot be read as a marker database ({str(error).splitlines()[0]})")
    names = {}
    for category in report.each_category():
        names[category.rdb_id()] = (category.name(), category.description)
    if not names:
        raise drc_windows.WindowError(f"{path} holds no rule categories")
    return report, names


# One sign-off draw
def read_draw(folder, gds_hash, die, grid):
    try:
        record = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
        try:
            inputs = json.load(open(record)).get("inputs", {})
        except (OSError, ValueError) as error:
            raise drc_windows.WindowError(f"{record} cannot be read ({error})")
        if gds_hash not in inputs.values():
            raise drc_windows.WindowError(f"{record} lists no input with the GDS's SHA-256, "
                                          "so the draw is not of this GDS")

        cells = drc_windows.folder_windows(folder, die, grid)

        categories = set()
        markers = collections.Counter()
        labels = {}
        gds_files = sorted(name for name in os.listdir(folder) if name.startswith("window") and name.endswith(".gds"))
        for gds_file in gds_files:
            lyrdb = os.path.join(folder, gds_file[:-len(".gds")] + ".lyrdb")
            if not os.path.isfile(lyrdb):
                raise drc_windows.WindowError(f"{lyrdb} is missing")
            report, names = load_report(lyrdb)
            categories |= {name for name, _ in names.values()}
            for name, description in names.values():
                labels[name] = rule_label(name, description)
            for item in report.each_item():
                markers[names[item.category_id()][0]] += 1
        return {"folder": folder, "cells": cells, "categories": categories, "markers": markers, "labels": labels}
    except drc_windows.WindowError as error:
        return {"folder": folder, "error": str(error)}


# Two M3 shapes closer than M3.S.1 allows
# The pair is placed where no M3 or via to it lies within 0.3 um, nearest
# the window's centre and at least 2 um inside the window.
def plant_spacing(layout, top, window):
    layers = [layout.layer(30, 0), layout.layer(25, 0), layout.layer(35, 0)]
    nearby = kdb.Region()
    for layer in layers:
        nearby.insert(top.begin_shapes_rec_touching(layer, window))
    width, gap, length, keep = 0.040, 0.012, 0.400, 0.3
    inner = window.enlarged(-2.0, -2.0)
    step = 0.25
    spots = []
    x = inner.left
    while x + 2 * width + gap <= inner.right:
        y = inner.bottom
        while y + length <= inner.top:
            spots.append((x, y))
            y += step
        x += step
    centre = window.center()
    spots.sort(key=lambda spot: (spot[0] - centre.x) ** 2 + (spot[1] - centre.y) ** 2)
    for x, y in spots:
        footprint = kdb.DBox(x, y, x + 2 * width + gap, y + length)
        guard = kdb.Region(footprint.enlarged(keep, keep).to_itype(layout.dbu))
        if nearby.interacting(guard).is_empty():
            m3 = top.shapes(layout.layer(30, 0))
            m3.insert(kdb.DBox(x, y, x + width, y + length))
            m3.insert(kdb.DBox(x + width + gap, y, x + 2 * width + gap, y + length))
            return footprint
    return None


# One deck run
def run_deck(klayout, deck, gds, lyrdb, log, timeout):
    start = time.time()
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={lyrdb}"]
    with open(log, "w") as log_file:
        log_file.write(" ".join(command) + "\n")
        log_file.flush()
        try:
            code = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT,
                                  cwd=os.path.dirname(gds), timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the GDS the draws were made of")
    parser.add_argument("folders", nargs="+", help="drc folders of the sign-off draws of that GDS")
    parser.add_argument("--out", required=True, help="folder for the window clips, logs and marker databases")
    parser.add_argument("--top", help="top cell, when the GDS has more than one")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="um by which each window is grown for the deck; markers are judged in the window only")
    parser.add_argument("--threads", type=int, default=4, help="CPUs for the whole run")
    parser.add_argument("--deck", help="DRC deck, by default the kit's deck in FLOW_HOME")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds one window's deck may take")
    parser.add_argument("--die", nargs=2, type=float, default=list(drc_windows.DIE), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=list(drc_windows.GRID), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--empty-reason", help="why a pass is right when every window was read")
    parser.add_argument("--plant", nargs=2, type=int, metavar=("COLUMN", "ROW"),
                        help="add an M3 spacing error to this unread window of a copy of the GDS")
    args = parser.parse_args()

    # Inputs
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} does not exist")
    deck = args.deck
    if deck is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --deck is given")
        deck = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.isfile(deck):
        fail(f"deck {deck} does not exist")
    deck = os.path.abspath(deck)
    klayout = shutil.which("klayout")
    if klayout is None:
        fail("klayout is not on PATH")
    if args.threads < 1 or args.margin < 0 or args.timeout <= 0:
        fail("--threads, --margin and --timeout must be positive")

    # The kit deck asks for 8 threads of its own, so the whole run, deck
    # runs included, is held to the first --threads CPUs this process may use.
    cpus = sorted(os.sched_getaffinity(0))[:args.threads]
    os.sched_setaffinity(0, cpus)

    columns, rows = args.grid
    width = args.die[0] / columns
    height = args.die[1] / rows
    started = time.time()

    digest = hashlib.sha256()
    with open(args.gds, "rb") as gds_file:
        for block in iter(lambda: gds_file.read(1 << 20), b""):
            digest.update(block)
    gds_hash = digest.hexdigest()
    print(f"drc_standin: GDS {args.gds} (SHA-256 {gds_hash[:16]})")
    print(f"drc_standin: deck {deck}, run in place")
    print(f"drc_standin: {len(args.folders)} draws, {args.margin:.2f} um margin, "
          f"{args.threads} CPUs ({','.join(str(cpu) for cpu in cpus)})", flush=True)

    # Draws
    draws = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(read_draw, folder, gds_hash, args.die, args.grid) for folder in args.folders]
        for job in jobs:
            draws.append(job.result())
    for draw in draws:
        if "error" in draw:
            fail(draw["error"])
    deck_rules = draws[0]["categories"]
    for draw in draws:
        if draw["categories"] != deck_rules:
            fail(f"{draw['folder']} ran a deck with other rules than {draws[0]['folder']}")
    stock = collections.Counter()
    labels = {}
    for draw in draws:
        stock.update(draw["markers"])
        labels.update(draw["labels"])
    windows = {draw["folder"]: draw["cells"] for draw in draws}
    unread = drc_windows.unread_windows(windows, args.grid)
    read_count = columns * rows - len(unread)
    print(f"drc_standin: the draws read {read_count} of {columns * rows} windows and reported "
          f"{len(stock)} of the deck's {len(deck_rules)} rules", flush=True)

    if not unread:
        if args.empty_reason:
            print(f"drc_standin: PASS, every window was read by a draw, so none was run ({args.empty_reason})")
            return
        fail("every window was read by a draw, and no --empty-reason says why a pass with no run is right")

    # Layout
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read as GDS ({str(error).splitlines()[0]})")
    if args.top:
        if not layout.has_cell(args.top):
            fail(f"{args.gds} has no cell {args.top}")
        top = layout.cell(args.top)
    else:
        if len(layout.top_cells()) != 1:
            fail(f"{args.gds} has {len(layout.top_cells())} top cells, so --top must name one")
        top = layout.top_cell()
    die = kdb.DBox(0, 0, args.die[0], args.die[1])
    if top.dbbox() != die:
        fail(f"cell {top.name} spans {top.dbbox()}, not the die {die}")

    shutil.rmtree(os.path.join(args.out, "windows"), ignore_errors=True)
    os.makedirs(os.path.join(args.out, "windows"))

    planted = None
    if args.plant:
        column, row = args.plant
        if (column, row) not in unread:
            fail(f"window {column},{row} is not one of the unread windows")
        window = kdb.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        footprint = plant_spacing(layout, top, window)
        if footprint is None:
            fail(f"window {column},{row} has no free spot for the planted M3 pair")
        planted = os.path.join(args.out, "planted.gds")
        layout.write(planted)
        print(f"drc_standin: planted two M3 shapes 12 nm apart at {footprint} in window {column},{row}, "
              f"copy in {planted}", flush=True)

    # Window clips
    jobs = []
    for column, row in unread:
        window = kdb.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        name = f"c{column:02d}_r{row:02d}"
        base = os.path.join(os.path.abspath(args.out), "windows", name)
        clip_index = layout.clip(top.cell_index(), window.enlarged(args.margin, args.margin))
        clip = kdb.Layout()
        clip.dbu = layout.dbu
        clip_top = clip.create_cell(top.name)
        clip_top.copy_tree(layout.cell(clip_index))
        clip_top.flatten(True)
        clip.write(base + ".gds")
        layout.prune_cell(clip_index, -1)
        jobs.append({"column": column, "row": row, "window": window, "base": base})

    # Deck runs
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_deck, klayout, deck, job["base"] + ".gds", job["base"] + ".lyrdb",
                               job["base"] + ".log", args.timeout): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            job["code"], job["seconds"] = future.result()
            print(f"drc_standin: window {job['column']},{job['row']} deck ended "
                  f"({'time-out' if job['code'] is None else 'exit ' + str(job['code'])}) "
                  f"after {job['seconds']:.1f} s", flush=True)

    # Markers of each window
    # A marker counts in the window that holds its centre. Markers in the
    # margin are dropped, because the clip edges make false ones there and
    # the real ones belong to a neighbouring window. The latch-up rule
    # (ACTIVE.LUP.1, 30 um) reaches past the margin, so a clip can show false
    # markers of it, which the long-reach pass below judges again.
    problems = []
    judged = collections.Counter()
    margin = collections.Counter()
    rule_windows = collections.defaultdict(set)
    for job in jobs:
        job["markers"] = None
        job["halo"] = None
        if job["code"] is None:
            problems.append(f"window {job['column']},{job['row']} deck timed out after {args.timeout:.0f} s")
            continue
        # The kit deck runs verbose, so only a finished run ends its log with
        # the "Total elapsed:" line.
        log_text = open(job["base"] + ".log", errors="replace").read()
        if job["code"] != 0 or "Total elapsed:" not in log_text:
            problems.append(f"window {job['column']},{job['row']} deck did not finish "
                            f"(exit {job['code']}, see {job['base']}.log)")
            continue
        try:
            report, names = load_report(job["base"] + ".lyrdb")
        except drc_windows.WindowError as error:
            problems.append(str(error))
            continue
        own_rules = {name for name, _ in names.values()}
        if own_rules != deck_rules:
            problems.append(f"window {job['column']},{job['row']} deck ran {len(own_rules)} rules, "
                            f"the draws' deck {len(deck_rules)}")
            continue
        top_ids = {report.cell_by_qname(top.name).rdb_id()} if report.cell_by_qname(top.name) else set()
        markers = collections.Counter()
        halo = 0
        for item in report.each_item():
            name, description = names[item.category_id()]
            labels.setdefault(name, rule_label(name, description))
            box = marker_box(item)
            if box.empty() or item.cell_id() not in top_ids:
                problems.append(f"window {job['column']},{job['row']} has a {labels[name]} marker "
                                "with no place in the top cell")
                continue
            centre = box.center()
            window = job["window"]
            if window.left <= centre.x < window.right and window.bottom <= centre.y < window.top:
                markers[name] += 1
            else:
                halo += 1
                margin[name] += 1
        job["markers"] = markers
        job["halo"] = halo
        judged.update(markers)
        for name in markers:
            rule_windows[name].add((job["column"], job["row"]))

    # Long-reach rules
    # A rule that no draw reported and that looks past the margin is run
    # again on each window where it showed, in a clip grown by its reach
    # that holds only the layers the rule reads, and the window takes the
    # count of that run.
    reach_layout = layout
    reach_runs = []
    for name in sorted(judged):
        label = labels[name]
        if name in stock or label not in LONG_REACH:
            continue
        reach, layers = LONG_REACH[label]
        for column, row in sorted(rule_windows[name]):
            window = kdb.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            base = os.path.join(os.path.abspath(args.out), "windows", f"c{column:02d}_r{row:02d}_reach")
            clip_index = reach_layout.clip(top.cell_index(), window.enlarged(reach + args.margin, reach + args.margin))
            clip = kdb.Layout()
            clip.dbu = reach_layout.dbu
            clip_top = clip.create_cell(top.name)
            clip_top.copy_tree(reach_layout.cell(clip_index))
            clip_top.flatten(True)
            for layer_index in list(clip.layer_indexes()):
                info = clip.get_info(layer_index)
                if (info.layer, info.datatype) not in layers:
                    clip.clear_layer(layer_index)
            clip.write(base + ".gds")
            reach_layout.prune_cell(clip_index, -1)
            reach_runs.append({"name": name, "label": label, "column": column, "row": row,
                               "window": window, "base": base, "reach": reach})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_deck, klayout, deck, run["base"] + ".gds", run["base"] + ".lyrdb",
                               run["base"] + ".log", args.timeout): run for run in reach_runs}
        for future in concurrent.futures.as_completed(futures):
            run = futures[future]
            code, seconds = future.result()
            log_text = open(run["base"] + ".log", errors="replace").read()
            if code != 0 or "Total elapsed:" not in log_text:
                problems.append(f"window {run['column']},{run['row']} {run['label']} run with a {run['reach']:.0f} um "
                                f"reach did not finish (see {run['base']}.log)")
                continue
            try:
                report, names = load_report(run["base"] + ".lyrdb")
            except drc_windows.WindowError as error:
                problems.append(str(error))
                continue
            count = count_in_window(report, names, top.name, run["window"], run["label"])
            print(f"drc_standin: window {run['column']},{run['row']} {run['label']} with a {run['reach']:.0f} um "
                  f"reach: {count} markers (against {next(job['markers'][run['name']] for job in jobs if (job['column'], job['row']) == (run['column'], run['row']))} "
                  f"with the margin), {seconds:.1f} s", flush=True)
            for job in jobs:
                if (job["column"], job["row"]) == (run["column"], run["row"]):
                    judged[run["name"]] += count - job["markers"][run["name"]]
                    job["markers"][run["name"]] = count
                    if count == 0:
                        del job["markers"][run["name"]]
                        rule_windows[run["name"]].discard((run["column"], run["row"]))
    for name in [name for name, count in judged.items() if count == 0]:
        del judged[name]

    # Window table
    print()
    print(f"{'column':>6s} {'row':>4s} {'x0 um':>8s} {'y0 um':>8s} {'x1 um':>8s} {'y1 um':>8s} "
          f"{'deck s':>7s} {'markers':>7s} {'margin':>6s}  rules")
    for job in jobs:
        window = job["window"]
        line = (f"{job['column']:6d} {job['row']:4d} {window.left:8.2f} {window.bottom:8.2f} "
                f"{window.right:8.2f} {window.top:8.2f} {job['seconds']:7.1f}")
        if job["markers"] is None:
            line += f" {'-':>7s} {'-':>6s}  not judged"
        else:
            rules = ", ".join(f"{labels[name]} {count}" for name, count in sorted(job["markers"].items(),
                                                                                 key=lambda entry: -entry[1]))
            line += f" {sum(job['markers'].values()):7d} {job['halo']:6d}  {rules}"
        print(line)

    # Rule table
    print()
    print(f"{'rule':24s} {'markers':>7s} {'windows':>7s} {'in draws':>8s}")
    for name, count in sorted(judged.items(), key=lambda entry: -entry[1]):
        print(f"{labels[name]:24s} {count:7d} {len(rule_windows[name]):7d} {stock.get(name, 0):8d}")

    # Verdict
    elapsed = time.time() - started
    deck_seconds = sum(job["seconds"] for job in jobs)
    halo_total = sum(margin.values())
    halo_new = sum(count for name, count in margin.items() if name not in stock)
    print()
    print(f"drc_standin: {len(jobs)} windows in {elapsed:.0f} s ({deck_seconds:.0f} s of deck runs), "
          f"{sum(judged.values())} markers in {len(judged)} rules, {halo_total} markers in the margins not judged "
          f"({halo_new} of them in rules no draw reported)")
    new_rules = sorted(name for name in judged if name not in stock)
    for name in new_rules:
        where = " ".join(f"{column},{row}" for column, row in sorted(rule_windows[name]))
        problems.append(f"{labels[name]} has {judged[name]} markers (windows {where}) "
                        f"and no sign-off draw of this GDS reported it")
    if problems:
        for problem in problems:
            print(f"drc_standin: FAIL, {problem}")
        sys.exit(1)
    print(f"drc_standin: PASS, {len(jobs)} unread windows ran the deck, and their {sum(judged.values())} markers "
          f"lie in {len(judged)} rules that the {len(draws)} draws also reported")


if __name__ == "__main__":
    main()
