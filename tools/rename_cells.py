#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rename_cells.py
# Renames cell instances in a netlist copy
# ----------------------------------------------------------------------

import sys

if len(sys.argv) < 3:
    sys.exit("usage: rename_cells.py NETLIST OLD=NEW ...")

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

# An instance name is followed by a space and its pin list. New names
# with brackets or dollars are written as escaped identifiers.
for pair in sys.argv[2:]:
    old, new = pair.split("=", 1)
    count = text.count(f" {old} (")
    if count != 1:
        sys.exit(f"rename_cells: {old} found {count} times in {path}, not once")
    text = text.replace(f" {old} (", f" \\{new}  (")

with open(path, "w") as stream:
    stream.write(text)
print(f"rename_cells: {len(sys.argv) - 2} instances renamed in {path}")
