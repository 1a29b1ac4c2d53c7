#!/usr/bin/env python3
# ----------------------------------------------------------------------
# utilization.py
# Core utilization of a DEF, macros included
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import design_files


def main():
    parser = argparse.ArgumentParser(description="Cell and macro area over core area, from a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--expect", type=float, required=True, help="expected utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed difference in percentage points")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's cell and macro LEFs)")
    parser.add_argument("--scan-twins", action="store_true",
                        help="count each DFFHQNx flop at the area of its SDFHx twin")
    options = parser.parse_args()

    try:
        platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        lef_files = options.lef or design_files.kit_lef_files(platform_dir)
        sites = {}
        macros = design_files.read_lef(lef_files, sites)
        design = design_files.read_def(options.def_file)
    except design_files.FormatError as error:
        print(f"utilization: FAIL: {error}")
        return 1

    # The core is the outline of the rows as the floorplan made them.
    # Rows cut around macros still leave the full outline in place.
    if not design.rows:
        print(f"utilization: FAIL: {options.def_file}: no ROW")
        return 1
    for site, x, y, columns, rows, step_x, step_y in design.rows:
        if rows != 1 or site not in sites:
            print(f"utilization: FAIL: {options.def_file}: row at ({x}, {y}) unparsed or of unknown site {site}")
            return 1
    x_low = min(x for _, x, _, _, _, _, _ in design.rows)
    y_low = min(y for _, _, y, _, _, _, _ in design.rows)
    x_high = max(x + columns * step_x for _, x, _, columns, _, step_x, _ in design.rows)
    y_high = max(y + round(sites[site].height * design.units) for site, _, y, _, _, _, _ in design.rows)
    core_area = (x_high - x_low) * (y_high - y_low) / design.units ** 2

    # Fill, tap and decap cells are physical only and stay out of the sum.
    cell_area = 0.0
    macro_area = 0.0
    physical = 0
    missing = set()
    for _, master in design.components:
        if design_files.is_physical(master):
            physical += 1
            continue
        if options.scan_twins:
            master = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)
        if master not in macros:
            missing.add(master)
            continue
        area = macros[master].width * macros[master].height
        if macros[master].kind == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    if missing:
        print(f"utilization: FAIL: {options.def_file}: no LEF size for {', '.join(sorted(missing))}")
        return 1
    if cell_area == 0.0 or core_area <= 0.0:
        print(f"utilization: FAIL: {options.def_file}: no cell area or no core")
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict = "PASS" if abs(utilization - options.expect) <= options.tolerance else "FAIL"
    print(f"utilization: {verdict}: {utilization:.2f} % (cells {cell_area:.2f} um2, macros {macro_area:.2f} um2, "
          f"core {(x_high - x_low) / design.units:.2f} x {(y_high - y_low) / design.units:.2f} um, "
          f"expected {options.expect:.2f} +- {options.tolerance:.2f} %, {physical} physical cells not counted)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
