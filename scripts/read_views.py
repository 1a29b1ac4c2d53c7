#!/usr/bin/env python3
# ----------------------------------------------------------------------
# read_views.py
# Layout views read back as a parent would
# ----------------------------------------------------------------------

import collections
import os
import re
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
VIEW_DIR = os.environ.get("VIEW_DIR") or os.path.join(PROJECT_DIR, "build", "views")
TOP = os.environ.get("DESIGN_NAME", "adwa_srch")
DIE = tuple(float(value) for value in os.environ.get("DIE_UM", "233.28 116.64").split())
OUTLINE_LAYER = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
TOLERANCE = 0.0005
FILL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def fail(reason):
    print(f"READ VIEWS LAYOUT: FAIL {reason}")
    sys.exit(1)


def need_file(name):
    path = os.path.join(VIEW_DIR, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    return path


def netlist_ports(path):
    """Port bits of the top module with their direction."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*(wire|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
    if not ports:
        fail(f"no port declaration in {path}")
    return ports


def lef_macro(path):
    """SIZE, class and pins (name: (direction, use)) of the one macro."""
    text = open(path).read()
    if not re.search(r"^END LIBRARY", text, re.MULTILINE):
        fail(f"{os.path.basename(path)} has no END LIBRARY: truncated")
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    if macros != [TOP]:
        fail(f"LEF macros are {macros}, expected [{TOP}]")
    body = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\s*$", text, re.MULTILINE | re.DOTALL)
    if not body:
        fail(f"LEF macro {TOP} has no END")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.MULTILINE)
    if not size:
        fail("LEF macro has no SIZE")
    macro_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.MULTILINE)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        if not re.search(r"^\s*RECT\s", pin, re.MULTILINE):
            fail(f"LEF pin {name} has no shape")
        pins[name] = (direction.group(1).lower() if direction else "?",
                      use.group(1).upper() if use else "SIGNAL")
    if len(pins) != len(re.findall(r"^  PIN ", body, re.MULTILINE)):
        fail("a LEF pin could not be parsed")
    return ((float(size.group(1)), float(size.group(2))),
            macro_class.group(1).strip() if macro_class else "?",
            (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            pins)


def layer_names():
    """Layer names from the kit's KLayout layer properties."""
    names = {}
    path = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyp")
    if os.path.isfile(path):
        for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(.*?)</name>", open(path).read()):
            names.setdefault((int(layer), int(datatype)), name.strip())
    names.setdefault(OUTLINE_LAYER, "DIEAREA")
    return names


def netlist_cells(path):
    """Instances of the netlist by cell name."""
    cells = collections.Counter()
    pattern = re.compile(r" ([A-Za-z_]\w*) (?:\\\S+|[A-Za-z_][\w$]*)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[match.group(1)] += 1
    return cells


def main():
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no klayout module in {sys.executable}: {error}")

    print(f"Views: {VIEW_DIR}")
    gds_path = need_file(f"{TOP}.gds")
    lef_path = need_file(f"{TOP}.lef")
    netlist_path = need_file(f"{TOP}.v")
    for path in (gds_path, lef_path, netlist_path):
        print(f"  {os.path.basename(path)}: {os.path.getsize(path)} bytes")

    # GDS
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"GDS read failed: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS top cells: {tops}, dbu {layout.dbu} um")
    if tops != [TOP]:
        fail(f"GDS top cells are {tops}, expected [{TOP}]")
    top = layout.top_cell()
    bbox = top.dbbox()
    print(f"GDS bounding box: ({bbox.left:.3f}, {bbox.bottom:.3f}) ({bbox.right:.3f}, {bbox.top:.3f}) "
          f"= {bbox.width():.3f} x {bbox.height():.3f} um")

    outline_index = layout.find_layer(*OUTLINE_LAYER)
    outlines = [] if outline_index is None else [s.dbbox() for s in top.shapes(outline_index).each()]
    if len(outlines) != 1:
        fail(f"{len(outlines)} outline shapes on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]} in {TOP}")
    outline = outlines[0]
    print(f"GDS outline (DIEAREA {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}): ({outline.left:.3f}, {outline.bottom:.3f}) "
          f"({outline.right:.3f}, {outline.top:.3f}) = {outline.width():.3f} x {outline.height():.3f} um")

    # Instances by kind
    masters = collections.Counter()
    for instance in top.each_inst():
        masters[layout.cell(instance.cell_index).name] += instance.size()
    kinds = collections.Counter()
    for name, count in masters.items():
        if name.upper().startswith("VIA"):
            kinds["vias"] += count
        elif FILL_CELL.match(name):
            kinds["filler and tap cells"] += count
        elif name.startswith("fakeram"):
            kinds["macros"] += count
        else:
            kinds["logic cells"] += count
    print(f"GDS instances in {TOP}: {sum(masters.values())} of {len(masters)} cells: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # The netlist has neither fillers nor taps: its cells must match the rest.
    placed = collections.Counter({name: count for name, count in masters.items()
                                  if not (name.upper().startswith("VIA") or FILL_CELL.match(name))})
    instances = netlist_cells(netlist_path)
    print(f"Netlist instances: {sum(instances.values())} of {len(instances)} cells")
    if placed != instances:
        differ = sorted(set(placed) ^ set(instances) | {n for n in placed if placed[n] != instances[n]})
        fail(f"GDS and netlist instances differ for {len(differ)} cells, first {differ[0]}: "
             f"GDS {placed[differ[0]]}, netlist {instances[differ[0]]}")
    print("GDS cell instances match the netlist, cell by cell")

    # Empty and abstract cells: a leaf with only an outline, pin shapes or labels
    empty, abstract = [], []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            empty.append(cell.name)
            continue
        if cell.child_cells() or cell.name.upper().startswith("VIA"):
            continue
        drawn = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if all((layout.get_info(index).layer, layout.get_info(index).datatype) == OUTLINE_LAYER
               or layout.get_info(index).datatype in (PIN_DATATYPE, LABEL_DATATYPE) for index in drawn):
            abstract.append(cell.name)
    print(f"Empty cells: {sorted(empty) or 'none'}")
    print(f"Abstract cells (outline, pin shapes or labels only): {sorted(abstract) or 'none'}")
    macros = sorted(name for name in masters if name.startswith("fakeram"))
    if empty:
        fail(f"empty cells in the GDS: {sorted(empty)}")
    if sorted(abstract) != macros:
        fail(f"abstract cells {sorted(abstract)} are not the macros {macros}")

    # Layers, with the shapes of every cell counted once
    names = layer_names()
    print("GDS layers (layer/datatype name: shapes):")
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        print(f"  {info.layer}/{info.datatype} {names.get((info.layer, info.datatype), '?')}: {count}")

    # Top-level pin labels
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == LABEL_DATATYPE:
            labels |= {shape.text_string for shape in top.shapes(index).each() if shape.is_text()}

    # LEF and netlist
    size, macro_class, origin, pins = lef_macro(lef_path)
    ports = netlist_ports(netlist_path)
    supply = sorted(name for name, (_, use) in pins.items() if use in ("POWER", "GROUND"))
    signal = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    print(f"LEF: MACRO {TOP} CLASS {macro_class} SIZE {size[0]} BY {size[1]} ORIGIN {origin[0]} {origin[1]}")
    print(f"LEF pins: {len(pins)} ({len(signal)} signal, supply {supply}); netlist ports: {len(ports)}; "
          f"GDS top labels: {len(labels)}")

    if abs(size[0] - DIE[0]) > TOLERANCE or abs(size[1] - DIE[1]) > TOLERANCE:
        fail(f"LEF SIZE {size[0]} x {size[1]} is not the die {DIE[0]} x {DIE[1]}")
    if abs(size[0] - 2 * size[1]) > TOLERANCE:
        fail(f"LEF SIZE {size[0]} x {size[1]} is not 2:1")
    print(f"LEF SIZE is the die {DIE[0]} x {DIE[1]} um, aspect {size[0] / size[1]:.4f}")

    only_lef = sorted(set(signal) - set(ports))
    only_netlist = sorted(set(ports) - set(signal))
    if only_lef or only_netlist:
        fail(f"LEF pins not in the netlist: {only_lef[:5]} ({len(only_lef)}); "
             f"netlist ports not in the LEF: {only_netlist[:5]} ({len(only_netlist)})")
    turned = sorted(name for name in ports if signal[name] != ports[name])
    if turned:
        fail(f"{len(turned)} pins differ in direction between LEF and netlist, first {turned[0]}")
    print(f"LEF signal pins and netlist ports match: {len(ports)}, directions agree")

    unlabelled = sorted(set(pins) - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} LEF pins have no label in the GDS top cell, first {unlabelled[0]}")
    print(f"Every LEF pin has a GDS label ({len(labels)} labels)")

    # Both at the origin, as a parent places them
    if (origin != (0.0, 0.0) or abs(outline.left) > TOLERANCE or abs(outline.bottom) > TOLERANCE
            or abs(outline.width() - size[0]) > TOLERANCE or abs(outline.height() - size[1]) > TOLERANCE):
        fail(f"LEF SIZE {size[0]} x {size[1]} at ORIGIN {origin} differs from the GDS outline {outline}")
    if not bbox.inside(outline):
        fail(f"GDS bounding box {bbox} reaches beyond the outline {outline}")
    print("LEF SIZE equals the GDS outline, which holds the whole layout")

    print("READ VIEWS LAYOUT: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # any other read error is a failure too
        fail(f"{type(error).__name__}: {error}")
