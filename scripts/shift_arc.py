#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_arc.py
# Copy of a Liberty view with one arc shifted
# ----------------------------------------------------------------------

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(line, amount):
    # Only the quoted lists hold table values.
    return re.sub(r'"[^"]*"', lambda match: NUMBER.sub(
        lambda number: f"{float(number.group()) + amount:g}", match.group()), line)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a Liberty view with one clock-to-output table shifted.")
    parser.add_argument("--pin", required=True, help="output pin, for example res_valid")
    parser.add_argument("--table", default="cell_rise", choices=["cell_rise", "cell_fall"])
    parser.add_argument("--copy", default="late", choices=["late", "early"],
                        help="late arc, or the early copy that carries an sdf_cond")
    parser.add_argument("--by", type=float, required=True, help="shift in the view's time unit")
    parser.add_argument("view")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.view).read().split("\n")
    except OSError as error:
        print(f"shift_arc: FAIL {arguments.view}: {error.strerror}")
        return 1

    in_pin = False
    depth = 0
    group = None
    shifting = False
    in_values = False
    shifted = 0
    pin_header = re.compile(r'^\s*pin\("?' + re.escape(arguments.pin) + r'"?\)\s*\{')
    for number, line in enumerate(lines):
        if not in_pin:
            if pin_header.match(line):
                in_pin = True
                depth = 0
            else:
                continue
        depth += line.count("{") - line.count("}")
        if re.match(r"^\s*timing\(\)\s*\{", line):
            group = {"early": False, "clocked": False}
        elif group is not None and "sdf_cond" in line:
            group["early"] = True
        elif group is not None and re.match(r"^\s*timing_type\s*:\s*rising_edge\s*;", line):
            group["clocked"] = True
        elif group is not None and re.match(rf"^\s*{arguments.table}\(", line):
            copy = "early" if group["early"] else "late"
            shifting = group["clocked"] and copy == arguments.copy
            if shifting:
                shifted += 1
        elif shifting:
            # An index inside the table keeps its values.
            if "values(" in line:
                in_values = True
            if in_values:
                lines[number] = shift_values(line, arguments.by)
                in_values = not line.rstrip().endswith(");")
            if "}" in line:
                shifting = False
        if depth <= 0:
            in_pin = False

    if shifted != 1:
        print(f"shift_arc: FAIL {shifted} {arguments.copy} {arguments.table} tables of pin {arguments.pin}, not 1")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"shift_arc: {arguments.pin} {arguments.copy} {arguments.table} shifted by {arguments.by:g} "
          f"into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
