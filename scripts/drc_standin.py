#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_standin.py
# Kit DRC deck over the windows no draw read
# ----------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import fcntl
import hashlib
import json
import os
import queue
import re
import shutil
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import klayout.rdb as krdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

UNITS = {"nm": 0.001, "um": 1.0, "mm": 1000.0}
DISTANCE = r"(\d+(?:\.\d+)?)\.(nm|um|mm)\b"


def fail(message):
    print(f"drc_standin: FAIL, {message}", flush=True)
    sys.exit(1)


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


# ----------------------------------------------------------------------
# CPUs
# ----------------------------------------------------------------------

def cpu_list(text):
    cpus = set()
    for part in text.split(","):
        low, _, high = part.strip().partition("-")
        if not low.isdigit() or (high and not high.isdigit()):
            raise ValueError(f"'{text}' is not a CPU list such as 0-3,8")
        cpus.update(range(int(low), int(high or low) + 1))
    return sorted(cpus)


def busy_fractions(cpus):
    def sample():
        times = {}
        for line in open("/proc/stat"):
            fields = line.split()
            if re.fullmatch(r"cpu\d+", fields[0]):
                values = [int(value) for value in fields[1:]]
                times[int(fields[0][3:])] = (sum(values), values[3] + values[4])
        return times

    first = sample()
    time.sleep(0.5)
    second = sample()
    fractions = {}
    for cpu in cpus:
        total = second[cpu][0] - first[cpu][0]
        idle = second[cpu][1] - first[cpu][1]
        fractions[cpu] = 1.0 - idle / total if total else 0.0
    return fractions


# Free CPUs of the affinity
# Each CPU that a run takes is held by a lock file, so that a second run
# started beside it takes other CPUs. The least busy free CPUs are taken
# first. Where too few are free, CPUs held by another run are shared and
# the run says so.
def claim_cpus(allowed, count, lock_dir):
    os.makedirs(lock_dir, exist_ok=True)
    busy = busy_fractions(allowed)
    claimed = []
    held = []
    locks = []
    for cpu in sorted(allowed, key=lambda cpu: (busy[cpu], cpu)):
        if len(claimed) == count:
            break
        handle = open(os.path.join(lock_dir, f"cpu{cpu}.lock"), "w")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            handle.close()
            held.append(cpu)
            continue
        locks.append(handle)
        claimed.append(cpu)
    shared = held[:count - len(claimed)]
    return sorted(claimed), sorted(shared), locks


# One deck run
# The run is pinned to one CPU of the pool, which the kit deck's own eight
# threads then share, and gives it back when it ends.
def run_deck(klayout, deck, gds, lyrdb, log, timeout, cpus):
    cpu = cpus.get()
    try:
        start = time.time()
        command = ["taskset", "-c", str(cpu), klayout, "-b", "-r", deck,
                   "-rd", f"in_gds={gds}", "-rd", f"report_file={lyrdb}"]
        with open(log, "w") as log_file:
            log_file.write(" ".join(command) + "\n")
            log_file.flush()
            try:
                code = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT,
                                      cwd=os.path.dirname(lyrdb), timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                code = None
        return code, time.time() - start, cpu
    finally:
        cpus.put(cpu)


def finished(code, log):
    # The kit deck runs verbose, so only a finished run ends its log with
    # the "Total elapsed:" line.
    return code == 0 and "Total elapsed:" in open(log, errors="replace").read()


# ----------------------------------------------------------------------
# Rules that reach past the margin
# ----------------------------------------------------------------------

# A rule line reaches as far as the sum of its distances, length filters
# aside. A clip cannot judge such a rule. The latch-up rule (ACTIVE.LUP.1)
# grows every device region by 30 um, merges them and asks for a contact
# in each merged group, so its reach is a whole group, which on this die
# is the die. A tile with a 31 um border judges it no better than a clip.
# These rules therefore run once over the whole die, from a deck made of
# the kit deck's own lines: the inputs they read, its helper definitions
# and the rule lines.
def long_reach_rules(deck, margin):
    try:
        if deck.endswith(".lydrc"):
            text = ElementTree.parse(deck).getroot().find("text").text
        else:
            text = open(deck).read()
    except (OSError, ElementTree.ParseError, AttributeError) as error:
        raise drc_windows.WindowError(f"deck {deck} cannot be read as a KLayout DRC script ({error})")
    inputs = {}
    derived = set()
    helpers = []
    rules = []
    block = None
    for line in text.splitlines():
        if block is not None:
            block["lines"].append(line)
            if re.match(r"end\b", line):
                if block["kind"] in ("def", "class", "module"):
                    helpers.append("\n".join(block["lines"]))
                block = None
            elif block["kind"] in ("if", "unless") and ".output(" in line and line_reach(line) > margin:
                raise drc_windows.WindowError(f"deck {deck} has a rule reaching past the margin inside "
                                              f"'{block['lines'][0].strip()}': {line.strip()[:60]}")
            continue
        opening = re.match(r"(def|class|module|if|unless)\b", line)
        if opening:
            block = {"kind": opening.group(1), "lines": [line]}
            continue
        assignment = re.match(r"\s*([a-z_]\w*)\s*=(?!=)\s*(.*)$", line)
        if assignment and ".output(" not in line:
            if re.fullmatch(r"input\(\s*\d+\s*,\s*\d+\s*\)", assignment.group(2).strip()):
                inputs[assignment.group(1)] = line.strip()
            else:
                derived.add(assignment.group(1))
            continue
        output = re.search(r'\.output\(\s*"([^"]*)"\s*,\s*"([^"]*)"', line)
        if not output:
            continue
        reach = line_reach(line)
        if reach <= margin:
            continue
        body = line[:output.start()]
        names = set(re.findall(r"(?<![.\w])([a-z_]\w*)\b(?!\s*\()", body))
        if names & derived:
            raise drc_windows.WindowError(f"rule {output.group(1)} reaches {reach:g} um and reads the derived "
                                          f"layers {', '.join(sorted(names & derived))}, which the whole-die "
                                          "deck does not define")
        rules.append({"name": output.group(1), "label": rule_label(output.group(1), output.group(2)),
                      "line": line.strip(), "layers": sorted(names & set(inputs)), "reach": reach})
    if block is not None:
        raise drc_windows.WindowError(f"deck {deck} has an unclosed '{block['lines'][0].strip()}'")
    return rules, inputs, helpers


def line_reach(line):
    body = re.sub(r"(with|without)_length\([^)]*\)", "", line.split(".output(")[0])
    return sum(float(value) * UNITS[unit] for value, unit in re.findall(DISTANCE, body))


# Growth in steps
# Growing every device region by 30 um at once makes each square overlap
# nearly every other, so the merge time grows with the square of the
# device count, and a clip of dense logic took over an hour. Growth by
# steps that double, merged after each, gives the same union, because a
# rectilinear region grown by a and then by b equals it grown by a + b.
# The deck checks first that the layers of such a line are rectilinear.
def stepped(line, margin):
    def split(match):
        total = round(float(match.group(1)) * UNITS[match.group(2)] * 1000)
        if total <= margin * 1000:
            return match.group(0)
        steps = []
        done = 0
        step = 250
        while done + step < total:
            steps.append(step)
            done += step
            step *= 2
        steps.append(total - done)
        return "".join(f".sized({step}.nm)" for step in steps)

    return re.sub(r"\.sized\(" + DISTANCE + r"\)", split, line)


def write_whole_die_deck(path, source_deck, rules, inputs, helpers, margin):
    layers = sorted({layer for rule in rules for layer in rule["layers"]})
    lines = [f"# Made by scripts/drc_standin.py from {source_deck} for one run",
             "source($in_gds)",
             'report("Rules reaching past the clip margin, over the whole die", $report_file)',
             "flat",
             "threads(1)",
             "verbose(true)",
             ""]
    lines += [inputs[layer] for layer in layers]
    lines.append("")
    lines += helpers
    lines.append("")
    guarded = set()
    for rule in rules:
        if stepped(rule["line"], margin) == rule["line"]:
            continue
        for layer in rule["layers"]:
            if layer not in guarded:
                lines.append(f'raise "{layer} has non-rectilinear shapes, so growth in steps is not exact" '
                             f"unless {layer}.non_rectilinear.is_empty?")
                guarded.add(layer)
    for rule in rules:
        lines.append(stepped(rule["line"], margin))
    with open(path, "w") as deck_file:
        deck_file.write("\n".join(lines) + "\n")
    return layers


# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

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


# Every tap cell removed
# The latch-up rule is met by one contact in a merged group of devices,
# and the logic of this die forms one group, so a copy with the taps of a
# region removed still passes it. Only a copy with no tap cell at all
# breaks it, over the unread windows as over the rest.
def remove_taps(layout):
    count = 0
    for cell in [cell for cell in layout.each_cell() if cell.name.startswith("TAPCELL")]:
        count += len(list(cell.each_parent_inst()))
        layout.delete_cell(cell.cell_index())
    return count


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the GDS the draws were made of")
    parser.add_argument("folders", nargs="+", help="drc folders of the sign-off draws of that GDS")
    parser.add_argument("--out", required=True, help="folder for the window clips, logs and marker databases")
    parser.add_argument("--top", help="top cell, when the GDS has more than one")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="um by which each window is grown for the deck; markers are judged in the window only")
    parser.add_argument("--threads", type=int, default=4,
                        help="CPUs for the whole run, taken from the free CPUs of the process's affinity")
    parser.add_argument("--cpus", help="exactly these CPUs for the whole run (such as 0-3,8), instead of --threads")
    parser.add_argument("--deck", help="DRC deck, by default the kit's deck in FLOW_HOME")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds one deck run may take")
    parser.add_argument("--die", nargs=2, type=float, default=list(drc_windows.DIE), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=list(drc_windows.GRID), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--empty-reason", help="why a pass is right when every window was read")
    parser.add_argument("--plant", nargs=2, type=int, metavar=("COLUMN", "ROW"),
                        help="add an M3 spacing error to this unread window of a copy of the GDS")
    parser.add_argument("--plant-latchup", action="store_true",
                        help="remove every tap cell from a copy of the GDS")
    parser.add_argument("--long-reach-only", action="store_true",
                        help="run only the rules that reach past the margin; the run then always fails")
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
    if shutil.which("taskset") is None:
        fail("taskset is not on PATH")
    if args.threads < 1 or args.margin < 0 or args.timeout <= 0:
        fail("--threads, --margin and --timeout must be positive")

    try:
        long_rules, deck_inputs, deck_helpers = long_reach_rules(deck, args.margin)
    except drc_windows.WindowError as error:
        fail(str(error))

    # CPUs
    allowed = sorted(os.sched_getaffinity(0))
    if args.cpus:
        try:
            cpus = cpu_list(args.cpus)
        except ValueError as error:
            fail(str(error))
        if not set(cpus) <= set(allowed):
            fail(f"--cpus {args.cpus} names CPUs outside this process's affinity "
                 f"({','.join(str(cpu) for cpu in allowed)})")
        shared = []
        source = f"--cpus {args.cpus}"
    else:
        if args.threads > len(allowed):
            fail(f"--threads {args.threads} is more than the {len(allowed)} CPUs of this process's affinity")
        # The lock files stay held until this process ends.
        cpus, shared, cpu_locks = claim_cpus(allowed, args.threads,
                                             os.path.join(tempfile.gettempdir(), "drc_standin_cpus"))
        cpus = sorted(cpus + shared)
        source = f"--threads {args.threads}, free CPUs of the affinity"
    os.sched_setaffinity(0, cpus)
    cpu_pool = queue.Queue()
    for cpu in cpus:
        cpu_pool.put(cpu)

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
          f"{len(cpus)} CPUs ({','.join(str(cpu) for cpu in cpus)}) from {source}", flush=True)
    if shared:
        print(f"drc_standin: note, CPUs {','.join(str(cpu) for cpu in shared)} are held by another stand-in run "
              "and are shared with it", flush=True)
    print(f"drc_standin: {len(long_rules)} rule lines reach past the margin and run over the whole die: "
          + ", ".join(f"{rule['label']} {rule['reach']:g} um" for rule in long_rules), flush=True)

    # Draws
    draws = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=len(cpus)) as pool:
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
    long_names = {rule["name"] for rule in long_rules}
    if not long_names <= deck_rules:
        fail(f"the draws' deck has no rule {', '.join(sorted(long_names - deck_rules))}")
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

    # Planted errors
    tested_gds = os.path.abspath(args.gds)
    if args.plant:
        column, row = args.plant
        if (column, row) not in unread:
            fail(f"window {column},{row} is not one of the unread windows")
        window = kdb.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        footprint = plant_spacing(layout, top, window)
        if footprint is None:
            fail(f"window {column},{row} has no free spot for the planted M3 pair")
        print(f"drc_standin: planted two M3 shapes 12 nm apart at {footprint} in window {column},{row}", flush=True)
    if args.plant_latchup:
        removed = remove_taps(layout)
        if removed == 0:
            fail(f"{args.gds} has no tap cell to remove")
        print(f"drc_standin: removed all {removed} tap cells", flush=True)
    if args.plant or args.plant_latchup:
        tested_gds = os.path.abspath(os.path.join(args.out, "planted.gds"))
        layout.write(tested_gds)
        print(f"drc_standin: copy with the planted errors in {tested_gds}", flush=True)

    # Whole-die deck
    whole = None
    if long_rules:
        base = os.path.join(os.path.abspath(args.out), "whole_die")
        layers = write_whole_die_deck(base + ".drc", deck, long_rules, deck_inputs, deck_helpers, args.margin)
        whole = {"base": base, "deck": base + ".drc", "layers": layers}
        print(f"drc_standin: whole-die deck {base}.drc reads {', '.join(layers)}", flush=True)

    # Window clips
    jobs = []
    if not args.long_reach_only:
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
    # The whole-die run starts first, since it is the longest.
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        futures = {}
        if whole:
            futures[pool.submit(run_deck, klayout, whole["deck"], tested_gds, whole["base"] + ".lyrdb",
                                whole["base"] + ".log", args.timeout, cpu_pool)] = whole
        for job in jobs:
            futures[pool.submit(run_deck, klayout, deck, job["base"] + ".gds", job["base"] + ".lyrdb",
                                job["base"] + ".log", args.timeout, cpu_pool)] = job
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            job["code"], job["seconds"], job["cpu"] = future.result()
            what = "whole-die deck" if job is whole else f"window {job['column']},{job['row']} deck"
            print(f"drc_standin: {what} ended "
                  f"({'time-out' if job['code'] is None else 'exit ' + str(job['code'])}) "
                  f"after {job['seconds']:.1f} s on CPU {job['cpu']}", flush=True)

    # Markers of each window
    # A marker counts in the window that holds its centre. Markers in the
    # margin are dropped, because the clip edges make false ones there and
    # the real ones belong to a neighbouring window. Markers of the rules
    # that reach past the margin are dropped too, since the whole-die run
    # judges those rules.
    problems = []
    judged = collections.Counter()
    margin = collections.Counter()
    clip_long = collections.Counter()
    rule_windows = collections.defaultdict(set)
    for job in jobs:
        job["markers"] = None
        job["halo"] = None
        if job["code"] is None:
            problems.append(f"window {job['column']},{job['row']} deck timed out after {args.timeout:.0f} s")
            continue
        if not finished(job["code"], job["base"] + ".log"):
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
            if name in long_names:
                clip_long[name] += 1
                continue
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

    # Markers of the whole-die run
    # A marker counts in the window of its centre, as in the clips, and
    # every marker is judged, in a window a draw read or not.
    whole_markers = collections.Counter()
    whole_windows = collections.defaultdict(set)
    whole_cells = collections.defaultdict(collections.Counter)
    covered = collections.defaultdict(set)
    if whole:
        report = None
        if whole["code"] is None:
            problems.append(f"whole-die deck timed out after {args.timeout:.0f} s")
        elif not finished(whole["code"], whole["base"] + ".log"):
            problems.append(f"whole-die deck did not finish (exit {whole['code']}, see {whole['base']}.log)")
        else:
            try:
                report, names = load_report(whole["base"] + ".lyrdb")
            except drc_windows.WindowError as error:
                problems.append(str(error))
        if report is not None:
            own_rules = {name for name, _ in names.values()}
            if own_rules != long_names:
                problems.append(f"whole-die deck reported the rules {', '.join(sorted(own_rules))}, "
                                f"not {', '.join(sorted(long_names))}")
            shapes = collections.defaultdict(kdb.Region)
            for item in report.each_item():
                name, description = names[item.category_id()]
                labels.setdefault(name, rule_label(name, description))
                box = marker_box(item)
                if box.empty() or not die.contains(box.center()):
                    problems.append(f"whole-die deck has a {labels[name]} marker with no place on the die")
                    continue
                centre = box.center()
                cell = (min(int(centre.x // width), columns - 1), min(int(centre.y // height), rows - 1))
                whole_markers[name] += 1
                whole_windows[name].add(cell)
                whole_cells[cell][name] += 1
                polygons = [value.polygon() for value in item.each_value() if value.is_polygon()]
                for polygon in polygons or [kdb.DPolygon(box)]:
                    shapes[name].insert(polygon.to_itype(layout.dbu))
            for name, region in shapes.items():
                for column, row in unread:
                    cell_box = kdb.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                    if not kdb.Region(cell_box.to_itype(layout.dbu)).interacting(region).is_empty():
                        covered[name].add((column, row))

    # Window table
    # Markers of the whole-die run are counted in the rules column of the
    # window that holds their centre.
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
            counts = job["markers"] + whole_cells[(job["column"], job["row"])]
            rules = ", ".join(f"{labels[name]} {count}" for name, count in sorted(counts.items(),
                                                                                 key=lambda entry: -entry[1]))
            line += f" {sum(counts.values()):7d} {job['halo']:6d}  {rules}"
        print(line)

    # Whole-die table
    if whole:
        print()
        print(f"{'rule over the whole die':24s} {'reach um':>8s} {'markers':>7s} {'windows':>7s} "
              f"{'unread covered':>14s} {'in clips':>8s} {'in draws':>8s}")
        for name in sorted(long_names):
            reach = max(rule["reach"] for rule in long_rules if rule["name"] == name)
            print(f"{labels.get(name, name):24s} {reach:8g} {whole_markers[name]:7d} {len(whole_windows[name]):7d} "
                  f"{len(covered[name]):14d} {clip_long[name]:8d} {stock.get(name, 0):8d}")

    # Rule table
    judged.update(whole_markers)
    print()
    print(f"{'rule':24s} {'markers':>7s} {'windows':>7s} {'in draws':>8s}")
    for name, count in sorted(judged.items(), key=lambda entry: -entry[1]):
        where = len(whole_windows[name]) if name in long_names else len(rule_windows[name])
        print(f"{labels[name]:24s} {count:7d} {where:7d} {stock.get(name, 0):8d}")

    # Verdict
    elapsed = time.time() - started
    deck_seconds = sum(job["seconds"] for job in jobs)
    halo_total = sum(margin.values())
    halo_new = sum(count for name, count in margin.items() if name not in stock)
    window_total = sum(count for name, count in judged.items() if name not in long_names)
    window_rules = len([name for name in judged if name not in long_names])
    print()
    print(f"drc_standin: {len(jobs)} windows in {elapsed:.0f} s ({deck_seconds:.0f} s of deck runs), "
          f"{window_total} markers in {window_rules} rules, {halo_total} markers in the margins not judged "
          f"({halo_new} of them in rules no draw reported)")
    if whole:
        print(f"drc_standin: whole-die deck in {whole['seconds']:.0f} s, {sum(whole_markers.values())} markers "
              f"of {len(long_names)} rules reaching past the margin, "
              f"{sum(clip_long.values())} markers of those rules in the clips not judged")
    if args.long_reach_only:
        problems.append("the window runs were left out (--long-reach-only), so the unread windows are not judged")
    for name in sorted(name for name in judged if name not in stock):
        if name in long_names:
            where = " ".join(f"{column},{row}" for column, row in sorted(whole_windows[name]))
            problems.append(f"{labels[name]} has {judged[name]} markers over the whole die (windows {where}), "
                            f"covering {len(covered[name])} of the unread windows, "
                            "and no sign-off draw of this GDS reported it")
        else:
            where = " ".join(f"{column},{row}" for column, row in sorted(rule_windows[name]))
            problems.append(f"{labels[name]} has {judged[name]} markers (windows {where}) "
                            f"and no sign-off draw of this GDS reported it")
    if problems:
        for problem in problems:
            print(f"drc_standin: FAIL, {problem}")
        sys.exit(1)
    print(f"drc_standin: PASS, {len(jobs)} unread windows ran the deck, and their {window_total} markers "
          f"lie in {window_rules} rules that the {len(draws)} draws also reported; the {len(long_names)} "
          f"rules reaching past the margin ran over the whole die and gave {sum(whole_markers.values())} markers")


if __name__ == "__main__":
    main()
