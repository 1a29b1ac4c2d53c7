#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_arc_causes.py
# Causes of the port arcs that moved between releases
# ----------------------------------------------------------------------

import argparse
import collections
import re
import statistics
import sys

GROUPS = [
    ("rx_*, tmr_win_start", ("rx_", "tmr_")),
    ("res_ready", ("res_ready",)),
    ("res_*, done_irq", ("res_", "done_irq")),
    ("ring_in_*", ("ring_in_",)),
    ("ring_out_*", ("ring_out_",)),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
    ("rst_n, ring_rst_n", ("rst_n", "ring_rst_n")),
]

ROW = re.compile(r"^  (\S+)\s+(\S+ \S+ \S+(?: \S+)?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+\S+\s+ps$")
ARC = re.compile(r"^(setup_rising|hold_rising|rising_edge) (\S+) (rise_constraint|fall_constraint|cell_rise|cell_fall)"
                 r"(?: (late|early))?$")


class CauseError(Exception):
    pass


def group_of(port):
    for label, prefixes in GROUPS:
        if port.startswith(prefixes):
            return label
    return "other"


def read_liberty_table(path):
    """Timing rows of a compare_liberty table: {(corner, pin, check, edge, clock): change}."""
    rows = {}
    corner = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CauseError(f"{path}: {error.strerror}")
    for line in lines:
        match = re.match(r"^Corner (\w+),", line)
        if match:
            corner = match.group(1)
            continue
        match = ROW.match(line)
        if not match or corner is None:
            continue
        pin, arc, _, _, change = match.groups()
        arc_match = ARC.match(arc)
        if not arc_match:
            continue
        kind, clock, table, copy = arc_match.groups()
        edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
        check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind, copy)
        rows[(corner, pin, check, edge, clock)] = float(change)
    if not rows:
        raise CauseError(f"{path}: no timing arcs found")
    return rows


def read_trace(path):
    """Rows of a scan_port_paths table: {(port, check, edge, clock): row}."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CauseError(f"{path}: {error.strerror}")
    started = False
    for line in lines:
        if line.startswith("port "):
            started = True
            continue
        if started and not line.strip():
            break
        if not started:
            continue
        fields = line.split()
        if len(fields) != 9:
            raise CauseError(f"{path}: cannot read row '{line[:60]}'")
        port, edge, check, clock, pin, data, arc, arrival, cells = fields
        early, late = (float(value) for value in arrival.split("/"))
        rows[(port, check, edge, clock)] = {
            "pin": pin, "flop": pin.rsplit("/", 1)[0], "data": float(data), "arc": float(arc),
            "early": early, "late": late, "cells": [] if cells == "-" else [cell.split(":")[1] for cell in cells.split(",")]}
    if not rows:
        raise CauseError(f"{path}: no trace rows")
    return rows


def read_places(path):
    """Pin centres and cell origins of a DEF, in um."""
    pins, cells = {}, {}
    section = None
    scale = 1000.0
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise CauseError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("PINS", "COMPONENTS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    pins[current] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale,
                                                              int(match.group(3)) / scale)
    if not pins or not cells:
        raise CauseError(f"{path}: no pins or no placed cells")
    return pins, cells


def distance(places, port, flop):
    pins, cells = places
    if port not in pins or flop not in cells:
        return None
    return abs(pins[port][0] - cells[flop][0]) + abs(pins[port][1] - cells[flop][1])


def port_cell(check, cells):
    if not cells:
        return "-"
    return cells[-1] if check in ("late", "early") else cells[0]


def delay_cells(cells):
    return sum(1 for cell in cells if cell.startswith("HB"))


def terms(check, old, new):
    """Change of the arc split into the data path, the flop's clock and the rest (setup, hold or output time)."""
    data = new["data"] - old["data"]
    clock_late = new["late"] - old["late"]
    clock_early = new["early"] - old["early"]
    if check == "setup":
        split = (data, -clock_late)
    elif check == "hold":
        split = (-data, clock_late)
    elif check == "late":
        split = (data, clock_late)
    else:
        split = (data, clock_early)
    return split[0], split[1], (new["arc"] - old["arc"]) - split[0] - split[1]


def features(port, old, new, old_place, new_place):
    """What changed on the data path: delay cells, logic cells, the first flop and its distance."""
    found = []
    before, after = delay_cells(old["cells"]), delay_cells(new["cells"])
    if before != after:
        found.append(f"delay cells {before} to {after}")
    logic_before, logic_after = len(old["cells"]) - before, len(new["cells"]) - after
    if abs(logic_after - logic_before) >= 2:
        found.append(f"logic cells {logic_before} to {logic_after}")
    if old["flop"] != new["flop"]:
        found.append("chain order" if port.startswith("scan_") else "other flop")
    if old_place is not None and new_place is not None and abs(new_place - old_place) > 10:
        found.append(f"distance {old_place:.0f} to {new_place:.0f} um")
    return found or ["wire and load"]


def main_term(data, clock, rest):
    parts = {"data": data, "clock": clock, "time": rest}
    return max(parts, key=lambda key: abs(parts[key]))


def main():
    parser = argparse.ArgumentParser(description="Splits the port arcs that moved between two releases' timing "
                                                 "views into data path, clock and flop terms, from traces of both.")
    parser.add_argument("liberty", help="pin table written by compare_liberty.py --out")
    parser.add_argument("--trace", nargs=3, action="append", required=True, metavar=("CORNER", "OLD", "NEW"),
                        help="scan_port_paths.tcl tables (TRACE_PORTS=all) of both releases at a corner")
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--min-change-ps", type=float, default=20.0)
    parser.add_argument("--out", default=None, help="file for the arc table, which goes to stdout otherwise")
    arguments = parser.parse_args()

    try:
        changes = read_liberty_table(arguments.liberty)
        traces = {corner: (read_trace(old), read_trace(new)) for corner, old, new in arguments.trace}
        places = [read_places(path) for path in arguments.defs]
    except CauseError as error:
        print(f"port_arc_causes: FAIL, {error}")
        return 1

    rows = []
    missing = []
    for (corner, pin, check, edge, clock), change in sorted(changes.items()):
        if abs(change) <= arguments.min_change_ps:
            continue
        if corner not in traces:
            missing.append(f"{corner} has no trace")
            continue
        old_trace, new_trace = traces[corner]
        key = (pin, check, edge, clock)
        if key not in old_trace or key not in new_trace:
            missing.append(f"{corner} {pin} {check} {edge} {clock}")
            continue
        old, new = old_trace[key], new_trace[key]
        data, clock_term, rest = terms(check, old, new)
        old_place = distance(places[0], pin, old["flop"])
        new_place = distance(places[1], pin, new["flop"])
        rows.append({"corner": corner, "group": group_of(pin), "pin": pin, "check": check, "edge": edge,
                     "change": change, "traced": new["arc"] - old["arc"], "data": data, "clock": clock_term,
                     "rest": rest, "cells": (delay_cells(old["cells"]), delay_cells(new["cells"])),
                     "port_cell": (port_cell(check, old["cells"]), port_cell(check, new["cells"])),
                     "distance": (old_place, new_place), "term": main_term(data, clock_term, rest),
                     "features": features(pin, old, new, old_place, new_place)})

    out = open(arguments.out, "w") if arguments.out else sys.stdout
    heading = (f"{'Corner':<6} {'Pin':<18} {'Check':<6} {'Edge':<5} {'Liberty':>8} {'Traced':>8} {'Data':>8} "
               f"{'Clock':>8} {'Time':>7} {'Distance um':>13}  {'Port cell':<41} {'Main':<5} Data path")
    print(heading, file=out)
    for row in rows:
        old_place, new_place = row["distance"]
        place = "-" if old_place is None or new_place is None else f"{old_place:.1f}/{new_place:.1f}"
        print(f"{row['corner']:<6} {row['pin']:<18} {row['check']:<6} {row['edge']:<5} {row['change']:>+8.1f} "
              f"{row['traced']:>+8.1f} {row['data']:>+8.1f} {row['clock']:>+8.1f} {row['rest']:>+7.1f} "
              f"{place:>13}  {row['port_cell'][0] + '/' + row['port_cell'][1]:<41} {row['term']:<5} "
              f"{', '.join(row['features'])}", file=out)
    if out is not sys.stdout:
        out.close()

    print(f"Arcs that moved by more than {arguments.min_change_ps:g} ps, by port group")
    print(f"  {'Group':<20} {'Corner':<6} {'Check':<6} {'Arcs':>5} {'Change':>17} {'Data':>17} {'Clock':>17}  "
          f"Main term; data path")
    summary = collections.defaultdict(list)
    for row in rows:
        summary[(row["group"], row["corner"], row["check"])].append(row)
    order = [label for label, _ in GROUPS] + ["other"]
    for (group, corner, check), chosen in sorted(summary.items(), key=lambda item: (order.index(item[0][0]),
                                                                                  item[0][1], item[0][2])):
        def span(key):
            values = [row[key] for row in chosen]
            return f"{min(values):+.1f} to {max(values):+.1f}"
        terms_seen = collections.Counter(row["term"] for row in chosen)
        seen = collections.Counter(re.sub(r" \d+ to \d+( um)?$", "", item) for row in chosen for item in row["features"])
        text = (", ".join(f"{label} {count}" for label, count in terms_seen.most_common()) + "; "
                + ", ".join(f"{label} {count}" for label, count in seen.most_common()))
        print(f"  {group:<20} {corner:<6} {check:<6} {len(chosen):>5} {span('change'):>17} {span('data'):>17} "
              f"{span('clock'):>17}  {text}")
    worst = max((abs(row["traced"] - row["change"]) for row in rows), default=0.0)
    print(f"Largest gap between the traced and the Liberty change: {worst:.1f} ps")
    if missing:
        print(f"port_arc_causes: FAIL, {len(missing)} moved arcs have no traced path, first {missing[0]}")
        return 1
    print(f"port_arc_causes: PASS, {len(rows)} arcs traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
