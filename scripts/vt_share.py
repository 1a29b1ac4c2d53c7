#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py
# Threshold-voltage share of the standard cells
# ----------------------------------------------------------------------

import argparse
import fnmatch
import sys
from collections import Counter

import design_files


def count_def(path):
    design = design_files.read_def(path)
    return Counter(master for _, master in design.components)


def count_verilog(path, top):
    modules = design_files.read_verilog(path)
    if top is None:
        used = {instance.master for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise design_files.FormatError(f"{path}: top module unclear ({', '.join(tops)}), give --top")
        top = tops[0]
    if top not in modules:
        raise design_files.FormatError(f"{path}: no module {top}")

    # Hierarchical netlists count every leaf once per instance of its parent.
    masters = Counter()
    cache = {}

    def leaves(name, trail):
        if name in trail:
            raise design_files.FormatError(f"{path}: module {name} instantiates itself")
        if name not in cache:
            counted = Counter()
            for instance in modules[name].instances:
                if instance.master in modules:
                    counted.update(leaves(instance.master, trail | {name}))
                else:
                    counted[instance.master] += 1
            cache[name] = counted
        return cache[name]

    masters.update(leaves(top, frozenset()))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and hold SLVT to a limit.")
    parser.add_argument("design", help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent (default 25)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--macro", action="append", default=[], metavar="GLOB",
                        help="masters that are macros (default fakeram*)")
    options = parser.parse_args()
    macro_patterns = options.macro or ["fakeram*"]

    try:
        if options.design.endswith((".def", ".def.gz")):
            masters = count_def(options.design)
        elif options.design.endswith((".v", ".v.gz", ".sv")):
            masters = count_verilog(options.design, options.top)
        else:
            raise design_files.FormatError(f"{options.design}: neither a netlist (.v) nor a DEF (.def)")
    except design_files.FormatError as error:
        print(f"vt_share: FAIL: {error}")
        return 1

    # Fill, tap and decap cells are physical only and stay out of the count.
    flavours = Counter()
    physical = 0
    macros = 0
    unknown = set()
    for master, count in masters.items():
        if design_files.is_physical(master):
            physical += count
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros += count
        elif design_files.cell_flavour(master):
            flavours[design_files.cell_flavour(master)] += count
        else:
            unknown.add(master)

    if unknown:
        print(f"vt_share: FAIL: {options.design}: masters of no known flavour: {', '.join(sorted(unknown))}")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"vt_share: FAIL: {options.design}: no standard cell found")
        return 1

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= options.limit else "FAIL"
    parts = [f"{name} {flavours[name]} ({100.0 * flavours[name] / cells:.2f} %)"
             for name in ("SLVT", "LVT", "RVT", "SRAM") if flavours[name] or name != "SRAM"]
    print(f"vt_share: {verdict}: {cells} cells, " + ", ".join(parts)
          + f", limit {options.limit:.2f} % SLVT ({physical} physical cells and {macros} macros not counted)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
