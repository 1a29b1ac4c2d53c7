#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_liberty.py
# Port arcs of two Liberty views of the block
# ----------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import re
import sys

# Port groups in print order
GROUPS = [
    ("rx_*, tmr_win_start", ["rx_*", "tmr_*"]),
    ("res_*, done_irq", ["res_*", "done_irq"]),
    ("ring_in_*, ring_out_*", ["ring_in_*", "ring_out_*"]),
    ("scan_*", ["scan_*"]),
    ("clk", ["clk"]),
    ("ring_clk", ["ring_clk"]),
    ("rst_n", ["rst_n"]),
    ("ring_rst_n", ["ring_rst_n"]),
]

KINDS = ["setup", "hold", "clock to output, late", "clock to output, early", "output transition",
         "clock tree", "pulse width, period", "capacitance", "limit"]

TABLES = ["rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"]

PIN_NUMBERS = ["capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance"]

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "punct"):
            tokens.append((kind, value, line))
        elif kind == "string":
            tokens.append(("string", value[1:-1], line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    tokens = tokenize(text, path)
    index = 0

    def peek(offset=0):
        spot = index + offset
        return tokens[spot] if spot < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def expect(value):
        nonlocal index
        kind, found, line = peek()
        if found != value or kind != "punct":
            raise LibertyError(f"{path}:{line}: expected '{value}', found '{found or 'end of file'}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while peek()[1] != ")" or peek()[0] != "punct":
            kind, value, line = peek()
            if kind == "end":
                raise LibertyError(f"{path}:{line}: unclosed '('")
            if kind != "punct":
                values.append(value)
            elif value not in (",",):
                raise LibertyError(f"{path}:{line}: unexpected '{value}' in an argument list")
            index += 1
        expect(")")
        return values

    def body(group):
        nonlocal index
        while True:
            kind, name, line = peek()
            if kind == "end":
                raise LibertyError(f"{path}:{group.line}: group {group.kind} is not closed")
            if kind == "punct" and name == "}":
                index += 1
                return
            if kind == "punct" and name == ";":
                index += 1
                continue
            if kind not in ("word", "string"):
                raise LibertyError(f"{path}:{line}: unexpected '{name}'")
            index += 1
            following = peek()
            if following[0] == "end":
                raise LibertyError(f"{path}:{line}: the file ends inside group {group.kind}")
            if following[1] == ":" and following[0] == "punct":
                index += 1
                parts = []
                while True:
                    kind, value, value_line = peek()
                    if kind == "end":
                        raise LibertyError(f"{path}:{line}: attribute {name} has no end")
                    if kind == "punct" and value in (";", "}"):
                        break
                    if parts and value_line != line:
                        break
                    if kind == "punct":
                        raise LibertyError(f"{path}:{value_line}: unexpected '{value}' in attribute {name}")
                    parts.append(value)
                    index += 1
                if not parts:
                    raise LibertyError(f"{path}:{line}: attribute {name} has no value")
                group.simple[name] = " ".join(parts)
            elif following[1] == "(" and following[0] == "punct":
                values = arguments()
                if peek()[1] == "{" and peek()[0] == "punct":
                    index += 1
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"{path}:{line}: '{name}' is neither an attribute nor a group")

    kind, name, line = peek()
    if name != "library":
        raise LibertyError(f"{path}:{line}: the file does not start with a library group")
    index += 1
    library = Group("library", arguments(), line)
    expect("{")
    body(library)
    if index != len(tokens):
        raise LibertyError(f"{path}:{peek()[2]}: text after the library group")
    return library


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{path}:{line}: not a list of numbers: {text[:40]!r}")


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        spots = [interval(self.indices[0], point[self.variables[0]])]
        if len(self.variables) == 2:
            spots.append(interval(self.indices[1], point[self.variables[1]]))
        else:
            spots.append((0, 0, 0.0))
        (row, next_row, row_share), (column, next_column, column_share) = spots
        low = self.values[row][column] + (self.values[row][next_column] - self.values[row][column]) * column_share
        high = (self.values[next_row][column]
                + (self.values[next_row][next_column] - self.values[next_row][column]) * column_share)
        return low + (high - low) * row_share

    def grid(self):
        if not self.variables:
            yield {}
            return
        second = self.indices[1] if len(self.variables) == 2 else [None]
        for first in self.indices[0]:
            for other in second:
                point = {self.variables[0]: first}
                if other is not None:
                    point[self.variables[1]] = other
                yield point


def interval(index, value):
    """Bracketing entries and share; outside the index the end segment is extended."""
    if len(index) == 1:
        return 0, 0, 0.0
    spot = 0
    while spot < len(index) - 2 and value > index[spot + 1]:
        spot += 1
    width = index[spot + 1] - index[spot]
    return spot, spot + 1, (value - index[spot]) / width if width else 0.0


def read_table(group, templates, scale, cap_scale, path):
    template = group.args[0] if group.args else "scalar"
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
        indices = list(indices)
    else:
        raise LibertyError(f"{path}:{group.line}: table {group.kind} names an unknown template {template}")
    for number in range(len(variables)):
        override = group.complex.get(f"index_{number + 1}")
        if override:
            indices[number] = numbers(" ".join(override[0]), path, group.line)
    rows = group.complex.get("values")
    if not rows:
        raise LibertyError(f"{path}:{group.line}: table {group.kind} has no values")
    values = [numbers(row, path, group.line) for row in rows[0]]
    if variables and len(variables) == 1 and len(values) == 1:
        values = [[value] for value in values[0]]
    shape = [len(indices[0]) if variables else 1, len(indices[1]) if len(variables) == 2 else 1]
    if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
        raise LibertyError(f"{path}:{group.line}: table {group.kind} does not match the {shape[0]} x {shape[1]} "
                           f"of template {template}")
    indices = [[value * (cap_scale if "capacitance" in variable else scale) for value in index]
               for variable, index in zip(variables, indices)]
    return Table(variables, indices, [[value * scale for value in row] for row in values])


# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

class View:
    def __init__(self, path, cell_name):
        self.path = path
        try:
            with open(path, "rb") as handle:
                self.digest = hashlib.sha256(handle.read()).hexdigest()[:12]
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}")
        library = parse(path)
        self.name = library.args[0] if library.args else "?"
        self.nominal = {key: library.simple.get(key) for key in ("nom_process", "nom_voltage", "nom_temperature")}
        self.time_scale = time_scale(library, path)
        self.cap_scale = cap_scale(library, path)

        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = []
            indices = []
            for number in (1, 2, 3):
                variable = template.simple.get(f"variable_{number}")
                if variable is None:
                    break
                index = template.complex.get(f"index_{number}")
                if not index:
                    raise LibertyError(f"{path}:{template.line}: template {template.args[0]} has no index_{number}")
                variables.append(variable)
                indices.append(numbers(" ".join(index[0]), path, template.line))
            if len(variables) > 2:
                raise LibertyError(f"{path}:{template.line}: three-variable tables are not compared")
            self.templates[template.args[0]] = (variables, indices)

        cells = library.children("cell")
        if cell_name:
            cells = [cell for cell in cells if cell.args and cell.args[0] == cell_name]
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells match, name one with --cell")
        self.cell = cells[0].args[0]
        self.area = cells[0].simple.get("area")

        self.pins = {}
        for group in cells[0].children("pin", "bus", "bundle"):
            members = group.children("pin") if group.kind != "pin" else [group]
            inherited = group.simple if group.kind != "pin" else {}
            shared = group.children("timing") if group.kind != "pin" else []
            for member in members:
                for name in member.args:
                    if name in self.pins:
                        raise LibertyError(f"{path}:{member.line}: pin {name} is given twice")
                    self.pins[name] = self.read_pin(member, inherited, shared)

    def read_pin(self, group, inherited, shared):
        attributes = dict(inherited)
        attributes.pop("bus_type", None)
        attributes.update(group.simple)
        pin = {"direction": attributes.get("direction", "?"), "numbers": {}, "arcs": {}, "text": {}}
        for key, value in attributes.items():
            if key in PIN_NUMBERS:
                try:
                    scale = self.time_scale if key == "max_transition" else self.cap_scale
                    pin["numbers"][key] = float(value) * scale
                except ValueError:
                    raise LibertyError(f"{self.path}:{group.line}: {key} is not a number")
            elif key != "direction":
                pin["text"][key] = value

        # The router writes an early copy of each clock-to-output arc and
        # marks it with an sdf_cond, so the condition names the copy.
        for timing in shared + group.children("timing"):
            related = timing.simple.get("related_pin", "").split() or ["-"]
            timing_type = timing.simple.get("timing_type", "combinational")
            condition = timing.simple.get("sdf_cond") or timing.simple.get("when")
            copy = "early" if condition else "late"
            for clock in related:
                for table in timing.groups:
                    if table.kind not in TABLES:
                        continue
                    key = (clock, timing_type, copy, table.kind)
                    if key in pin["arcs"]:
                        raise LibertyError(f"{self.path}:{table.line}: arc {' '.join(key)} is given twice")
                    pin["arcs"][key] = read_table(table, self.templates, self.time_scale, self.cap_scale, self.path)
        return pin


def time_scale(library, path):
    unit = library.simple.get("time_unit", "1ns").replace(" ", "").lower()
    if unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time_unit {unit} is not known")
    return TIME_UNITS[unit]


def cap_scale(library, path):
    unit = library.complex.get("capacitive_load_unit")
    if not unit or len(unit[0]) != 2:
        raise LibertyError(f"{path}: no capacitive_load_unit")
    amount, name = unit[0]
    if name.lower() not in CAP_UNITS:
        raise LibertyError(f"{path}: capacitive_load_unit {name} is not known")
    return float(amount) * CAP_UNITS[name.lower()]


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def group_of(pin):
    for label, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return label
    return "other"


def kind_of(timing_type, copy, table):
    if timing_type.startswith(("setup", "recovery")):
        return "setup"
    if timing_type.startswith(("hold", "removal")):
        return "hold"
    if timing_type.endswith("clock_tree_path"):
        return "clock tree"
    if timing_type in ("min_pulse_width", "minimum_period"):
        return "pulse width, period"
    if table.endswith("transition"):
        return "output transition"
    return f"clock to output, {copy}"


def arc_label(key):
    clock, timing_type, copy, table = key
    label = f"{timing_type} {table}" if clock == "-" else f"{timing_type} {clock} {table}"
    if timing_type in ("rising_edge", "falling_edge"):
        label += f" {copy}"
    return label


def point_of(arguments):
    slew = arguments.slew_ps
    return {"related_pin_transition": slew, "constrained_pin_transition": slew,
            "input_net_transition": slew, "input_transition_time": slew,
            "total_output_net_capacitance": arguments.load_ff}


def evaluate(table, point, path, pin):
    for variable in table.variables:
        if variable not in point:
            raise LibertyError(f"{path}: pin {pin} has a table over {variable}, which is not compared")
    return table.at(point)


def compare(old, new, arguments):
    """Rows (group, pin, label, kind, old, new, change, grid change) and the mismatches."""
    rows = []
    missing = []
    notes = []
    point = point_of(arguments)

    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        if old.nominal[key] != new.nominal[key]:
            missing.append(f"{key} {old.nominal[key]} against {new.nominal[key]}")
    if old.cell != new.cell and not arguments.cells:
        missing.append(f"cell {old.cell} against {new.cell}")
    if old.area != new.area:
        notes.append(f"cell area {old.area} against {new.area}")

    for pin in sorted(set(old.pins) | set(new.pins)):
        if pin not in new.pins:
            missing.append(f"pin {pin} only in {old.path}")
            continue
        if pin not in old.pins:
            missing.append(f"pin {pin} only in {new.path}")
            continue
        before, after = old.pins[pin], new.pins[pin]
        group = group_of(pin)
        if before["direction"] != after["direction"]:
            missing.append(f"pin {pin} is {before['direction']} in one view and {after['direction']} in the other")

        for key in PIN_NUMBERS:
            if key in before["numbers"] and key in after["numbers"]:
                first, second = before["numbers"][key], after["numbers"][key]
                kind = "capacitance" if key.endswith("capacitance") and not key.startswith("max") else "limit"
                rows.append((group, pin, key, kind, first, second, second - first, None))
            elif key in before["numbers"] or key in after["numbers"]:
                missing.append(f"pin {pin}: {key} in one view only")

        for key in sorted(set(before["text"]) | set(after["text"])):
            if before["text"].get(key) != after["text"].get(key):
                notes.append(f"pin {pin}: {key} {before['text'].get(key, '(none)')} against "
                             f"{after['text'].get(key, '(none)')}")

        for key in sorted(set(before["arcs"]) | set(after["arcs"])):
            if key not in after["arcs"] or key not in before["arcs"]:
                where = old.path if key in before["arcs"] else new.path
                missing.append(f"pin {pin}: arc {arc_label(key)} only in {where}")
                continue
            first_table, second_table = before["arcs"][key], after["arcs"][key]
            first = evaluate(first_table, point, old.path, pin)
            second = evaluate(second_table, point, new.path, pin)
            changes = [evaluate(second_table, spot, new.path, pin) - first_table.at(spot)
                       for spot in first_table.grid()]
            worst = max(changes, key=abs)
            rows.append((group, pin, arc_label(key), kind_of(*key[1:]), first, second, second - first, worst))
    return rows, missing, notes


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def unit_of(kind):
    return "fF" if kind == "capacitance" else "ps"


def limit_unit(label):
    return "fF" if label == "max_capacitance" else "ps"


def format_number(value):
    return "-" if value is None else f"{value:.2f}"


def print_rows(rows, labels, out):
    width = max([len(row[1]) for row in rows] + [4])
    arc_width = max([len(row[2]) for row in rows] + [3])
    heading = (f"  {'Pin':<{width}}  {'Arc':<{arc_width}}  {labels[0]:>9}  {labels[1]:>9}  {'Change':>9}"
               f"  {'Grid':>9}  Unit")
    for label, _ in GROUPS + [("other", [])]:
        chosen = [row for row in rows if row[0] == label]
        if not chosen:
            continue
        print(f"\nGroup {label}", file=out)
        print(heading, file=out)
        for _, pin, arc, kind, first, second, change, grid in chosen:
            unit = limit_unit(arc) if kind == "limit" else unit_of(kind)
            print(f"  {pin:<{width}}  {arc:<{arc_width}}  {format_number(first):>9}  {format_number(second):>9}"
                  f"  {change:>+9.2f}  {format_number(grid) if grid is None else f'{grid:+.2f}':>9}  {unit}",
                  file=out)
        worst = max(chosen, key=lambda row: abs(row[6]) if row[3] not in ("capacitance", "limit") else -1)
        if worst[3] not in ("capacitance", "limit"):
            print(f"  worst timing change {worst[6]:+.2f} ps, {worst[1]} {worst[2]}", file=out)


def worst_by_group(rows):
    table = {}
    for group, pin, arc, kind, first, second, change, grid in rows:
        slot = table.setdefault((group, kind), [None, None, 0])
        slot[2] += 1
        if slot[0] is None or abs(change) > abs(slot[0][6]):
            slot[0] = (group, pin, arc, kind, first, second, change, grid)
        if grid is not None and (slot[1] is None or abs(grid) > abs(slot[1])):
            slot[1] = grid
    return table


def print_summary(corner, rows, out):
    table = worst_by_group(rows)
    print(f"\nWorst change by port group, {corner}", file=out)
    print(f"  {'Group':<22}  {'Kind':<23}  {'Rows':>5}  {'Change':>9}  {'Grid':>9}  Unit  Where", file=out)
    for label, _ in GROUPS + [("other", [])]:
        for kind in KINDS:
            if (label, kind) not in table:
                continue
            worst, grid, count = table[(label, kind)]
            unit = limit_unit(worst[2]) if kind == "limit" else unit_of(kind)
            grid_text = "-" if grid is None else f"{grid:+.2f}"
            print(f"  {label:<22}  {kind:<23}  {count:>5}  {worst[6]:>+9.2f}  {grid_text:>9}  {unit:<4}  "
                  f"{worst[1]} {worst[2]}", file=out)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the port arcs, pin capacitances and limits of two Liberty views of the block.")
    parser.add_argument("views", nargs="+", metavar="LIB",
                        help="pairs of views, the earlier release first (OLD NEW [OLD NEW ...])")
    parser.add_argument("--labels", nargs=2, default=["old", "new"], metavar=("OLD", "NEW"))
    names = parser.add_mutually_exclusive_group()
    names.add_argument("--cell", default=None)
    names.add_argument("--cells", nargs=2, default=None, metavar=("OLD", "NEW"),
                       help="cell of each view where the two designs differ in name, such as a derivative")
    parser.add_argument("--slew-ps", type=float, default=40.0,
                        help="clock and data transition at which every table is read")
    parser.add_argument("--load-ff", type=float, default=3.0, help="output load at which every table is read")
    parser.add_argument("--max-change-ps", type=float, default=None,
                        help="largest change allowed in a timing arc at the reading point")
    parser.add_argument("--out", default=None, help="file for the pin tables, which go to stdout otherwise")
    arguments = parser.parse_args()

    if len(arguments.views) % 2:
        print("compare_liberty: FAIL, views must come in pairs, the earlier release first")
        return 1

    try:
        pairs = []
        old_cell, new_cell = arguments.cells or (arguments.cell, arguments.cell)
        for number in range(0, len(arguments.views), 2):
            old = View(arguments.views[number], old_cell)
            new = View(arguments.views[number + 1], new_cell)
            # A derivative's library carries its own cell name, so the corner must still match.
            if old.name.replace(old.cell, new.cell, 1) != new.name:
                raise LibertyError(f"library {old.name} is paired with {new.name}")
            pairs.append((old, new))
    except LibertyError as error:
        print(f"compare_liberty: FAIL, {error}")
        return 1

    out = open(arguments.out, "w") if arguments.out else sys.stdout
    failures = []
    over = 0
    arc_count = 0
    for old, new in pairs:
        corner = old.name.rsplit("_", 1)[-1]
        header = (f"Corner {corner}, {arguments.labels[0]} {old.path} (sha256 {old.digest}), "
                  f"{arguments.labels[1]} {new.path} (sha256 {new.digest})")
        try:
            rows, missing, notes = compare(old, new, arguments)
        except LibertyError as error:
            failures.append(str(error))
            continue
        for stream in {out, sys.stdout}:
            print(f"\n{header}", file=stream)
            print(f"Tables read at {arguments.slew_ps:g} ps transition and {arguments.load_ff:g} fF load. "
                  f"Grid is the largest change over the {arguments.labels[0]} table's own index points.",
                  file=stream)
        print_rows(rows, arguments.labels, out)
        print_summary(corner, rows, sys.stdout)
        if out is not sys.stdout:
            print_summary(corner, rows, out)

        for note in notes:
            print(f"note {corner}: {note}")
        for item in missing:
            print(f"mismatch {corner}: {item}")
        if missing:
            failures.append(f"{corner}: {len(missing)} differences in pins, arcs or attributes, first {missing[0]}")

        timing = [row for row in rows if row[3] not in ("capacitance", "limit")]
        arc_count += len(timing)
        if arguments.max_change_ps is not None:
            beyond = [row for row in timing if abs(row[6]) > arguments.max_change_ps]
            over += len(beyond)
            if beyond:
                worst = max(beyond, key=lambda row: abs(row[6]))
                failures.append(f"{corner}: {len(beyond)} arcs change by more than {arguments.max_change_ps:g} ps, "
                                f"worst {worst[6]:+.2f} ps on {worst[1]} {worst[2]}")

    if out is not sys.stdout:
        out.close()
    print()
    if failures:
        print(f"compare_liberty: FAIL, {'; '.join(failures)}")
        return 1
    bound = "" if arguments.max_change_ps is None else f", none beyond {arguments.max_change_ps:g} ps"
    corners = "1 corner" if len(pairs) == 1 else f"{len(pairs)} corners"
    print(f"compare_liberty: PASS, {corners}, {arc_count} timing arcs in both views{bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
