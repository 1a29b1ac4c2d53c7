#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_gds.py
# GDS of the routed block from DEF and cell layouts
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def macro_names(lef_file):
    text = Path(lef_file).read_text()
    return set(re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="Stream the routed block to GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--macros", nargs="*",
                        default=["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"])
    parser.add_argument("--abstract", default=r"fakeram.*",
                        help="cells that have no layout in the kit and keep their LEF abstract: "
                             "outline and pin labels")
    args = parser.parse_args()

    platform = Path(args.platform)
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in args.macros]
    cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

    # Layer map and reader options
    # The technology file names its LEF relative to the DEF's folder, so
    # every LEF is given here with its full path instead.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in [tech_lef, *cell_lefs, *macro_lefs]]
    options.lefdef_config.read_lef_with_def = False
    # Every macro is read with its LEF geometry, also one that names a
    # FOREIGN cell, so that a cell without a layout keeps its abstract.
    # Obstructions are not produced, as the technology file sets.
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(str(path))
        libraries.append(library)

    masters = set()
    for path in [*cell_lefs, *macro_lefs]:
        masters |= macro_names(path)

    # A check that flattens the layout reads pin shapes as metal, and the
    # LEF pin rectangles of an SRAM then stand 24 nm from the router's
    # stubs at the macro edge (M4.S.2). The abstract keeps the outline and
    # the pin labels, and the parent puts the SRAM layout in its place.
    pin_layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).name.endswith(options.lefdef_config.pins_suffix)]
    abstract = re.compile(args.abstract)
    replaced = 0
    abstracts = set()
    missing = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif abstract.fullmatch(cell.name):
            for index in pin_layers:
                cell.shapes(index).clear()
            abstracts.add(cell.name)
        else:
            missing.add(cell.name)

    if missing:
        print(f"stream_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"stream_gds: {top.name} with {replaced} cell layouts, "
          f"{len(abstracts)} LEF abstracts ({', '.join(sorted(abstracts))}), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
