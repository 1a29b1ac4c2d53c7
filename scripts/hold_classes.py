#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_classes.py
# Hold buffers of a routed layout by endpoint class
# ----------------------------------------------------------------------

import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import design_files

HOLD_PREFIX = "hold"
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")

# Without LEF the pin direction is taken from the kit's pin names.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUT_PREFIX = "rd_out"

SRAM_PIN_KINDS = (
    ("addr_in", "address"),
    ("wd_in", "write data"),
    ("we_in", "write enable"),
    ("ce_in", "chip enable"),
)

SRAM = "SRAM inputs"
SCAN = "scan hops"
GATE_ENABLE = "clock-gate enables"
OUTPUT = "outputs"
SCAN_ENABLE = "scan enables"
SET_RESET = "set and reset"
CLOCK_PIN = "clock pins"
MIXED = "mixed"
FIXED_CLASSES = (SRAM, SCAN, GATE_ENABLE, OUTPUT)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.masters = {}
        self.places = {}
        self.port_directions = {}
        self.nets = {}


def statements(stream, path):
    """Yields (line number, words) of each DEF statement, split at ';'."""
    words = []
    start = None
    for number, line in enumerate(stream, 1):
        if not words and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if start is None:
            start = number
        # END lines carry no ';'.
        if not words and line.lstrip().startswith("END "):
            yield number, line.split()
            start = None
            continue
        for word in line.split():
            if word == ";":
                yield start, words
                words = []
                start = None
            elif word.endswith(";") and not word.startswith("\\"):
                words.append(word[:-1])
                yield start, words
                words = []
                start = None
            else:
                words.append(word)
        if words and start is None:
            start = number

    if words:
        raise CheckError(f"{path}: line {start}: statement not closed by ';'")


def read_def(path):
    layout = Layout(path)
    section = None
    expected = {}
    counted = Counter()
    finished = False

    with design_files.open_text(path) as stream:
        for number, words in statements(stream, path):
            if not words:
                continue
            head = words[0]

            # Top-level statements
            if section is None:
                if head == "DESIGN" and len(words) == 2:
                    layout.design = words[1]
                elif head == "UNITS" and len(words) == 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                              "GROUPS", "REGIONS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS",
                              "PROPERTYDEFINITIONS", "STYLES", "SLOTS"):
                    if head != "PROPERTYDEFINITIONS" and (len(words) != 2 or not words[1].isdigit()):
                        raise CheckError(f"{path}: line {number}: cannot read the {head} header")
                    section = head
                    expected[head] = int(words[1]) if len(words) == 2 else None
                elif head == "END" and len(words) == 2 and words[1] == "DESIGN":
                    finished = True
                    break
                continue

            # Section entries
            if head == "END":
                if len(words) != 2 or words[1] != section:
                    raise CheckError(f"{path}: line {number}: END {' '.join(words[1:])} inside {section}")
                if expected[section] is not None and counted[section] != expected[section]:
                    raise CheckError(f"{path}: {section} holds {counted[section]} entries, "
                                     f"its header gives {expected[section]}")
                section = None
                continue
            if head != "-" and section in ("COMPONENTS", "PINS", "NETS"):
                raise CheckError(f"{path}: line {number}: cannot parse '{' '.join(words[:4])}' in {section}")
            counted[section] += 1

            if section == "COMPONENTS":
                read_component(layout, words, number)
            elif section == "PINS":
                read_port(layout, words, number)
            elif section == "NETS":
                read_net(layout, words, number)

    if section is not None:
        raise CheckError(f"{path}: {section} is not closed")
    if not finished:
        raise CheckError(f"{path}: no END DESIGN")
    if layout.units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in expected:
            raise CheckError(f"{path}: no {needed} section")
    return layout


def read_component(layout, words, number):
    if len(words) < 3:
        raise CheckError(f"{layout.path}: line {number}: component without a master")
    name, master = words[1], words[2]
    if name in layout.masters:
        raise CheckError(f"{layout.path}: line {number}: component {name} given twice")
    layout.masters[name] = master
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                layout.places[name] = (int(words[index + 2]), int(words[index + 3]))
            except (IndexError, ValueError):
                raise CheckError(f"{layout.path}: line {number}: cannot read the placement of {name}")


def read_port(layout, words, number):
    if len(words) < 2:
        raise CheckError(f"{layout.path}: line {number}: pin without a name")
    direction = None
    for index, word in enumerate(words):
        if word == "DIRECTION" and index + 1 < len(words):
            direction = words[index + 1]
    layout.port_directions[words[1]] = direction


def read_net(layout, words, number):
    if len(words) < 2:
        raise CheckError(f"{layout.path}: line {number}: net without a name")
    name = words[1]
    if name in layout.nets:
        raise CheckError(f"{layout.path}: line {number}: net {name} given twice")

    # The connections end at the first '+', and the routing after it is not read.
    pins = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"{layout.path}: line {number}: cannot parse the connections of net {name}")
        instance, pin = words[index + 1], words[index + 2]
        if instance == "*":
            raise CheckError(f"{layout.path}: line {number}: net {name} uses a '*' connection")
        if instance == "PIN":
            if layout.port_directions and pin not in layout.port_directions:
                raise CheckError(f"{layout.path}: line {number}: net {name} names port {pin}, not in PINS")
        elif instance not in layout.masters:
            raise CheckError(f"{layout.path}: line {number}: net {name} names instance {instance}, "
                             f"not in COMPONENTS")
        pins.append((instance, pin))
        index += 4
    layout.nets[name] = pins


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.net_of = {}

        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if self.is_output(instance, pin, net):
                    if net in self.driver:
                        first = self.driver[net]
                        raise CheckError(f"{layout.path}: net {net} is driven by both "
                                         f"{first[0]} {first[1]} and {instance} {pin}")
                    self.driver[net] = (instance, pin)
                    if instance != "PIN":
                        self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))
                    if instance != "PIN":
                        self.inputs[instance].append((pin, net))
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net

    def is_output(self, instance, pin, net):
        if instance == "PIN":
            direction = self.layout.port_directions.get(pin)
            if direction is None:
                raise CheckError(f"{self.layout.path}: port {pin} on net {net} has no direction")
            return direction == "INPUT"
        master = self.layout.masters[instance]
        if self.cells is None:
            return pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUT_PREFIX)
        cell = self.cells.get(master)
        if cell is None:
            raise CheckError(f"master {master} of {instance} is in no LEF given")
        if pin not in cell.pins:
            raise CheckError(f"{self.layout.path}: net {net} names pin {pin} of {instance}, "
                             f"which {master} does not have")
        direction = cell.pins[pin]
        if direction is None:
            raise CheckError(f"pin {pin} of {master} has no direction in the LEF")
        return direction == "OUTPUT"

    def is_macro(self, master):
        if self.cells is not None and master in self.cells:
            return (self.cells[master].kind or "").startswith("BLOCK")
        return master.startswith("fakeram")

    def area(self, master):
        if self.cells is None:
            return None
        cell = self.cells[master]
        return cell.width * cell.height


# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

def unit_of(instance, depth):
    levels = instance.split(".")[:-1]
    return ".".join(levels[:depth]) if levels else "top level"


def sram_kind(pin):
    for prefix, kind in SRAM_PIN_KINDS:
        if pin.startswith(prefix):
            return kind
    return pin.split("[")[0]


def endpoint_class(netlist, instance, pin, depth):
    """Class of a timing endpoint pin, or None for a pin of combinational logic."""
    if instance == "PIN":
        return OUTPUT
    master = netlist.layout.masters[instance]
    if netlist.is_macro(master):
        return SRAM
    if CLOCK_GATE.match(master):
        if pin == "ENA":
            return GATE_ENABLE
        return SCAN_ENABLE if pin == "SE" else CLOCK_PIN
    if REGISTER.match(master):
        if pin == "SI":
            return SCAN
        if pin == "SE":
            return SCAN_ENABLE
        if pin == "CLK":
            return CLOCK_PIN
        if pin in ("SETN", "RESETN"):
            return SET_RESET
        return unit_of(instance, depth)
    return None


class Tracer:
    def __init__(self, netlist, depth):
        self.netlist = netlist
        self.depth = depth
        self.cone = {}

    def endpoints(self, net):
        """Endpoint pins in the forward cone of a net, through any combinational cell."""
        if net in self.cone:
            found = self.cone[net]
            if found is None:
                raise CheckError(f"{self.netlist.layout.path}: combinational loop through net {net}")
            return found
        self.cone[net] = None
        found = set()
        for instance, pin in self.netlist.sinks.get(net, ()):
            if endpoint_class(self.netlist, instance, pin, self.depth) is not None:
                found.add((instance, pin))
            else:
                for output in self.netlist.outputs.get(instance, ()):
                    found |= self.endpoints(output)
        found = frozenset(found)
        self.cone[net] = found
        return found


# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

class Buffer:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.input_net = None
        self.output_net = None
        self.parent = None
        self.children = []
        self.endpoints = frozenset()
        self.classes = set()
        self.label = None
        self.through_logic = False


def collect_buffers(netlist, tracer):
    layout = netlist.layout
    buffers = {}
    for name, master in layout.masters.items():
        if name.startswith(HOLD_PREFIX):
            buffers[name] = Buffer(name, master)
    if not buffers:
        raise CheckError(f"{layout.path}: no hold buffer (no instance named {HOLD_PREFIX}*)")

    for buffer in buffers.values():
        inputs = netlist.inputs.get(buffer.name, [])
        outputs = netlist.outputs.get(buffer.name, [])
        if len(inputs) != 1 or len(outputs) != 1:
            raise CheckError(f"{layout.path}: hold buffer {buffer.name} ({buffer.master}) has "
                             f"{len(inputs)} connected inputs and {len(outputs)} connected outputs")
        buffer.input_net = inputs[0][1]
        buffer.output_net = outputs[0]

    for buffer in buffers.values():
        source = netlist.driver.get(buffer.input_net)
        if source is None:
            raise CheckError(f"{layout.path}: input net {buffer.input_net} of {buffer.name} has no driver")
        if source[0] in buffers:
            buffer.parent = buffers[source[0]]
            buffer.parent.children.append(buffer)

    for buffer in buffers.values():
        buffer.through_logic = reaches_logic(netlist, tracer, buffers, buffer)
        buffer.endpoints = tracer.endpoints(buffer.output_net)
        if not buffer.endpoints:
            raise CheckError(f"{layout.path}: hold buffer {buffer.name} reaches no endpoint")
        buffer.classes = {endpoint_class(netlist, instance, pin, tracer.depth)
                          for instance, pin in buffer.endpoints}
        buffer.label = next(iter(buffer.classes)) if len(buffer.classes) == 1 else MIXED
    return buffers


def reaches_logic(netlist, tracer, buffers, buffer):
    """True when an endpoint is reached through a cell other than a hold buffer."""
    pending = [buffer]
    seen = {buffer.name}
    while pending:
        current = pending.pop()
        for instance, pin in netlist.sinks.get(current.output_net, ()):
            if instance in buffers:
                if instance not in seen:
                    seen.add(instance)
                    pending.append(buffers[instance])
            elif endpoint_class(netlist, instance, pin, tracer.depth) is None:
                return True
    return False


def string_position(buffer):
    """Number of hold buffers from the start of the string to this one."""
    count = 1
    seen = {buffer.name}
    while buffer.parent is not None:
        buffer = buffer.parent
        if buffer.name in seen:
            raise CheckError(f"hold buffers {buffer.name} and others form a loop")
        seen.add(buffer.name)
        count += 1
    return count


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def short_master(master):
    return master.replace("_ASAP7_75t", "")


def class_rows(netlist, buffers):
    groups = defaultdict(list)
    for buffer in buffers.values():
        groups[buffer.label].append(buffer)

    units = sorted(label for label in groups if label not in FIXED_CLASSES and label != MIXED)
    order = list(FIXED_CLASSES) + units + [MIXED]
    rows = []
    for label in order:
        members = groups.get(label, [])
        endpoints = set()
        for buffer in members:
            endpoints |= buffer.endpoints

        # A string is counted at each of its last buffers.
        lengths = [string_position(buffer) for buffer in members if not buffer.children]
        masters = Counter(buffer.master for buffer in members)
        areas = [netlist.area(buffer.master) for buffer in members]
        rows.append({
            "class": label,
            "endpoints": len(endpoints),
            "buffers": len(members),
            "via_logic": sum(1 for buffer in members if buffer.through_logic),
            "strings": len(lengths),
            "mean_length": sum(lengths) / len(lengths) if lengths else 0.0,
            "max_length": max(lengths) if lengths else 0,
            "area_um2": sum(areas) if members and None not in areas else (0.0 if netlist.cells else None),
            "masters": " ".join(f"{short_master(name)}:{count}" for name, count in sorted(masters.items())),
        })
    return rows


def print_rows(rows, total):
    print(f"{'class':<28} {'endpoints':>9} {'buffers':>8} {'share':>7} {'via logic':>9} {'strings':>8} "
          f"{'mean len':>8} {'max len':>7} {'area um2':>9}  masters")
    print("-" * 120)
    for row in rows:
        area = "-" if row["area_um2"] is None else f"{row['area_um2']:.3f}"
        share = 100.0 * row["buffers"] / total
        print(f"{row['class']:<28} {row['endpoints']:>9} {row['buffers']:>8} {share:>6.1f}% {row['via_logic']:>9} "
              f"{row['strings']:>8} {row['mean_length']:>8.2f} {row['max_length']:>7} {area:>9}  "
              f"{row['masters'] or '-'}")


def print_sram(netlist, buffers):
    members = [buffer for buffer in buffers.values() if buffer.label == SRAM]
    kinds = [kind for _, kind in SRAM_PIN_KINDS]
    table = defaultdict(Counter)
    for buffer in members:
        macros = {instance for instance, _ in buffer.endpoints}
        pin_kinds = {sram_kind(pin) for _, pin in buffer.endpoints}
        macro = macros.pop() if len(macros) == 1 else "several macros"
        kind = pin_kinds.pop() if len(pin_kinds) == 1 else "several kinds"
        if kind not in kinds and kind != "several kinds":
            kinds.append(kind)
        table[macro][kind] += 1
    if any(table[macro]["several kinds"] for macro in table):
        kinds.append("several kinds")

    macros = sorted(name for name, master in netlist.layout.masters.items() if netlist.is_macro(master))
    if "several macros" in table:
        macros.append("several macros")
    print()
    print("SRAM input buffers by macro and pin kind (a buffer reaching several is counted once):")
    print(f"{'macro':<44} {'master':<18}" + "".join(f" {kind:>13}" for kind in kinds) + f" {'total':>7}")
    for macro in macros:
        master = netlist.layout.masters.get(macro, "-")
        counts = table.get(macro, Counter())
        print(f"{macro:<44} {master:<18}" + "".join(f" {counts[kind]:>13}" for kind in kinds)
              + f" {sum(counts.values()):>7}")


def print_mixed(buffers):
    members = sorted((buffer for buffer in buffers.values() if buffer.label == MIXED),
                     key=lambda buffer: buffer.name)
    if not members:
        return
    print()
    print("Mixed buffers and the classes they reach:")
    for buffer in members:
        print(f"  {buffer.name:<12} {', '.join(sorted(buffer.classes))}")


def write_csv(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["class", "endpoints", "buffers", "via_logic", "strings", "mean_length", "max_length",
                         "area_um2", "masters"])
        for row in rows:
            area = "" if row["area_um2"] is None else f"{row['area_um2']:.3f}"
            writer.writerow([row["class"], row["endpoints"], row["buffers"], row["via_logic"], row["strings"],
                             f"{row['mean_length']:.3f}", row["max_length"], area, row["masters"]])


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed DEF by the class "
                                                 "of endpoint they serve.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF (repeatable)")
    parser.add_argument("--max", type=int, help="fail when there are more hold buffers than this")
    parser.add_argument("--class-max", action="append", default=[], metavar="CLASSES=COUNT",
                        help="fail when the classes matched by CLASSES (glob patterns joined by '|') have "
                             "more hold buffers together than COUNT (repeatable)")
    parser.add_argument("--others-max", type=int,
                        help="fail when a class that no --class-max matches has more hold buffers than this")
    parser.add_argument("--csv", help="write the class table to this file")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit (default 2)")
    parser.add_argument("--verbose", action="store_true", help="list the mixed buffers")
    options = parser.parse_args()

    class_limits = []
    for entry in options.class_max:
        patterns, separator, count = entry.rpartition("=")
        if not separator or not patterns or not count.isdigit():
            print(f"hold_classes: FAIL, --class-max {entry}: expected CLASSES=COUNT")
            return 1
        class_limits.append((patterns, patterns.split("|"), int(count)))

    try:
        # Inputs
        cells = None
        if options.lef:
            for path in options.lef:
                if not os.path.isfile(path):
                    raise CheckError(f"{path}: no such file")
            cells = design_files.read_lef(options.lef)
        layout = read_def(options.def_file)
        for master in sorted(set(layout.masters.values())):
            if cells is not None and master not in cells:
                raise CheckError(f"master {master} is in no LEF given")

        # Trace and classify
        netlist = Netlist(layout, cells)
        tracer = Tracer(netlist, options.depth)
        buffers = collect_buffers(netlist, tracer)
        rows = class_rows(netlist, buffers)
        if options.csv:
            write_csv(options.csv, rows)
    except (CheckError, design_files.FormatError, OSError, ValueError) as error:
        print(f"hold_classes: FAIL, {error}")
        return 1
    except RecursionError:
        print(f"hold_classes: FAIL, {options.def_file}: a logic cone behind a hold buffer is too deep to trace")
        return 1

    # Report
    total = len(buffers)
    placed = Counter("macros" if netlist.is_macro(layout.masters[name]) else "cells"
                     for name in layout.places if not design_files.is_physical(layout.masters[name]))
    endpoints = set()
    for buffer in buffers.values():
        endpoints |= buffer.endpoints
    mixed = sum(1 for buffer in buffers.values() if buffer.label == MIXED)
    area = sum(row["area_um2"] or 0.0 for row in rows)

    print(f"Hold buffers of {options.def_file} (design {layout.design}, {placed['cells']} placed "
          f"standard cells without fill and taps, {placed['macros']} "
          f"{'macro' if placed['macros'] == 1 else 'macros'})")
    print(f"Pin directions are taken from {'the LEF given' if cells else 'the kit pin names, as no LEF is given'}. "
          f"A unit is named by the first {options.depth} hierarchy levels of the register.")
    print("A string is a run of hold buffers joined output to input, and its length is counted at each "
          "last buffer.")
    print("Via logic counts the buffers that reach an endpoint through a cell other than a hold buffer.")
    print()
    print_rows(rows, total)
    print_sram(netlist, buffers)
    if options.verbose:
        print_mixed(buffers)
    print()

    # Summary and limits
    area_text = f", {area:.3f} um2" if cells else ""
    if options.max is not None and total > options.max:
        print(f"hold_classes: FAIL, {total} hold buffers, over the limit of {options.max}")
        return 1

    # A class that has no buffers counts 0. A pattern that matches neither a
    # fixed class nor a unit of the layout's registers is misspelt.
    counts = {row["class"]: row["buffers"] for row in rows}
    known = set(FIXED_CLASSES) | {MIXED}
    known |= {unit_of(name, options.depth) for name in layout.places
              if not design_files.is_physical(layout.masters[name])}
    over = []
    limited = set()
    for entry, patterns, limit in class_limits:
        for pattern in patterns:
            if not fnmatch.filter(known, pattern):
                print(f"hold_classes: FAIL, class {pattern} of --class-max is not among the classes of the layout")
                return 1
        members = {label for label in known if any(fnmatch.fnmatchcase(label, pattern) for pattern in patterns)}
        limited |= members
        count = sum(counts.get(label, 0) for label in members)
        if count > limit:
            over.append(f"{entry} {count} over {limit}")
    if options.others_max is not None:
        for label, count in counts.items():
            if label not in limited and count > options.others_max:
                over.append(f"{label} {count} over {options.others_max}")
    if over:
        print(f"hold_classes: FAIL, classes over their limits: {', '.join(over)}")
        return 1
    print(f"hold_classes: {total} hold buffers, {len(endpoints)} endpoints, {mixed} mixed{area_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
