# ----------------------------------------------------------------------
# design_files.py
# Readers for gate netlists, DEF and LEF
# ----------------------------------------------------------------------

import gzip
import os
import re


class FormatError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise FormatError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------
# Cell names
# ----------------------------------------------------------------------

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_NAME = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\w+)_ASAP7_75t_(SL|L|R|SRAM)$")


def cell_flavour(master):
    match = CELL_NAME.match(master)
    return FLAVOURS[match.group(2)] if match else None


def is_physical(master):
    return PHYSICAL_NAME.match(master) is not None


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class LefSite:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}


def read_lef(paths, sites=None):
    macros = {}
    for path in paths:
        current = None
        pin = None
        site = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if site is not None:
                    if words[0] == "SIZE" and len(words) >= 4:
                        site.width = float(words[1])
                        site.height = float(words[3])
                    elif words[0] == "END":
                        if sites is not None and site.height is not None:
                            sites[site.name] = site
                        site = None
                    continue
                if words[0] == "SITE" and current is None and len(words) == 2:
                    site = LefSite(words[1])
                elif words[0] == "MACRO" and len(words) >= 2:
                    current = LefMacro(words[1])
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == current.name:
                    known = macros.get(current.name)
                    if known and (known.width, known.height) != (current.width, current.height):
                        raise FormatError(f"{path}: {current.name} differs from an earlier definition")
                    macros[current.name] = current
                    current = None
                elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                    current.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    current.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                    current.pins[pin] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    for macro in macros.values():
        if macro.width is None or macro.height is None:
            raise FormatError(f"LEF macro {macro.name} has no SIZE")
    if not macros:
        raise FormatError("no LEF macro read from " + ", ".join(paths))
    return macros


def kit_lef_files(platform_dir):
    lef_dir = os.path.join(platform_dir, "lef")
    if not os.path.isdir(lef_dir):
        raise FormatError(f"{lef_dir}: no such folder")
    return sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                  if name.endswith(".lef") and "_tech_" not in name)


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Def:
    def __init__(self):
        self.units = None
        self.components = []
        self.rows = []


def read_def(path):
    design = Def()
    with open_text(path) as source:
        lines = iter(source)
        number = 0
        for line in lines:
            number += 1
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif keyword == "ROW":
                design.rows.append(_def_row(words, number))
            elif keyword == "COMPONENTS" and len(words) >= 3:
                count = int(words[1])
                section = []
                text = []
                for line in lines:
                    number += 1
                    words = line.split()
                    if words[:2] == ["END", keyword]:
                        break
                    text.extend(words)
                    if text and text[-1] == ";":
                        section.append((number, text))
                        text = []
                else:
                    raise FormatError(f"{path}: {keyword} section has no END")
                if text:
                    raise FormatError(f"{path}: line {number}: statement not closed in {keyword}")
                if len(section) != count:
                    raise FormatError(f"{path}: {keyword} declares {count} entries, {len(section)} read")
                for line_number, statement in section:
                    if statement[0] != "-" or len(statement) < 4:
                        raise FormatError(f"{path}: line {line_number}: unparsed component")
                    design.components.append((statement[1], statement[2]))
    if design.units is None:
        raise FormatError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def _def_row(words, number):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    try:
        site = words[2]
        x = int(words[3])
        y = int(words[4])
        columns = int(words[7])
        rows = int(words[9])
        step_x = int(words[11])
        step_y = int(words[12])
    except (IndexError, ValueError):
        raise FormatError(f"line {number}: unparsed ROW")
    return (site, x, y, columns, rows, step_x, step_y)


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1",
                "wand", "wor", "tri0", "tri1"}
SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def _tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise FormatError(f"{path}: line {line}: unparsed text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()


def read_verilog(path):
    with open_text(path) as source:
        text = source.read()
    modules = {}
    module = None
    statement = []
    for kind, value, line in _tokens(text, path):
        if module is None:
            if value == "module":
                module = Module(None, line)
                statement = []
                continue
            if value in ("primitive", "endprimitive", "table", "endtable"):
                raise FormatError(f"{path}: line {line}: not a gate netlist")
            raise FormatError(f"{path}: line {line}: unparsed text {value!r} outside a module")
        if value == "endmodule" and kind == "name":
            if statement:
                raise FormatError(f"{path}: line {statement[0][2]}: statement without ';'")
            modules[module.name] = module
            module = None
            continue
        if value == ";":
            _module_statement(module, statement, path)
            statement = []
            continue
        statement.append((kind, value, line))
    if module is not None:
        raise FormatError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise FormatError(f"{path}: no module")
    return modules


def _module_statement(module, statement, path):
    if not statement:
        return
    kind, head, line = statement[0]
    values = [value for _, value, _ in statement]
    if module.name is None:
        module.name = values[0]
        module.ports = [value for kind, value, _ in statement[1:] if kind == "name"]
        return
    if head in DECLARATIONS:
        _declaration(module, statement)
    elif head == "assign":
        _assign(module, statement, path)
    elif head in SKIPPED:
        return
    elif kind == "name":
        _instance(module, statement, path)
    else:
        raise FormatError(f"{path}: line {line}: unparsed statement")


def _declaration(module, statement):
    values = [value for _, value, _ in statement]
    direction = values[0]
    index = 1
    while index < len(values) and values[index] in ("wire", "reg", "logic", "signed"):
        index += 1
    bounds = None
    if index < len(values) and values[index] == "[":
        bounds = (int(values[index + 1]), int(values[index + 3]))
        index += 5
    for value in values[index:]:
        if value == ",":
            continue
        if bounds is not None:
            module.ranges[value] = bounds
        if direction in ("input", "output", "inout"):
            module.directions[value] = direction


def _assign(module, statement, path):
    values = [value for _, value, _ in statement[1:]]
    depth = 0
    split = None
    for index, value in enumerate(values):
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == "=" and depth == 0:
            split = index
            break
    if split is None:
        raise FormatError(f"{path}: line {statement[0][2]}: unparsed assign")
    module.assigns.append((values[:split], values[split + 1:], statement[0][2]))


def _instance(module, statement, path):
    values = [value for _, value, _ in statement]
    line = statement[0][2]
    master = values[0]
    index = 1
    if index < len(values) and values[index] == "#":
        depth = 0
        while True:
            index += 1
            if index >= len(values):
                raise FormatError(f"{path}: line {line}: unparsed parameters")
            if values[index] == "(":
                depth += 1
            elif values[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
    if index + 1 >= len(values) or values[index + 1] != "(" or values[-1] != ")":
        raise FormatError(f"{path}: line {line}: unparsed statement")
    instance = Instance(master, values[index], line)
    body = values[index + 2:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise FormatError(f"{path}: line {line}: only named connections are read")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if end >= len(body):
                raise FormatError(f"{path}: line {line}: unbalanced connection of {pin}")
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        instance.pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances.append(instance)


def expand_bits(module, words):
    """Bit names of a connection or assign operand, most significant first."""
    bits = []
    position = 0

    def operand():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            result = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                result.extend(operand())
            position += 1
            return result
        if re.match(r"^\d*'", word):
            position += 1
            return _constant_bits(word)
        if re.match(r"^\d+$", word):
            position += 1
            return _constant_bits(f"32'd{word}")
        position += 1
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]

    while position < len(words):
        if words[position] == ",":
            raise FormatError(f"module {module.name}: unparsed operand {' '.join(words)}")
        bits.extend(operand())
    return bits


def _constant_bits(word):
    size_text, value = word.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise FormatError(f"constant {word} holds X or Z")
    number = int(digits, base)
    size = int(size_text) if size_text else 32
    return ["1'b1" if (number >> index) & 1 else "1'b0" for index in range(size - 1, -1, -1)]
