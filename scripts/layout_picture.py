#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py
# README picture of a placed or routed layout
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import design_files

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    db = None

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_NAMES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x128.lef",
]
MACRO_COUNT = 8
CLOCK_PIN = "clk"

# ----------------------------------------------------------------------
# Colour classes
# ----------------------------------------------------------------------

# Legend column, legend text, colour and units of each class. A cell
# matches on the first two levels of its name, then on the first level,
# and a cell that matches no unit goes to the empty one.
CLASSES = [
    ("u_front", "u_input, u_ref_store, glue", 0x8c564b, ["u_front.u_input", "u_front.u_ref_store", "u_front"]),
    ("u_front", "u_derotator",                0xff7f0e, ["u_front.u_derotator"]),
    ("u_front", "u_cp_autocorr",              0xbcbd22, ["u_front.u_cp_autocorr"]),
    ("u_front", "u_cordic",                   0xe377c2, ["u_front.u_cordic"]),
    ("u_front", "u_window",                   0x9467bd, ["u_front.u_window"]),
    ("u_back",  "u_correlator",               0x9ecae1, ["u_back.u_correlator"]),
    ("u_back",  "u_energy",                   0x1f5fa8, ["u_back.u_energy"]),
    ("u_back",  "u_profile",                  0x2ca02c, ["u_back.u_profile"]),
    ("u_back",  "u_cand_list",                0x17becf, ["u_back.u_cand_list"]),
    ("u_back",  "u_result_port, glue",        0x98df8a, ["u_back.u_result_port", "u_back"]),
    ("top",     "u_search_ctrl, u_cmd_core",  0x3b3b80, ["u_search_ctrl", "u_cmd_core"]),
    ("top",     "u_reg_bank",                 0xe7ba52, ["u_reg_bank"]),
    ("top",     "u_ring_node, u_cmd_ring",    0xc03060, ["u_ring_node", "u_cmd_ring"]),
    ("top",     "buffers, clock tree, glue",  0xa8a8a8, [""]),
]
COLUMN_TITLES = {"u_front": "u_front", "u_back": "u_back", "top": "top level"}

UNIT_CLASS = {}
for index, (_, _, _, units) in enumerate(CLASSES):
    for unit in units:
        UNIT_CLASS[unit] = index

BACKGROUND = 0xffffff
DIE_COLOUR = 0x000000
CORE_COLOUR = 0x707070
MACRO_FILL = 0xf4f4f4
MACRO_FRAME = 0x202020
PIN_COLOUR = 0x303030
CLOCK_COLOUR = 0xd62728
TEXT_COLOUR = 0x101010

MACRO_LABELS = [
    (r"u_front\.u_delay_ram\.u_macro$", "DLY"),
    (r"u_front\.u_window_ram(\d+)\.u_macro$", "WIN{0}"),
    (r"u_front\.u_ref_ram\.u_macro$", "REF"),
    (r"u_back\.u_profile\.u_profile_ram(\d+)\.u_macro$", "PRF{0}"),
]


# A highlighted cell is drawn at least this many pixels wide and high,
# so that single cells stay visible at README scale.
HIGHLIGHT_PIXELS = 3


def cell_class(name):
    parts = re.split(r"[./]", name)[:-1]
    for levels in (2, 1):
        if len(parts) >= levels and ".".join(parts[:levels]) in UNIT_CLASS:
            return UNIT_CLASS[".".join(parts[:levels])]
    return UNIT_CLASS[""]


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    parts = [part for part in re.split(r"[./]", name) if part != "u_macro"]
    return parts[-1].replace("u_", "").upper()


# ----------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------

class Highlight:
    def __init__(self, label, colour):
        self.label = label
        self.colour = colour
        self.patterns = {}
        self.matches = {}
        self.cells = 0

    def add(self, patterns):
        for pattern in patterns:
            # Only * is a wildcard, so bus indexes such as [57] match literally.
            self.patterns[pattern] = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
            self.matches.setdefault(pattern, 0)

    def match(self, name):
        found = [pattern for pattern, expression in self.patterns.items() if expression.fullmatch(name)]
        for pattern in found:
            self.matches[pattern] += 1
        self.cells += bool(found)
        return bool(found)


def highlight_argument(text):
    patterns, _, rest = text.partition(":")
    colour, _, label = rest.partition(":")
    if not patterns or not label or not re.fullmatch(r"#?[0-9a-fA-F]{6}", colour):
        raise argparse.ArgumentTypeError(f"'{text}' is not PATTERN:COLOUR:LABEL, such as 'spare_c*:#d62728:spare cells'")
    return [pattern for pattern in patterns.split(",") if pattern], int(colour.lstrip("#"), 16), label


def merge_highlights(arguments):
    """One legend entry for each label, holding the patterns given for it."""
    highlights = {}
    for patterns, colour, label in arguments:
        highlight = highlights.setdefault(label, Highlight(label, colour))
        if highlight.colour != colour:
            raise design_files.FormatError(f"highlight '{label}' is given two colours")
        highlight.add(patterns)
    return list(highlights.values())


# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []


def def_statements(source, end_keyword):
    words = []
    for line in source:
        line_words = line.split()
        if line_words[:2] == ["END", end_keyword]:
            return
        words.extend(line_words)
        if words and words[-1] == ";":
            yield words
            words = []
    raise design_files.FormatError(f"{end_keyword} section has no END")


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    layout = Layout()
    sections_left = {"COMPONENTS", "PINS"}
    with design_files.open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                layout.rows.append(read_row(words))
            elif keyword == "COMPONENTS":
                for statement in def_statements(source, keyword):
                    where = placement(statement)
                    if statement[0] == "-" and where:
                        layout.components.append((statement[1], statement[2]) + where)
                sections_left.discard(keyword)
            elif keyword == "PINS":
                for statement in def_statements(source, keyword):
                    read_pin(layout, statement)
                sections_left.discard(keyword)
            if not sections_left:
                break
    if layout.units is None or layout.die is None:
        raise design_files.FormatError(f"{path}: no UNITS or DIEAREA")
    if sections_left:
        raise design_files.FormatError(f"{path}: no {' or '.join(sorted(sections_left))} section")
    return layout


def read_row(words):
    # ROW name site x y orient DO columns BY rows STEP x y ;
    try:
        return (words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                int(words[11]), int(words[12]))
    except (IndexError, ValueError):
        raise design_files.FormatError(f"unparsed row: {' '.join(words)}")


def read_pin(layout, statement):
    if statement[0] != "-":
        return
    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
    if use in ("POWER", "GROUND") or "SPECIAL" in statement:
        return
    where = placement(statement)
    if where:
        layout.pins.append((statement[1], where[0], where[1]))


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

class Picture:
    def __init__(self, units, pixel):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.pixel = pixel
        self.layers = []
        self.text_origins = []

    def layer(self, fill, frame, hollow=False, line_width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame, hollow, line_width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.Box(round(left), round(bottom), round(right), round(top)))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.Polygon([db.Point(round(x), round(y)) for x, y in points]))

    def text(self, layer, string, x, y, size):
        # The stroke font draws lines one pixel wide, which fade once a
        # README scales the picture down. Each text is repeated shifted by
        # a pixel in x and y to thicken the strokes.
        for dx, dy in ((0, 0), (self.pixel, 0), (0, self.pixel), (self.pixel, self.pixel)):
            text = db.Text(string, db.Trans(round(x + dx), round(y + dy)))
            text.size = round(size)
            text.valign = db.Text.VAlignBottom
            self.top.shapes(layer).insert(text)
        self.text_origins.append((x, y))

    def label(self, layer, string, box, height):
        generator = db.TextGenerator.default_generator()
        unit_height = generator.text(string, self.layout.dbu, 1.0).bbox().height()
        region = generator.text(string, self.layout.dbu, height / unit_height)
        left, bottom, right, top = box
        if region.bbox().width() > 0.9 * (right - left):
            region.transform(db.Trans(db.Trans.R90))
        centre = region.bbox().center()
        region.move(round((left + right) / 2 - centre.x), round((bottom + top) / 2 - centre.y))
        self.top.shapes(layer).insert(region)

    def mask_text_origins(self, colour):
        # The viewer marks every text origin with a dot in the text colour.
        # Cover the dots with background boxes, which is safe because the
        # first glyph of a left aligned text starts a few pixels further on.
        layer = self.layer(colour, colour)
        for x, y in self.text_origins:
            self.box(layer, x - self.pixel, y - self.pixel, x + 2.5 * self.pixel, y + 2.5 * self.pixel)


def new_view(layout, layers):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, hollow, line_width in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    for name, value in (("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"),
                        ("text-visible", "true"), ("text-font", "2"), ("apply-text-trans", "true"),
                        ("text-lazy-rendering", "false")):
        view.set_config(name, value)
    return view


def text_widths(strings, size):
    # The stroke font is proportional and the API gives no metrics for it,
    # so the strings are drawn once at 1 um and measured to the last ink.
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("widths")
    layer = layout.layer(1, 0)
    for row, string in enumerate(strings):
        text = db.Text(string, db.Trans(0, -2000 * row))
        text.size = 1000
        text.valign = db.Text.VAlignBottom
        cell.shapes(layer).insert(text)
    view = new_view(layout, [(layer, TEXT_COLOUR, TEXT_COLOUR, False, 1)])

    scale = 20
    area = db.DBox(0, -2.0 * len(strings), 1.5 * max(len(string) for string in strings), 2.0)
    columns, rows = round(area.width() * scale), round(area.height() * scale)
    pixels = view.get_pixels_with_options(columns, rows, 0, 1, 0, area)
    widths = {}
    for row, string in enumerate(strings):
        band = range(round((0.9 + 2 * row) * scale), round((2.5 + 2 * row) * scale))
        right = 0
        for column in range(columns - 1, 0, -1):
            if any(pixels.pixel(column, y) & 0xffffff != BACKGROUND for y in band):
                right = column
                break
        widths[string] = right / scale * size
    return widths


def draw(layout, sizes, sites, width, highlights):
    um = layout.units
    die_left, die_bottom, die_right, die_top = layout.die
    die_width = die_right - die_left
    margin = 4 * um

    label_size = 4.2 * um
    legend_size = 3.9 * um
    title_size = 4.1 * um
    swatch = 3.6 * um
    gap = 1.6 * um
    spacing = 5 * um
    line_pitch = 5.6 * um

    legend = []
    for key, title in COLUMN_TITLES.items():
        rows = [(string, index) for index, (column, string, _, _) in enumerate(CLASSES) if column == key]
        if key == "top":
            rows += [("SRAM macro", "macro"), ("I/O pin", "pin")]
        legend.append((title, rows))
    if highlights:
        legend.append(("highlighted", [(highlight.label, ("highlight", index))
                                       for index, highlight in enumerate(highlights)]))
    widths = text_widths([string for _, rows in legend for string, _ in rows], legend_size)
    column_widths = [swatch + gap + max(widths[string] for string, _ in rows) for _, rows in legend]
    legend_width = sum(column_widths) + spacing * (len(legend) - 1)
    legend_left = die_left + (die_width - legend_width) / 2
    picture_left = min(die_left, legend_left) - margin
    picture_right = max(die_right, legend_left + legend_width) + margin
    picture = Picture(um, (picture_right - picture_left) / width)

    # cells by class
    class_layers = [picture.layer(colour, colour) for _, _, colour, _ in CLASSES]
    counts = [0] * len(CLASSES)
    skipped = 0
    macros = []
    marked = []
    for name, master, x, y, orient in layout.components:
        if design_files.is_physical(master):
            skipped += 1
            continue
        macro = sizes[master]
        cell_width, cell_height = macro.width * um, macro.height * um
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if macro.kind and macro.kind.startswith("BLOCK"):
            macros.append((name, x, y, x + cell_width, y + cell_height))
            continue
        index = cell_class(name)
        counts[index] += 1
        picture.box(class_layers[index], x, y, x + cell_width, y + cell_height)
        plain_name = name.replace("\\", "")
        matched = [number for number, highlight in enumerate(highlights) if highlight.match(plain_name)]
        if matched:
            marked.append((matched[0], x + cell_width / 2, y + cell_height / 2, cell_width, cell_height))

    if len(macros) < MACRO_COUNT:
        raise design_files.FormatError(f"{len(macros)} SRAM macros found, {MACRO_COUNT} expected")
    unmatched = [pattern for highlight in highlights for pattern, count in highlight.matches.items() if not count]
    if unmatched:
        raise design_files.FormatError(f"no cell matches the highlight pattern {', '.join(unmatched)}")

    # highlighted cells over the unit colours, the first highlight on top:
    # layers are drawn in the order they are made
    highlight_layers = {}
    for index in reversed(range(len(highlights))):
        highlight_layers[index] = picture.layer(highlights[index].colour, highlights[index].colour)
    least = HIGHLIGHT_PIXELS * picture.pixel
    for index, centre_x, centre_y, cell_width, cell_height in marked:
        half_width, half_height = max(cell_width, least) / 2, max(cell_height, least) / 2
        picture.box(highlight_layers[index], centre_x - half_width, centre_y - half_height,
                    centre_x + half_width, centre_y + half_height)
    clock = [pin for pin in layout.pins if pin[0] == CLOCK_PIN]
    if not clock:
        raise design_files.FormatError(f"no '{CLOCK_PIN}' pin in the PINS section")

    # die and core outlines
    die_layer = picture.layer(DIE_COLOUR, DIE_COLOUR, hollow=True, line_width=2)
    picture.box(die_layer, die_left, die_bottom, die_right, die_top)
    core_layer = picture.layer(CORE_COLOUR, CORE_COLOUR, hollow=True)
    row_boxes = []
    for site, x, y, columns, rows, step_x, step_y in layout.rows:
        site_height = sites[site].height * um if site in sites else 0
        row_boxes.append((x, y, x + columns * step_x, y + (rows - 1) * step_y + site_height))
    if row_boxes:
        picture.box(core_layer, min(row[0] for row in row_boxes), min(row[1] for row in row_boxes),
                    max(row[2] for row in row_boxes), max(row[3] for row in row_boxes))

    # SRAM macros
    macro_layer = picture.layer(MACRO_FILL, MACRO_FRAME, line_width=2)
    label_layer = picture.layer(TEXT_COLOUR, TEXT_COLOUR)
    for name, left, bottom, right, top in macros:
        picture.box(macro_layer, left, bottom, right, top)
        picture.label(label_layer, macro_label(name), (left, bottom, right, top), label_size)

    # I/O pins
    pin_layer = picture.layer(PIN_COLOUR, PIN_COLOUR)
    reach = 1.6 * um
    half = 0.2 * um
    for name, x, y in layout.pins:
        if name == CLOCK_PIN:
            continue
        distances = [x - die_left, die_right - x, y - die_bottom, die_top - y]
        edge = distances.index(min(distances))
        if edge == 0:
            picture.box(pin_layer, die_left - reach, y - half, die_left, y + half)
        elif edge == 1:
            picture.box(pin_layer, die_right, y - half, die_right + reach, y + half)
        elif edge == 2:
            picture.box(pin_layer, x - half, die_bottom - reach, x + half, die_bottom)
        else:
            picture.box(pin_layer, x - half, die_top, x + half, die_top + reach)

    # clock entry
    clock_layer = picture.layer(CLOCK_COLOUR, CLOCK_COLOUR)
    _, clock_x, _ = clock[0]
    marker = 3.2 * um
    picture.polygon(clock_layer, [(clock_x, die_bottom + marker), (clock_x + marker, die_bottom),
                                  (clock_x, die_bottom - marker), (clock_x - marker, die_bottom)])
    picture.text(clock_layer, CLOCK_PIN, clock_x + marker + 0.4 * um, die_bottom - 1.3 * title_size, title_size)

    # legend
    legend_top = die_bottom - marker - 3.0 * um - title_size
    legend_bottom = legend_top
    x = legend_left
    for (title, rows), column_width in zip(legend, column_widths):
        y = legend_top
        picture.text(label_layer, title, x, y, title_size)
        for string, key in rows:
            y -= line_pitch
            if key == "pin":
                picture.box(pin_layer, x, y + 0.3 * swatch, x + swatch, y + 0.5 * swatch)
            elif key == "macro":
                picture.box(macro_layer, x, y, x + swatch, y + 0.8 * swatch)
            elif isinstance(key, tuple):
                picture.box(highlight_layers[key[1]], x, y, x + swatch, y + 0.8 * swatch)
            else:
                picture.box(class_layers[key], x, y, x + swatch, y + 0.8 * swatch)
            picture.text(label_layer, string, x + swatch + gap, y, legend_size)
        legend_bottom = min(legend_bottom, y)
        x += column_width + spacing

    picture.mask_text_origins(BACKGROUND)
    bounds = db.Box(round(picture_left), round(legend_bottom - margin),
                    round(picture_right), round(die_top + margin))
    return picture, bounds, counts, skipped, macros


def render(picture, bounds, width, path):
    view = new_view(picture.layout, picture.layers)
    height = round(width * bounds.height() / bounds.width())
    target = db.DBox(bounds) * picture.layout.dbu
    view.zoom_box(target)
    view.save_image_with_options(path, width, height, 0, 2, 0, target, False)
    return height


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG for the README.")
    parser.add_argument("--def", dest="def_file", required=True, metavar="DEF")
    parser.add_argument("--out", required=True, metavar="PNG")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    parser.add_argument("--highlight", action="append", default=[], type=highlight_argument,
                        metavar="PATTERN:COLOUR:LABEL",
                        help="draw the cells whose names match PATTERN (* is the only wildcard, several "
                             "patterns are parted by commas) in COLOUR (#rrggbb) over the unit colours, "
                             "with LABEL in the legend; repeatable")
    options = parser.parse_args()

    if db is None:
        print("layout_picture: FAIL: the klayout Python module is not installed")
        return 1
    start = time.time()
    try:
        lef_files = [os.path.join(PLATFORM_DIR, "lef", name) for name in LEF_NAMES]
        missing = [path for path in lef_files + [options.def_file] if not os.path.isfile(path)]
        if missing:
            raise design_files.FormatError(", ".join(missing) + ": no such file")
        sites = {}
        sizes = design_files.read_lef(lef_files, sites)
        layout = read_def(options.def_file)
        unknown = sorted({master for _, master, _, _, _ in layout.components if master not in sizes})
        if unknown:
            raise design_files.FormatError(f"masters missing from the LEFs: {', '.join(unknown[:5])}")
        highlights = merge_highlights(options.highlight)
        picture, bounds, counts, skipped, macros = draw(layout, sizes, sites, options.width, highlights)
    except design_files.FormatError as error:
        print(f"layout_picture: FAIL: {error}")
        return 1

    try:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        height = render(picture, bounds, options.width, options.out)
    except (OSError, RuntimeError) as error:
        print(f"layout_picture: FAIL: {options.out}: {error}")
        return 1

    print(f"{'Class':<36} {'Cells':>7}")
    for (column, string, _, _), count in zip(CLASSES, counts):
        prefix = "" if column == "top" else column + "."
        print(f"{prefix + string:<36} {count:>7}")
    print(f"{'drawn in total':<36} {sum(counts):>7}")
    print(f"{'fill and tap cells, not drawn':<36} {skipped:>7}")
    print(f"{'SRAM macros':<36} {len(macros):>7}")
    print(f"{'I/O pins':<36} {len(layout.pins):>7}")
    for highlight in highlights:
        print(f"{'highlighted: ' + highlight.label:<36} {highlight.cells:>7}")
    print(f"layout_picture: {options.out}, {options.width} x {height} px, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
