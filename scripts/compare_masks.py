#!/usr/bin/env python3
# =============================================================================
# compare_masks.py
# Routing and cut layer shapes of two DEFs
# =============================================================================
"""Usage: compare_masks.py START.def ECO.def [--hold LAYER ...] [--report FILE]
                          [--lef FILE ...] [--only-nets FILE]

A wire counts as the rectangle that its width and end extensions give, and
a via as its shapes on the cut layer and on both metal layers. Via names
are looked up in the technology LEF first and then in the DEF's own VIAS,
as the database reader does. Exit status 1 is a held layer that differs or
a net outside the --only-nets list that differs, and 2 an input that could
not be read in full.
"""

import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

NETS_SHOWN = 8
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS",
                    "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "STYLES"}
SIMPLE_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                     "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                     "COMPONENTMASKSHIFT"}
NET_FLAGS = {"FIXEDBUMP"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK", "FREQUENCY",
              "SHIELDNET", "NONDEFAULTRULE", "VOLTAGE"}
WIRE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

lines = []


class Unreadable(Exception):
    pass


def say(text=""):
    print(text)
    lines.append(text)


# ---- Options ----------------------------------------------------------------

def read_options(arguments):
    options = {"hold": [], "report": None, "lef": [], "only_nets": None}
    positional = []
    index = 0
    listing = None
    while index < len(arguments):
        word = arguments[index]
        if word in ("--hold", "--lef"):
            listing = word[2:]
            index += 1
            continue
        if word in ("--report", "--only-nets"):
            if index + 1 >= len(arguments):
                raise Unreadable(f"{word} needs a value")
            options[word[2:].replace("-", "_")] = arguments[index + 1]
            listing = None
            index += 2
            continue
        if word.startswith("--"):
            raise Unreadable(f"unknown option {word}")
        if listing:
            options[listing].append(word)
        else:
            positional.append(word)
        index += 1
    if len(positional) != 2:
        raise Unreadable("usage: compare_masks.py START.def ECO.def [--hold LAYER ...] [--report FILE] "
                         "[--lef FILE ...] [--only-nets FILE]")
    options["start"], options["eco"] = positional
    return options


def settings_lef():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    script = "source flow/settings.tcl\nputs $tech_lef\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=root,
                                timeout=60)
    except (OSError, subprocess.SubprocessError) as error:
        raise Unreadable(f"flow/settings.tcl could not be run for the technology LEF: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        raise Unreadable(f"flow/settings.tcl gave no technology LEF: {result.stderr.strip()}")
    return result.stdout.strip().splitlines()[-1]


# ---- Geometry ---------------------------------------------------------------

def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def place_shape(shape, x, y, orient="N"):
    """A via shape at (x, y): ('R', x1, y1, x2, y2) or ('P', points)."""
    if shape[0] == "R":
        ax, ay = orient_point(orient, shape[1], shape[2])
        bx, by = orient_point(orient, shape[3], shape[4])
        return ("R", min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
    points = []
    for px, py in shape[1]:
        qx, qy = orient_point(orient, px, py)
        points.append((qx + x, qy + y))
    return ("P", tuple(points))


def generated_via(cut_size, layers, cut_spacing, enclosure, rows_cols, origin, offset):
    """Shapes of a via made from via rule parameters, by layer."""
    cut_x, cut_y = cut_size
    space_x, space_y = cut_spacing
    rows, cols = rows_cols
    array_x = cols * cut_x + (cols - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    left = -(array_x // 2) + origin[0]
    bottom = -(array_y // 2) + origin[1]
    bottom_layer, cut_layer, top_layer = layers
    shapes = defaultdict(list)
    for row in range(rows):
        for col in range(cols):
            x = left + col * (cut_x + space_x)
            y = bottom + row * (cut_y + space_y)
            shapes[cut_layer].append(("R", x, y, x + cut_x, y + cut_y))
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom_layer, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top_layer, enclosure[2], enclosure[3], offset[2], offset[3])):
        shapes[layer].append(("R", left + shift_x - enclose_x, bottom + shift_y - enclose_y,
                              left + shift_x + array_x + enclose_x, bottom + shift_y + array_y + enclose_y))
    return dict(shapes)


# ---- LEF --------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s;]+|;')


def lef_statements(tokens, start):
    """Statements of a LEF block from start up to its END, as token lists."""
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            yield index, statement
            statement = []
        elif not statement and token == "END":
            yield index, ["END", tokens[index + 1] if index + 1 < len(tokens) else ""]
            return
        else:
            statement.append(token)
        index += 1
    raise Unreadable("LEF block without END")


def read_lef(paths):
    layers = {}
    order = []
    vias = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"LEF {path} cannot be read: {error}")
        tokens = [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if token in ("LAYER", "VIA") and index + 1 < len(tokens):
                name = tokens[index + 1]
                body = []
                head = index + 2
                while head < len(tokens) and tokens[head].upper() in ("DEFAULT", "GENERATED"):
                    head += 1
                for end, statement in lef_statements(tokens, head):
                    if statement[0] == "END":
                        break
                    body.append(statement)
                if statement != ["END", name]:
                    raise Unreadable(f"LEF {path}: {token} {name} ends with END {statement[1]}")
                if token == "LAYER":
                    layer = layers.setdefault(name, {"type": None, "width": None})
                    if name not in order:
                        order.append(name)
                    for statement in body:
                        if statement[0] == "TYPE" and len(statement) == 2:
                            layer["type"] = statement[1]
                        elif statement[0] == "WIDTH" and len(statement) == 2 and layer["width"] is None:
                            layer["width"] = float(statement[1])
                else:
                    vias[name] = body
                index = end + 2
                continue
            if token in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
                index = block_end(tokens, index + 2, tokens[index + 1], path)
                continue
            if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                index = block_end(tokens, index + 1, "ENDEXT" if token == "BEGINEXT" else token, path)
                continue
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    for name, layer in layers.items():
        if layer["type"] is None:
            raise Unreadable(f"LEF layer {name} has no TYPE")
    if not vias or not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise Unreadable(f"LEF {' '.join(paths)} defines no routing layer or no via")
    return {"layers": layers, "order": order, "vias": vias}


def block_end(tokens, index, name, path):
    """Index after the END name that closes a block."""
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        if name == "ENDEXT" and tokens[index] == "ENDEXT":
            return index + 1
        index += 1
    raise Unreadable(f"LEF {path}: no END {name}")


def resolve_lef_via(name, body, dbu):
    def distance(word):
        return round(float(word) * dbu)

    shapes = defaultdict(list)
    current = None
    rule = {}
    for statement in body:
        keyword = statement[0]
        if keyword == "LAYER":
            current = statement[1]
        elif keyword == "RECT":
            numbers = statement[3:] if statement[1] == "MASK" else statement[1:]
            if current is None or len(numbers) != 4:
                raise Unreadable(f"LEF via {name}: RECT {' '.join(statement[1:])} is not understood")
            x1, y1, x2, y2 = (distance(word) for word in numbers)
            shapes[current].append(("R", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "POLYGON":
            numbers = statement[3:] if statement[1] == "MASK" else statement[1:]
            if current is None or len(numbers) < 6 or len(numbers) % 2:
                raise Unreadable(f"LEF via {name}: POLYGON is not understood")
            values = [distance(word) for word in numbers]
            shapes[current].append(("P", tuple(zip(values[0::2], values[1::2]))))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                         "OFFSET", "PATTERN"):
            rule[keyword] = statement[1:]
        elif keyword in ("RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY"):
            continue
        else:
            raise Unreadable(f"LEF via {name}: statement {keyword} is not understood")
    if rule:
        return rule_via(name, rule, distance)
    return dict(shapes)


def rule_via(name, rule, distance):
    if "PATTERN" in rule:
        raise Unreadable(f"via {name}: cut PATTERN is not supported")
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rule:
            raise Unreadable(f"via {name}: via rule parameters without {key}")
    try:
        cut_size = [distance(word) for word in rule["CUTSIZE"]]
        cut_spacing = [distance(word) for word in rule["CUTSPACING"]]
        enclosure = [distance(word) for word in rule["ENCLOSURE"]]
        rows_cols = [int(word) for word in rule.get("ROWCOL", ["1", "1"])]
        origin = [distance(word) for word in rule.get("ORIGIN", ["0", "0"])]
        offset = [distance(word) for word in rule.get("OFFSET", ["0", "0", "0", "0"])]
    except ValueError:
        raise Unreadable(f"via {name}: via rule parameters are not numbers")
    if (len(cut_size), len(rule["LAYERS"]), len(cut_spacing), len(enclosure), len(rows_cols), len(origin),
            len(offset)) != (2, 3, 2, 4, 2, 2, 4):
        raise Unreadable(f"via {name}: via rule parameters are not understood")
    return generated_via(cut_size, rule["LAYERS"], cut_spacing, enclosure, rows_cols, origin, offset)


# ---- DEF --------------------------------------------------------------------

QUOTED = re.compile(r'"[^"]*"|\S+')


def split_line(line, number, path):
    if '"' not in line:
        return line.split()
    if line.count('"') % 2:
        raise Unreadable(f"{path}:{number}: quoted string over more than one line")
    return QUOTED.findall(line)


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.sections = []


def read_def(path, on_entry):
    """Reads a DEF, handing each NETS and SPECIALNETS entry to on_entry."""
    design = Design(path)
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path} cannot be read: {error}")
    section = None
    declared = 0
    entries = 0
    skipping = None
    statement = []
    entry = []
    entry_line = 0
    ended = False
    with stream:
        try:
            for number, line in enumerate(stream, 1):
                words = split_line(line, number, path)
                if not words:
                    continue
                if ended:
                    raise Unreadable(f"{path}:{number}: text after END DESIGN")
                if not section and not skipping and not statement and words == ["END", "DESIGN"]:
                    ended = True
                    continue
                if skipping:
                    if words[0] == "END" and len(words) > 1 and words[1] == skipping:
                        skipping = None
                    continue
                if section:
                    if not entry and words[0] == "END":
                        if len(words) != 2 or words[1] != section:
                            raise Unreadable(f"{path}:{number}: {' '.join(words)} inside {section}")
                        if entries != declared:
                            raise Unreadable(f"{path}: {section} declares {declared} entries and holds {entries}")
                        design.sections.append(section)
                        section = None
                        continue
                    if not entry:
                        if words[0] != "-":
                            raise Unreadable(f"{path}:{number}: {section} entry does not begin with '-'")
                        entry_line = number
                    entry.extend(words)
                    if entry[-1] == ";":
                        entries += 1
                        on_entry(design, section, entry[:-1], entry_line)
                        entry = []
                    elif ";" in words:
                        raise Unreadable(f"{path}:{number}: text after ';' in {section}")
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    if ";" in words:
                        raise Unreadable(f"{path}:{number}: text after ';'")
                    continue
                keyword = statement[0]
                if keyword in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS", "FILLS"):
                    if len(statement) != 3 or not statement[1].isdigit():
                        raise Unreadable(f"{path}:{number}: {' '.join(statement)} is not understood")
                    if keyword == "FILLS" and int(statement[1]):
                        raise Unreadable(f"{path}:{number}: FILLS hold metal shapes, which are not compared")
                    section = keyword
                    declared = int(statement[1])
                    entries = 0
                elif keyword in SKIPPED_SECTIONS:
                    skipping = keyword
                elif keyword == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"] or not statement[3].isdigit():
                        raise Unreadable(f"{path}:{number}: UNITS {' '.join(statement[1:])} is not understood")
                    design.dbu = int(statement[3])
                elif keyword == "BEGINEXT":
                    skipping = "EXT"
                elif keyword not in SIMPLE_STATEMENTS:
                    raise Unreadable(f"{path}:{number}: statement {keyword} is not understood")
                statement = []
        except UnicodeDecodeError as error:
            raise Unreadable(f"DEF {path} cannot be read: {error}")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN (the file is cut short)")
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in design.sections:
            raise Unreadable(f"{path}: no {needed} section")
    if design.dbu is None:
        raise Unreadable(f"{path}: no UNITS")
    return design


def number(word, where):
    try:
        return int(word)
    except ValueError:
        raise Unreadable(f"{where}: {word} is not an integer")


def read_point(tokens, index, previous, where):
    """A point ( x y [ext] ) at index, with '*' taken from the previous one."""
    if tokens[index] != "(":
        raise Unreadable(f"{where}: '(' expected, found {tokens[index]}")
    close = index + 1
    while close < len(tokens) and tokens[close] != ")":
        close += 1
    values = tokens[index + 1:close]
    if close == len(tokens) or len(values) not in (2, 3):
        raise Unreadable(f"{where}: point {' '.join(tokens[index:close + 1])} is not understood")
    coordinates = []
    for axis, word in enumerate(values[:2]):
        if word == "*":
            if previous is None:
                raise Unreadable(f"{where}: '*' without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(word, where))
    ext = number(values[2], where) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], ext), close + 1


def segment_shape(start, end, width, default_ext, where):
    x1, y1, e1 = start
    x2, y2, e2 = end
    e1 = default_ext if e1 is None else e1
    e2 = default_ext if e2 is None else e2
    half = width // 2
    if (x1, y1) > (x2, y2):
        x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
    if y1 == y2:
        return ("R", x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        return ("R", x1 - half, y1 - e1, x1 + half, y2 + e2)
    if abs(x2 - x1) == abs(y2 - y1):
        return ("O", x1, y1, x2, y2, width)
    raise Unreadable(f"{where}: segment ({x1} {y1}) ({x2} {y2}) is neither orthogonal nor diagonal")


class Shapes:
    def __init__(self):
        self.by_layer = defaultdict(list)

    def add(self, layer, shape, mask=None):
        self.by_layer[layer].append(shape if mask is None else shape + (("MASK", mask),))


class Resolver:
    """Via, layer and rule look-ups for one DEF against the technology LEF."""

    def __init__(self, lef, design):
        self.lef = lef
        self.design = design
        self.cache = {}
        self.routing = {name for name, layer in lef["layers"].items() if layer["type"] == "ROUTING"}

    def via(self, name, where):
        if name in self.cache:
            return self.cache[name]
        if name in self.lef["vias"]:
            shapes = resolve_lef_via(name, self.lef["vias"][name], self.design.dbu)
        elif name in self.design.vias:
            shapes = self.design.vias[name]
        else:
            raise Unreadable(f"{where}: via {name} is defined neither in the LEF nor in the DEF")
        metals = [layer for layer in shapes if layer in self.routing]
        cuts = [layer for layer in shapes if self.lef["layers"].get(layer, {}).get("type") == "CUT"]
        unknown = [layer for layer in shapes if layer not in self.lef["layers"]]
        if unknown or len(metals) != 2 or len(cuts) != 1:
            raise Unreadable(f"via {name}: layers {' '.join(sorted(shapes))} are not two metals and a cut")
        order = self.lef["order"]
        metals.sort(key=order.index)
        resolved = (shapes, metals[0], cuts[0], metals[1])
        self.cache[name] = resolved
        return resolved

    def width(self, layer, rule, where):
        if layer not in self.routing:
            raise Unreadable(f"{where}: {layer} is not a routing layer")
        if rule is not None:
            if rule not in self.design.rules:
                raise Unreadable(f"{where}: nondefault rule {rule} is not defined in the DEF")
            layers = self.design.rules[rule]
            if layer in layers:
                return layers[layer]
        width = self.lef["layers"][layer]["width"]
        if width is None:
            raise Unreadable(f"{where}: layer {layer} has no WIDTH in the LEF")
        return round(width * self.design.dbu)


# ---- DEF entries -----------------------------------------------------------

def read_via_entry(design, tokens, where):
    name = tokens[1]
    distance = lambda word: number(word, where)  # noqa: E731
    index = 2
    shapes = defaultdict(list)
    rule = {}
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: via {name}: '+' expected, found {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            if tokens[index:index + 2] == ["+", "MASK"]:
                index += 3
            points = []
            previous = None
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index, previous, where)
                previous = point
                points.append(point[:2])
            if keyword == "RECT":
                if len(points) != 2:
                    raise Unreadable(f"{where}: via {name}: RECT needs two points")
                (x1, y1), (x2, y2) = points
                shapes[layer].append(("R", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                if len(points) < 3:
                    raise Unreadable(f"{where}: via {name}: POLYGON needs three points")
                shapes[layer].append(("P", tuple(points)))
            continue
        width = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(keyword)
        if width is None:
            raise Unreadable(f"{where}: via {name}: + {keyword} is not understood")
        rule[keyword] = tokens[index:index + width]
        index += width
    if rule and shapes:
        raise Unreadable(f"{where}: via {name} has both rule parameters and shapes")
    if rule:
        design.vias[name] = rule_via(name, rule, distance)
    elif shapes:
        design.vias[name] = dict(shapes)
    else:
        raise Unreadable(f"{where}: via {name} has no shapes")


def read_rule_entry(design, tokens, where):
    name = tokens[1]
    layers = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: rule {name}: '+' expected, found {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "HARDSPACING":
            continue
        if keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                if tokens[index] == "WIDTH":
                    layers[layer] = number(tokens[index + 1], where)
                elif tokens[index] == "WIREEXT":
                    raise Unreadable(f"{where}: rule {name}: WIREEXT is not supported")
                index += 2
            continue
        if keyword in ("VIA", "VIARULE"):
            index += 1
            continue
        if keyword == "MINCUTS":
            index += 2
            continue
        if keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            continue
        raise Unreadable(f"{where}: rule {name}: + {keyword} is not understood")
    design.rules[name] = layers


def skip_connections(tokens, index, where):
    while index < len(tokens) and tokens[index] == "(":
        close = index + 1
        while close < len(tokens) and tokens[close] != ")":
            close += 1
        inner = tokens[index + 1:close]
        if close == len(tokens) or len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise Unreadable(f"{where}: connection {' '.join(tokens[index:close + 1])} is not understood")
        index = close + 1
    return index


def split_entry(tokens, special, where):
    """Net name, options and wiring statements of a NETS or SPECIALNETS entry."""
    name = tokens[1]
    index = 2
    if name == "MUSTJOIN":
        raise Unreadable(f"{where}: MUSTJOIN nets are not supported")
    index = skip_connections(tokens, index, where)
    options = {}
    wiring = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: net {name}: '+' expected, found {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRE_KINDS or (special and keyword == "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            statement = []
            while index < len(tokens):
                word = tokens[index]
                if word == "+" and not (special and index + 1 < len(tokens)
                                        and tokens[index + 1] in ("SHAPE", "STYLE", "MASK")):
                    break
                if word == "NEW":
                    wiring.append(("path", statement))
                    statement = []
                else:
                    statement.append(word)
                index += 1
            wiring.append(("path", statement))
            continue
        if special and keyword in ("RECT", "POLYGON", "VIA"):
            statement = []
            while index < len(tokens) and tokens[index] != "+":
                statement.append(tokens[index])
                index += 1
            wiring.append((keyword, statement))
            continue
        if keyword in NET_FLAGS:
            continue
        if keyword in NET_VALUES:
            if index >= len(tokens):
                raise Unreadable(f"{where}: net {name}: + {keyword} without a value")
            options[keyword] = tokens[index]
            index += 1
            continue
        if keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            continue
        raise Unreadable(f"{where}: net {name}: + {keyword} is not understood")
    return name, options, wiring


def add_via(shapes, resolver, name, x, y, orient, where):
    via_shapes, bottom, cut, top = resolver.via(name, where)
    for layer, layer_shapes in via_shapes.items():
        for shape in layer_shapes:
            shapes.add(layer, place_shape(shape, x, y, orient))
    return bottom, top


def regular_shapes(resolver, options, wiring, where):
    shapes = Shapes()
    net_rule = options.get("NONDEFAULTRULE")
    for kind, tokens in wiring:
        if not tokens:
            raise Unreadable(f"{where}: empty wiring statement")
        layer = tokens[0]
        rule = net_rule
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            rule = None
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            rule = tokens[index + 1]
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            raise Unreadable(f"{where}: wiring STYLE is not supported")
        width = resolver.width(layer, rule, where)
        previous = None
        mask = None
        drawn = False
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                point, index = read_point(tokens, index, previous, where)
                if previous is not None:
                    shapes.add(layer, segment_shape(previous, point, width, width // 2, where), mask)
                    drawn = True
                previous = point
                mask = None
            elif word == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif word == "RECT":
                if previous is None or index + 5 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Unreadable(f"{where}: RECT {' '.join(tokens[index + 1:index + 7])} is not understood")
                dx1, dy1, dx2, dy2 = (number(value, where) for value in tokens[index + 2:index + 6])
                x, y = previous[:2]
                shapes.add(layer, ("R", x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)),
                           mask)
                drawn = True
                mask = None
                index += 7
            elif word == "VIRTUAL":
                point, index = read_point(tokens, index + 1, previous, where)
                previous = point
            else:
                if previous is None:
                    raise Unreadable(f"{where}: via {word} before any point")
                orient = "N"
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                bottom, top = add_via(shapes, resolver, word, previous[0], previous[1], orient, where)
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise Unreadable(f"{where}: via {word} does not touch {layer}")
                width = resolver.width(layer, rule, where)
                previous = (previous[0], previous[1], None)
                drawn = True
                mask = None
        if not drawn:
            raise Unreadable(f"{where}: wiring statement on {tokens[0]} draws nothing")
    return shapes


def special_shapes(resolver, wiring, where):
    shapes = Shapes()
    for kind, tokens in wiring:
        if kind in ("RECT", "POLYGON"):
            layer = tokens[0]
            index = 1
            mask = None
            if tokens[index:index + 2] == ["+", "MASK"]:
                mask = tokens[index + 2]
                index += 3
            points = []
            previous = None
            while index < len(tokens):
                point, index = read_point(tokens, index, previous, where)
                previous = point
                points.append(point[:2])
            if kind == "RECT":
                if len(points) != 2:
                    raise Unreadable(f"{where}: + RECT needs two points")
                (x1, y1), (x2, y2) = points
                shapes.add(layer, ("R", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask)
            else:
                shapes.add(layer, ("P", tuple(points)), mask)
            continue
        if kind == "VIA":
            name = tokens[0]
            index = 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            if index == len(tokens):
                raise Unreadable(f"{where}: + VIA {name} without a point")
            previous = None
            while index < len(tokens):
                point, index = read_point(tokens, index, previous, where)
                previous = point
                add_via(shapes, resolver, name, point[0], point[1], orient, where)
            continue
        if len(tokens) < 2:
            raise Unreadable(f"{where}: special wiring {' '.join(tokens)} is not understood")
        layer = tokens[0]
        width = number(tokens[1], where)
        if layer not in resolver.routing:
            raise Unreadable(f"{where}: {layer} is not a routing layer")
        index = 2
        while index < len(tokens) and tokens[index] == "+":
            option = tokens[index + 1]
            if option == "STYLE":
                raise Unreadable(f"{where}: wiring STYLE is not supported")
            if option not in ("SHAPE", "MASK"):
                raise Unreadable(f"{where}: + {option} in special wiring is not understood")
            index += 3
        previous = None
        mask = None
        drawn = False
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                point, index = read_point(tokens, index, previous, where)
                if previous is not None:
                    shapes.add(layer, segment_shape(previous, point, width, 0, where), mask)
                    drawn = True
                previous = point
                mask = None
            elif word == "MASK":
                mask = tokens[index + 1]
                index += 2
            else:
                if previous is None:
                    raise Unreadable(f"{where}: via {word} before any point")
                index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < len(tokens) and tokens[index] == "DO":
                    if index + 6 >= len(tokens) or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise Unreadable(f"{where}: via array after {word} is not understood")
                    columns, rows, step_x, step_y = (number(tokens[index + offset], where) for offset in (1, 3, 5, 6))
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        bottom, top = add_via(shapes, resolver, word, previous[0] + column * step_x,
                                              previous[1] + row * step_y, "N", where)
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise Unreadable(f"{where}: via {word} does not touch {layer}")
                drawn = True
                mask = None
        if not drawn:
            raise Unreadable(f"{where}: special wiring on {tokens[0]} draws nothing")
    return shapes


# ---- Comparison -------------------------------------------------------------

class Side:
    """Wiring text of every net of one DEF, with shape counts per layer."""

    def __init__(self, lef):
        self.lef = lef
        self.text = {}
        self.counts = Counter()
        self.design = None
        self.resolver = None

    def entry(self, design, section, tokens, line):
        where = f"{design.path}:{line}"
        if section == "VIAS":
            read_via_entry(design, tokens, where)
            return
        if section == "NONDEFAULTRULES":
            read_rule_entry(design, tokens, where)
            return
        if len(tokens) < 2:
            raise Unreadable(f"{where}: {section} entry without a name")
        if self.resolver is None:
            self.design = design
            self.resolver = Resolver(self.lef, design)
        special = section == "SPECIALNETS"
        name, options, wiring = split_entry(tokens, special, where)
        stored = self.text.setdefault(name, [])
        if any(entry[0] == section for entry in stored):
            raise Unreadable(f"{where}: {section} holds {name} twice")
        shapes = self.shapes(special, options, wiring, where)
        for layer, layer_shapes in shapes.by_layer.items():
            self.counts[layer] += len(layer_shapes)
        rule = options.get("NONDEFAULTRULE", "")
        text = "\n".join([rule] + [kind + "\t" + " ".join(statement) for kind, statement in wiring])
        stored.append((section, text, line))
        stored.sort()

    def shapes(self, special, options, wiring, where):
        if special:
            return special_shapes(self.resolver, wiring, where)
        return regular_shapes(self.resolver, options, wiring, where)


def via_names(text):
    return set(text.split())


def compare(options, lef):
    start = Side(lef)
    start_design = read_def(options["start"], start.entry)
    eco = Side(lef)
    eco_design = read_def(options["eco"], eco.entry)
    if start_design.dbu != eco_design.dbu:
        raise Unreadable(f"the DEFs have different units ({start_design.dbu} and {eco_design.dbu})")
    for side, design in ((start, start_design), (eco, eco_design)):
        if side.resolver is None:
            side.design = design
            side.resolver = Resolver(lef, design)

    # Vias or rules whose definitions differ between the two DEFs make equal
    # wiring text unequal in shape, so those nets are compared shape by shape
    names = set(start_design.vias) | set(eco_design.vias)
    changed_vias = {name for name in names if start_design.vias.get(name) != eco_design.vias.get(name)
                    and name not in lef["vias"]}
    rules_differ = start_design.rules != eco_design.rules

    added = Counter()
    removed = Counter()
    nets_by_layer = defaultdict(set)
    for name in sorted(set(start.text) | set(eco.text)):
        before = start.text.get(name, [])
        after = eco.text.get(name, [])
        if [entry[:2] for entry in before] == [entry[:2] for entry in after] and not rules_differ:
            if not changed_vias or not any(via_names(entry[1]) & changed_vias for entry in before):
                continue
        shapes_before = net_shapes(start, before)
        shapes_after = net_shapes(eco, after)
        for layer in set(shapes_before) | set(shapes_after):
            old = Counter(shapes_before.get(layer, []))
            new = Counter(shapes_after.get(layer, []))
            more = sum((new - old).values())
            fewer = sum((old - new).values())
            if more or fewer:
                added[layer] += more
                removed[layer] += fewer
                nets_by_layer[layer].add(name)
    return start, eco, added, removed, nets_by_layer


def net_shapes(side, stored):
    """Shapes by layer of a net's entries in NETS and SPECIALNETS."""
    by_layer = defaultdict(list)
    for section, text, line in stored:
        where = f"{side.design.path}:{line}"
        parts = text.split("\n")
        rule = parts[0]
        wiring = []
        for part in parts[1:]:
            kind, _, rest = part.partition("\t")
            wiring.append((kind, rest.split()))
        options = {"NONDEFAULTRULE": rule} if rule else {}
        for layer, shapes in side.shapes(section == "SPECIALNETS", options, wiring, where).by_layer.items():
            by_layer[layer].extend(shapes)
    return by_layer


def shown(names):
    names = sorted(names)
    text = " ".join(names[:NETS_SHOWN])
    if len(names) > NETS_SHOWN:
        text += f" and {len(names) - NETS_SHOWN} more"
    return text


def report(options, lef, start, eco, added, removed, nets_by_layer):
    layers = [name for name in lef["order"] if lef["layers"][name]["type"] in ("ROUTING", "CUT")]
    for layer in set(added) | set(removed) | set(start.counts) | set(eco.counts):
        if layer not in layers:
            raise Unreadable(f"shapes on {layer}, which the LEF does not define as a routing or cut layer")
    held = options["hold"]
    for layer in held:
        if layer not in layers:
            raise Unreadable(f"--hold {layer} is not a routing or cut layer of the LEF")

    say(f"compare_masks: start {options['start']}")
    say(f"compare_masks: ECO   {options['eco']}")
    say("")
    say(f"{'Layer':<6} {'Start':>9} {'ECO':>9} {'Added':>7} {'Removed':>8} {'Nets':>6}  Held")
    for layer in layers:
        mark = "held" if layer in held else ""
        say(f"{layer:<6} {start.counts[layer]:>9} {eco.counts[layer]:>9} {added[layer]:>7} {removed[layer]:>8} "
            f"{len(nets_by_layer[layer]):>6}  {mark}".rstrip())
    say("")
    every = set()
    for layer in layers:
        if nets_by_layer[layer]:
            say(f"{layer}: {shown(nets_by_layer[layer])}")
            every |= nets_by_layer[layer]
    say(f"compare_masks: {len(every)} nets differ on some layer")

    failed = False
    for layer in held:
        if added[layer] or removed[layer]:
            say(f"compare_masks: FAIL held layer {layer} differs: {added[layer]} shapes added, "
                f"{removed[layer]} removed, in {len(nets_by_layer[layer])} nets")
            failed = True
    if options["only_nets"]:
        allowed = read_net_list(options["only_nets"])
        outside = every - allowed
        if outside:
            say(f"compare_masks: FAIL {len(outside)} nets outside {options['only_nets']} differ: {shown(outside)}")
            failed = True
        else:
            say(f"compare_masks: every net that differs is in {options['only_nets']} "
                f"({len(every)} of {len(allowed)})")
    if not failed:
        say(f"compare_masks: PASS held layers unchanged: {' '.join(held) if held else '(none named)'}")

    if options["report"]:
        full = list(lines)
        full.append("")
        for layer in layers:
            if nets_by_layer[layer]:
                full.append(f"{layer} nets: {' '.join(sorted(nets_by_layer[layer]))}")
        try:
            with open(options["report"], "w") as stream:
                stream.write("\n".join(full) + "\n")
        except OSError as error:
            raise Unreadable(f"report {options['report']} cannot be written: {error}")
    return 1 if failed else 0


def read_net_list(path):
    try:
        with open(path) as stream:
            names = {line.strip() for line in stream if line.strip()}
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"net list {path} cannot be read: {error}")
    if not names:
        raise Unreadable(f"net list {path} is empty")
    return names


def main():
    try:
        options = read_options(sys.argv[1:])
        lef = read_lef(options["lef"] or [settings_lef()])
        start, eco, added, removed, nets_by_layer = compare(options, lef)
        return report(options, lef, start, eco, added, removed, nets_by_layer)
    except Unreadable as error:
        say(f"compare_masks: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
