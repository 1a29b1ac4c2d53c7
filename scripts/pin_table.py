#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py
# Signal pins of a layout as placement commands
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the layout whose pins are kept")
parser.add_argument("table", help="Tcl file of place_pin commands to write, or to compare with --check")
parser.add_argument("--check", action="store_true", help="fail when the table differs from the layout's pins")
parser.add_argument("--source", default="the final DEF of release 1.2",
                    help="what the layout is, for the table's header")
parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="map the pins onto a larger die of this size in um")
parser.add_argument("--description", default="Signal pins of the block, held from release 1.2",
                    help="description line of the table's banner")
args = parser.parse_args()


def fail(message):
    print(f"pin_table: FAIL, {message}")
    sys.exit(1)


# Pins section
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
if not units or not section:
    fail(f"{args.def_file} has no UNITS or PINS section")
dbu = int(units.group(1))
entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
if len(entries) != int(section.group(1)):
    fail(f"{args.def_file} lists {len(entries)} pins, its header {section.group(1)}")

# Die and tracks, for a table mapped onto another die
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
if args.die and not die:
    fail(f"{args.def_file} has no DIEAREA to map from")
track_steps = {}
for axis, _, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.MULTILINE):
    track_steps[(layer, axis)] = int(step)


# A mapped pin keeps its edge, layer and shape. West pins move up by half
# the added height and north and south pins east by half the added width,
# so that they keep their place against the middle of their edge. East
# and north pins follow their edge, and east pins keep their height,
# because the macros beside them are flush south. Each move must be a
# whole number of tracks of the pin's layer.
def mapped(name, layer, x, y):
    old_x0, old_y0, old_x1, old_y1 = map(int, die.groups())
    new_width, new_height = (round(size * dbu) for size in args.die)
    added_x = new_width - (old_x1 - old_x0)
    added_y = new_height - (old_y1 - old_y0)
    if added_x < 0 or added_y < 0:
        fail(f"the die of {args.die[0]:.3f} x {args.die[1]:.3f} um is smaller than that of {args.def_file}")
    distances = {"west": x - old_x0, "east": old_x1 - x, "south": y - old_y0, "north": old_y1 - y}
    edge = min(distances, key=distances.get)
    move = {"west": (0, added_y / 2), "east": (added_x, 0),
            "south": (added_x / 2, 0), "north": (added_x / 2, added_y)}[edge]
    along = "Y" if edge in ("west", "east") else "X"
    shift = move[1] if along == "Y" else move[0]
    step = track_steps.get((layer, along))
    if step is None:
        fail(f"{args.def_file} has no {along} tracks on {layer} for pin {name}")
    if shift != int(shift) or int(shift) % step:
        fail(f"pin {name} on the {edge} edge would move {shift / dbu:.4f} um, "
             f"not a whole number of {layer} tracks ({step / dbu:.3f} um)")
    return x + move[0], y + move[1]


# One command a signal pin
# Supply pins are drawn by the grid and stay out of the table. A signal
# pin has one shape, given relative to its placed point.
commands = []
for entry in entries:
    name = re.match(r"- (\S+)", entry)
    if not name:
        fail(f"unreadable pin entry: {entry[:60]}")
    if "+ SPECIAL" in entry:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    point = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(shapes) != 1 or not point:
        fail(f"pin {name.group(1)} has {len(shapes)} shapes or no placed point")
    if point.group(4) != "N":
        fail(f"pin {name.group(1)} is placed {point.group(4)}, not N")
    layer, x0, y0, x1, y1 = shapes[0][0], *map(int, shapes[0][1:])
    x, y = int(point.group(2)), int(point.group(3))
    if args.die:
        x, y = mapped(name.group(1), layer, x, y)
    centre_x = x + (x0 + x1) / 2 / 1.0
    centre_y = y + (y0 + y1) / 2 / 1.0
    commands.append(
        f"place_pin -pin_name {{{name.group(1)}}} -layer {layer} "
        f"-location {{{centre_x / dbu:.4f} {centre_y / dbu:.4f}}} "
        f"-pin_size {{{(x1 - x0) / dbu:.4f} {(y1 - y0) / dbu:.4f}}}")
if not commands:
    fail(f"{args.def_file} has no signal pin")

banner = "# " + "-" * 70
generated = f"# Generated by scripts/pin_table.py from {args.source}"
if args.die:
    generated += f",\n# mapped onto a die of {args.die[0]:.2f} x {args.die[1]:.2f} um"
lines = [banner, "# pins.tcl", f"# {args.description}", banner, "", f"{generated}; do not edit.", ""]
lines += commands
table = "\n".join(lines) + "\n"

if args.check:
    try:
        committed = open(args.table).read()
    except OSError as error:
        fail(f"cannot read {args.table}: {error}")
    if committed != table:
        kept = [line for line in committed.splitlines() if line.startswith("place_pin")]
        changed = [line for line in commands if line not in kept]
        first = re.search(r"-pin_name \{(\S+)\}", changed[0]).group(1) if changed else "none"
        fail(f"{args.table} differs from the pins of {args.def_file}: {len(changed)} pins changed, first {first}")
    print(f"pin_table: PASS, {len(commands)} signal pins of {args.def_file} equal {args.table}")
else:
    with open(args.table, "w") as stream:
        stream.write(table)
    print(f"pin_table: {len(commands)} signal pins written to {args.table}")
