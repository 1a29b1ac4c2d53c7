#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = 53.0
# The core height moves in steps of 4.32 um (16 rows), which moves the
# starting utilization by up to about a point either side of 53 %.
UTILIZATION_TOLERANCE = 1.0
MIN_GAP = 18.0

ASPECT_TOLERANCE = 0.001
HALO_X = 1.62
HALO_Y = 1.08
CORE_CHAINS = 8

PIN_SIDES = [
    (["rx_*", "tmr_*"], "west"),
    (["res_*", "done_irq"], "east"),
    (["ring_*"], "north"),
    (["clk", "rst_n", "scan_*"], "south"),
]

# Targets of each level, chosen by the DEF's design name. The core
# outline is frozen from a first synthesis at 53 %, and the die around it
# is what the parent reserves, both 2:1, in um. The 2.0 outline dates
# from the RTL freeze of 1.0, the derivative's from its own first
# synthesis.
TARGETS = {
    "adwa_srch": {
        "core": (224.64, 112.32),
        "die": (233.28, 116.64),
        "orientations": {
            "*u_delay_ram*": "FN",
            "*u_window_ram0*": "N",
            "*u_window_ram1*": "FN",
            "*u_ref_ram*": "FN",
            "*u_profile_ram0*": "FN",
            "*u_profile_ram1*": "N",
            "*u_profile_ram2*": "FN",
            "*u_profile_ram3*": "N",
        },
    },
    "adwa_srch_h40": {
        "core": (250.56, 125.28),
        "die": (259.20, 129.60),
        "orientations": {
            "*u_delay_ram*": "FN",
            "*u_window_ram0*": "N",
            "*u_window_ram1*": "FN",
            "*u_ref_ext_ram*": "N",
            "*u_ref_ram*": "FN",
            "*u_profile_ram0*": "N",
            "*u_profile_ram1*": "FN",
            "*u_profile_ram2*": "N",
            "*u_profile_ram3*": "FN",
            "*u_profile_ram4*": "N",
        },
    },
}
COUNT_WORDS = {8: "eight", 10: "ten"}


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(lines, start, end):
    """Yields the statements of one DEF section as lists of words."""
    inside = False
    words = []
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            return
        if inside:
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []


class Layout:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.readlines()

        self.units = 1000.0
        self.design = None
        self.die = None
        self.rows = []
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                self.design = words[1]
            elif words[:2] == ["UNITS", "DISTANCE"]:
                self.units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = [number / self.units for number in numbers[:4]]
            elif words[:1] == ["ROW"]:
                self.rows.append((float(words[3]) / self.units, float(words[4]) / self.units,
                                  int(words[7]), float(words[11]) / self.units))
            elif words[:1] == ["COMPONENTS"]:
                break

        self.components = {}
        for words in def_statements(lines, "COMPONENTS", "END COMPONENTS"):
            name, master = unescape(words[1]), words[2]
            placed = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    placed = (float(words[index + 2]) / self.units,
                              float(words[index + 3]) / self.units,
                              words[index + 5])
            self.components[name] = (master, placed)

        self.pins = {}
        for words in def_statements(lines, "PINS", "END PINS"):
            name = unescape(words[1])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    self.pins[name] = (float(words[index + 2]) / self.units,
                                       float(words[index + 3]) / self.units)

        self.nets = {}
        for words in def_statements(lines, "NETS", "END NETS"):
            connections = []
            for index, word in enumerate(words):
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((unescape(words[index + 1]), words[index + 2]))
                if word == "+":
                    break
            self.nets[unescape(words[1])] = connections

        self.special_layers = set()
        for words in def_statements(lines, "SPECIALNETS", "END SPECIALNETS"):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])

    def core(self, row_height):
        low_x = min(row[0] for row in self.rows)
        low_y = min(row[1] for row in self.rows)
        high_x = max(row[0] + row[2] * row[3] for row in self.rows)
        high_y = max(row[1] for row in self.rows) + row_height
        return [low_x, low_y, high_x, high_y]


def netlist_area(path, sizes):
    """Cell and macro area of a netlist, with each flop at its scan twin's size."""
    cells = 0.0
    macros = 0.0
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) not in sizes:
                continue
            master = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", match.group(1))
            width, height = sizes[master]
            if master.startswith("fakeram"):
                macros += width * height
            else:
                cells += width * height
    return cells, macros


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = set()
        self.ran = []

    def result(self, check, passed, text):
        self.ran.append(check)
        if not passed:
            self.failed.add(check)
        print(f"{'PASS' if passed else 'FAIL'}  {check:<14} {text}")


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, placed) in layout.components.items():
        if master.startswith("fakeram") and placed:
            width, height = sizes[master]
            if placed[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (placed[0], placed[1], placed[0] + width, placed[1] + height, placed[2])
    return boxes


def check_utilization(report, layout, core, netlist, sizes, target):
    if not netlist or not os.path.exists(netlist):
        report.result("utilization", False, f"netlist {netlist} not found, so the check cannot run")
        return
    cells, macros = netlist_area(netlist, sizes)
    width, height = core[2] - core[0], core[3] - core[1]
    start = 100.0 * (cells + macros) / (width * height)
    report.result("utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{start:.1f} % of a {width:.2f} x {height:.2f} um core from the netlist "
                  f"({cells:.0f} um2 cells with scan flops, {macros:.0f} um2 macros)")
    frozen = target["core"]
    report.result("outline", abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
                  f"core {width:.2f} x {height:.2f} um, frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")

    placed = 0.0
    for master, position in layout.components.values():
        if position and master in sizes and not master.startswith(("fakeram", "FILLER", "DECAP")):
            placed += sizes[master][0] * sizes[master][1]
    print(f"INFO  placed utilization {100.0 * (placed + macros) / (width * height):.1f} % "
          f"(cells and taps {placed:.0f} um2)")


def check_die(report, layout, core, target):
    """The die and the core are both 2:1, and the die has the reserved size."""
    reserved = target["die"]
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    report.result("aspect", abs(core_width / core_height - 2.0) <= ASPECT_TOLERANCE
                  and abs(die_width / die_height - 2.0) <= ASPECT_TOLERANCE,
                  f"core {core_width / core_height:.4f}:1, die {die_width / die_height:.4f}:1, both must be 2:1")
    report.result("die", abs(die_width - reserved[0]) < 0.001 and abs(die_height - reserved[1]) < 0.001,
                  f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.1f} um2), "
                  f"reserved {reserved[0]:.2f} x {reserved[1]:.2f} um")


def gap_ok(gap):
    return abs(gap) < 0.001 or gap >= MIN_GAP - 0.001


def check_macros(report, layout, core, boxes, sizes, target):
    orientations = target["orientations"]
    expected = len(orientations)
    if len(boxes) != expected:
        report.result("macros", False, f"{len(boxes)} macros placed, expected {expected}")
        return

    problems = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        if a[0] < core[0] - 0.001 or a[1] < core[1] - 0.001 or a[2] > core[2] + 0.001 or a[3] > core[3] + 0.001:
            problems.append(f"{first} leaves the core")
        for gap, edge in ((a[0] - core[0], "west"), (core[2] - a[2], "east"),
                          (a[1] - core[1], "south"), (core[3] - a[3], "north")):
            if not gap_ok(gap):
                problems.append(f"{first} stands {gap:.2f} um from the {edge} core edge")
        for second in names[index + 1:]:
            b = boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0.001 and overlap_y > 0.001:
                problems.append(f"{first} overlaps {second}")
            elif overlap_y > 0.001 and not gap_ok(-overlap_x):
                problems.append(f"{first} and {second} leave a {-overlap_x:.2f} um channel")
            elif overlap_x > 0.001 and not gap_ok(-overlap_y):
                problems.append(f"{first} and {second} leave a {-overlap_y:.2f} um channel")
    report.result("macro_gaps", not problems, "; ".join(problems) or "every gap is 0 or at least 18 um")

    intruders = 0
    for master, placed in layout.components.values():
        if not placed or master.startswith("fakeram") or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if placed[0] + width > box[0] - HALO_X + 0.001 and placed[0] < box[2] + HALO_X - 0.001 and \
               placed[1] + height > box[1] - HALO_Y + 0.001 and placed[1] < box[3] + HALO_Y - 0.001:
                intruders += 1
    report.result("keep_out", intruders == 0, f"{intruders} cells inside the macro keep-outs")

    wrong = []
    for pattern, orient in orientations.items():
        matched = [name for name in boxes if fnmatch.fnmatch(name, pattern)]
        if len(matched) != 1 or boxes[matched[0]][4] != orient:
            found = boxes[matched[0]][4] if len(matched) == 1 else f"{len(matched)} matches"
            wrong.append(f"{pattern} {found}, expected {orient}")
    report.result("orientation", not wrong,
                  "; ".join(wrong) or f"all {COUNT_WORDS.get(expected, expected)} as planned")

    def box(pattern):
        return next(boxes[name] for name in boxes if fnmatch.fnmatch(name, pattern))

    def back_to_back(west, east):
        return abs(east[0] - west[2]) < 0.001

    def across_channel(west, east):
        return abs(east[0] - west[2] - MIN_GAP) < 0.01

    if wrong:
        return
    delay, window0, window1, reference = (box(p) for p in ("*u_delay_ram*", "*u_window_ram0*",
                                                           "*u_window_ram1*", "*u_ref_ram*"))
    profile_count = sum(1 for pattern in orientations if pattern.startswith("*u_profile_ram"))
    profile = [box(f"*u_profile_ram{index}*") for index in range(profile_count)]
    centre = (core[1] + core[3]) / 2.0
    rules = [
        ("delay line flush west", abs(delay[0] - core[0]) < 0.001),
        ("delay line at mid-height", abs((delay[1] + delay[3]) / 2.0 - centre) < 0.5),
        ("window banks back to back on the south edge",
         abs(window0[1] - core[1]) < 0.001 and back_to_back(window0, window1)),
    ]
    if profile_count == 4:
        rules += [
            ("reference RAM flush north above the window banks",
             abs(reference[3] - core[3]) < 0.05 and abs(reference[0] - window0[0]) < 0.001
             and reference[1] - window0[3] >= MIN_GAP),
            ("profile pairs across 18 um channels",
             across_channel(profile[0], profile[1]) and back_to_back(profile[1], profile[2])
             and across_channel(profile[2], profile[3])),
        ]
    else:
        # The derivative's second reference RAM stands west of the first,
        # back to back with it like the window banks. PRF0 faces the
        # energy unit, and the pairs after it face across a channel.
        extension = box("*u_ref_ext_ram*")
        rules += [
            ("reference RAMs back to back, flush north above the window banks",
             all(abs(ram[3] - core[3]) < 0.05 for ram in (extension, reference))
             and abs(extension[0] - window0[0]) < 0.001 and back_to_back(extension, reference)
             and extension[1] - window0[3] >= MIN_GAP),
            ("profile pairs across 18 um channels",
             back_to_back(profile[0], profile[1]) and across_channel(profile[1], profile[2])
             and back_to_back(profile[2], profile[3]) and across_channel(profile[3], profile[4])),
        ]
    rules += [
        ("profile RAMs flush south", all(abs(ram[1] - core[1]) < 0.001 for ram in profile)),
        ("profile RAMs flush east", abs(profile[-1][2] - core[2]) < 0.001),
        ("data flow west to east", delay[2] < window0[0] and reference[2] < profile[0][0]),
    ]
    failed = [text for text, passed in rules if not passed]
    report.result("macro_places", not failed, "; ".join(failed) or "placed as the data flow needs")


def check_pins(report, layout):
    low_x, low_y, high_x, high_y = layout.die
    wrong = []
    missing = []
    for patterns, side in PIN_SIDES:
        names = [name for name in layout.pins if any(fnmatch.fnmatch(name.split("[")[0], p) for p in patterns)]
        if not names:
            missing.append(side)
        for name in names:
            x, y = layout.pins[name]
            distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
            if min(distances, key=distances.get) != side:
                wrong.append(f"{name} not on the {side} edge")
    clock = layout.pins.get("clk")
    if clock and abs(clock[0] - (low_x + high_x) / 2.0) > 0.01 * (high_x - low_x):
        wrong.append("clk not at the centre of the south edge")
    text = "; ".join(wrong[:6] + [f"no pins for the {side} edge" for side in missing])
    report.result("pin_sides", not wrong and not missing, text or f"{len(layout.pins)} pins on their edges")


def check_chains(report, layout, unused_spares):
    drivers = {}
    loads = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[net] = (instance, pin)
            else:
                loads[(instance, pin)] = net

    def master(instance):
        return layout.components.get(instance, ("", None))[0]

    def port_net(port):
        return next((net for net, connections in layout.nets.items() if ("PIN", port) in connections), None)

    # Walks from a scan output back to its scan input, through any buffer
    # or inverter that repair put on the way.
    def trace(port):
        flops = []
        net = port_net(port)
        while net is not None:
            driver = drivers.get(net)
            if driver is None:
                return flops, net
            instance, _ = driver
            if master(instance).startswith("SDFH"):
                flops.append(instance)
                net = loads.get((instance, "SI"))
            elif re.match(r"(BUF|INV|HB)", master(instance)):
                net = loads.get((instance, "A"))
            else:
                return flops, None
            if len(flops) > 100000:
                return flops, None
        return flops, None

    lengths = []
    problems = []
    seen = set()
    for chain in range(CORE_CHAINS + 1):
        flops, start = trace(f"scan_out[{chain}]")
        if not flops:
            problems.append(f"scan_out[{chain}] is not driven by a scan flop")
            continue
        if start is None or ("PIN", f"scan_in[{chain}]") not in layout.nets.get(start, []):
            problems.append(f"chain {chain} does not start at scan_in[{chain}]")
        seen.update(flops)
        lengths.append(len(flops))

    scan_flops = {name for name, (master_name, _) in layout.components.items() if master_name.startswith("SDFH")}
    spare_flops = scan_flops & unused_spares
    scan_flops -= spare_flops
    if seen != scan_flops:
        problems.append(f"{len(scan_flops - seen)} scan flops on no chain")
    core_lengths = lengths[:CORE_CHAINS]
    if len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk chains unbalanced ({min(core_lengths)} to {max(core_lengths)})")
    excepted = f" ({len(spare_flops)} unused spare flops excepted)" if spare_flops else ""
    report.result("chains", not problems and len(lengths) == CORE_CHAINS + 1,
                  "; ".join(problems) or f"9 chains of {', '.join(str(length) for length in lengths)} flops{excepted}")


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
NO_LOGIC = ("FILLER", "TAPCELL", "DECAP", "fakeram", "SDFH", "DFF", "ICG", "DHL", "DLL")

# Spare cells wait for a metal-only fix with their inputs tied and their
# outputs open, so they are the one kind of cell allowed to drive
# nothing. An unused spare flop is on no scan chain either. A spare
# taken into use drives a load and is checked like any other cell.
SPARE_CELLS = "spare_c*"


def driving_cells(layout):
    driving = set()
    for connections in layout.nets.values():
        drivers = [instance for instance, pin in connections if instance != "PIN" and pin in OUTPUT_PINS]
        if len(connections) > len(drivers):
            driving.update(drivers)
    return driving


def unused_spare_cells(layout, driving):
    return {name for name in layout.components if fnmatch.fnmatchcase(name, SPARE_CELLS) and name not in driving}


def check_dead_cells(report, layout, driving, unused_spares):
    """Every logic cell drives at least one load or port."""
    logic = {name for name, (master, _) in layout.components.items() if not master.startswith(NO_LOGIC)}
    dead = sorted(logic - driving - unused_spares)
    spares = len(logic & unused_spares)
    excepted = f" ({spares} unused spare cells excepted)" if spares else ""
    report.result("dead_cells", not dead,
                  f"{len(dead)} logic cells drive no load: {', '.join(dead[:5])}{excepted}" if dead
                  else f"every logic cell drives a load{excepted}")


def check_settings(report, layout, setup, pdn):
    problems = []
    try:
        with open(setup) as handle:
            text = handle.read()
        signal = re.search(r"set_routing_layers\s+.*-signal\s+M(\d)-M(\d)", text)
        clock = re.search(r"set_routing_layers\s+.*-clock\s+M(\d)-M(\d)", text)
        if not signal or signal.group(2) != "7":
            problems.append("signal routing does not end on M7")
        if clock and int(clock.group(2)) > 7:
            problems.append("clock routing goes above M7")
        with open(pdn) as handle:
            text = handle.read()
        for layer in ("M8", "M9"):
            if not re.search(rf"add_pdn_stripe\s+.*-layer\s+{layer}\b", text):
                problems.append(f"the grid has no {layer} straps")
    except OSError as error:
        problems.append(str(error))
    for layer in ("M8", "M9"):
        if layer not in layout.special_layers:
            problems.append(f"the layout has no {layer} supply wires")
    report.result("layers", not problems, "; ".join(problems) or "signals on M1 to M7, power mesh on M8 and M9")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", default=os.path.join(PROJECT_DIR, "build/synth/adwa_srch.v"))
    parser.add_argument("--setup", default=os.path.join(PROJECT_DIR, "flow/setup.tcl"))
    parser.add_argument("--pdn", default=os.path.join(PROJECT_DIR, "flow/pdn.tcl"))
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated checks that must fail, for a known bad layout")
    arguments = parser.parse_args()

    lefs = [os.path.join(PLATFORM_DIR, "lef", name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += glob.glob(os.path.join(PLATFORM_DIR, "lef", "fakeram*.lef"))
    sizes = read_lef_sizes(lefs)

    layout = Layout(arguments.def_file)
    report = Report()
    if layout.die is None or not layout.rows:
        report.result("layout", False, "no die area or rows in the DEF")
    elif layout.design not in TARGETS:
        report.result("layout", False, f"no floorplan targets for design {layout.design}")
    else:
        target = TARGETS[layout.design]
        core = layout.core(0.27)
        boxes = macro_boxes(layout, sizes)
        check_die(report, layout, core, target)
        check_utilization(report, layout, core, arguments.netlist, sizes, target)
        check_macros(report, layout, core, boxes, sizes, target)
        check_pins(report, layout)
        driving = driving_cells(layout)
        unused_spares = unused_spare_cells(layout, driving)
        check_chains(report, layout, unused_spares)
        check_dead_cells(report, layout, driving, unused_spares)
        check_settings(report, layout, arguments.setup, arguments.pdn)

    expected = {check for check in arguments.expect_fail.split(",") if check}
    if expected:
        missed = sorted(expected - report.failed)
        if missed:
            print(f"FAIL  the bad layout passed {', '.join(missed)}")
            return 1
        print(f"PASS  the bad layout fails {', '.join(sorted(expected))}")
        return 0
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
