"""Readers for the parts of LEF, DEF and Liberty that the hand-off checks compare."""

import re
from pathlib import Path


class ViewError(Exception):
    pass


# orientations
# DEF names, the usual R/M names, and the map of a point in the cell's frame into the placed frame.
ORIENTATIONS = {
    "N": ("R0", lambda x, y: (x, y)),
    "W": ("R90", lambda x, y: (-y, x)),
    "S": ("R180", lambda x, y: (-x, -y)),
    "E": ("R270", lambda x, y: (y, -x)),
    "FN": ("MY", lambda x, y: (-x, y)),
    "FS": ("MX", lambda x, y: (x, -y)),
    "FW": ("MXR90", lambda x, y: (-y, -x)),
    "FE": ("MYR90", lambda x, y: (y, x)),
}


def orientation_name(def_name):
    if def_name not in ORIENTATIONS:
        raise ViewError(f"unknown orientation {def_name}")
    return ORIENTATIONS[def_name][0]


def transform_box(box, orientation, x, y):
    mapping = ORIENTATIONS[orientation][1]
    corners = [mapping(box[0], box[1]), mapping(box[2], box[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


def bounding_box(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}") from error


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})

    def box(self, layer=None):
        return bounding_box(shape[1] for shape in self.shapes if layer is None or shape[0] == layer)


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_SKIPPED_IN_MACRO = {"CLASS", "FOREIGN", "EEQ", "SYMMETRY", "SITE", "SOURCE", "POWER", "PROPERTY", "FIXEDMASK"}
LEF_SKIPPED_IN_PIN = {"TAPERRULE", "SHAPE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                      "PROPERTY"}


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class Tokens:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def next(self):
        if self.position >= len(self.tokens):
            raise ViewError(f"{self.source}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def number(self, token):
        try:
            return float(token)
        except ValueError:
            raise ViewError(f"{self.source}: '{token}' is not a number") from None


def lef_tokens(text, source):
    lines = [line.split("#", 1)[0] for line in text.splitlines()]
    return Tokens(LEF_TOKEN.findall("\n".join(lines)), source)


def read_lef_macro(path, name):
    tokens = lef_tokens(read_text(path), path)
    while tokens.peek() is not None:
        token = tokens.next()
        if token == "MACRO" and tokens.peek() == name:
            tokens.next()
            return lef_macro_body(tokens, name)
    raise ViewError(f"{path}: no MACRO {name}")


def lef_macro_body(tokens, name):
    macro = LefMacro(name)
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != name:
                raise ViewError(f"{tokens.source}: MACRO {name} closed by another name")
            break
        if keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ViewError(f"{tokens.source}: cannot read SIZE {' '.join(words)}")
            macro.size = (tokens.number(words[0]), tokens.number(words[2]))
        elif keyword == "ORIGIN":
            words = tokens.statement()
            macro.origin = (tokens.number(words[0]), tokens.number(words[1]))
        elif keyword == "PIN":
            pin = lef_pin(tokens, tokens.next())
            macro.pins[pin.name] = pin
        elif keyword in ("OBS", "DENSITY"):
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
        elif keyword in LEF_SKIPPED_IN_MACRO:
            tokens.statement()
        else:
            raise ViewError(f"{tokens.source}: MACRO {name}: cannot read '{keyword}'")
    if macro.size is None:
        raise ViewError(f"{tokens.source}: MACRO {name} has no SIZE")
    if not macro.pins:
        raise ViewError(f"{tokens.source}: MACRO {name} has no PIN")
    for pin in macro.pins.values():
        pin.shapes = [(layer, (box[0] + macro.origin[0], box[1] + macro.origin[1],
                               box[2] + macro.origin[0], box[3] + macro.origin[1])) for layer, box in pin.shapes]
    return macro


def lef_pin(tokens, name):
    pin = Pin(name)
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != name:
                raise ViewError(f"{tokens.source}: PIN {name} closed by another name")
            break
        if keyword == "DIRECTION":
            pin.direction = tokens.statement()[0]
        elif keyword == "USE":
            pin.use = tokens.statement()[0]
        elif keyword == "PORT":
            lef_port(tokens, pin)
        elif keyword in LEF_SKIPPED_IN_PIN or keyword.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise ViewError(f"{tokens.source}: PIN {name}: cannot read '{keyword}'")
    if not pin.shapes:
        raise ViewError(f"{tokens.source}: PIN {name} has no shape")
    return pin


def lef_port(tokens, pin):
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return
        words = tokens.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ViewError(f"{tokens.source}: PIN {pin.name}: {keyword} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [tokens.number(word) for word in words]
            if len(values) < 4 or len(values) % 2:
                raise ViewError(f"{tokens.source}: PIN {pin.name}: cannot read {keyword} {' '.join(words)}")
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("CLASS", "WIDTH"):
            continue
        else:
            raise ViewError(f"{tokens.source}: PIN {pin.name}: cannot read '{keyword}' in its PORT")


# DEF
# Only the header, DIEAREA, COMPONENTS and PINS are tokenized, so that the routed wires are skipped by line.
SECTION = re.compile(r"^\s*(COMPONENTS|PINS)\s+(\d+)\s*;")


class DefComponent:
    def __init__(self, name, master, status, location, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.location = location
        self.orientation = orientation


class DefDesign:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = []
        self.pins = {}


def read_def(path, components=True):
    design = DefDesign()
    sections = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}") from error
    with handle:
        for line in handle:
            found = SECTION.match(line)
            if found:
                kind, count = found.group(1), int(found.group(2))
                words = []
                for inner in handle:
                    if inner.split()[:2] == ["END", kind]:
                        break
                    if kind == "PINS" or components:
                        words.extend(inner.split())
                else:
                    raise ViewError(f"{path}: {kind} has no END")
                sections[kind] = (count, words)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                design.die = words[1:]
    if design.units is None:
        raise ViewError(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise ViewError(f"{path}: no DIEAREA")
    design.die = die_box(design.die, design.units, path)
    if "PINS" not in sections:
        raise ViewError(f"{path}: no PINS section")
    count, words = sections["PINS"]
    def_pins(design, statements(words), count, path)
    if components:
        if "COMPONENTS" not in sections:
            raise ViewError(f"{path}: no COMPONENTS section")
        count, words = sections["COMPONENTS"]
        def_components(design, statements(words), count, path)
    return design


def die_box(words, units, path):
    points = [word for word in words if word not in ("(", ")", ";")]
    try:
        values = [int(word) / units for word in points]
    except ValueError:
        raise ViewError(f"{path}: cannot read DIEAREA {' '.join(words)}") from None
    if len(values) not in (4, 8):
        raise ViewError(f"{path}: DIEAREA is not a rectangle")
    xs, ys = values[0::2], values[1::2]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(set(xs)) > 2 or len(set(ys)) > 2:
        raise ViewError(f"{path}: DIEAREA is not a rectangle")
    return box


def statements(words):
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def point(words, index, units, path):
    if words[index] != "(" or words[index + 3] != ")":
        raise ViewError(f"{path}: expected a point at '{' '.join(words[index:index + 4])}'")
    try:
        return int(words[index + 1]) / units, int(words[index + 2]) / units
    except ValueError:
        raise ViewError(f"{path}: cannot read the point {' '.join(words[index:index + 4])}") from None


def def_components(design, found, count, path):
    for words in found:
        if words[0] != "-" or len(words) < 3:
            raise ViewError(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        location = orientation = status = None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                status = words[index + 1]
                location = point(words, index + 2, design.units, path)
                orientation = words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise ViewError(f"{path}: {words[1]} has the orientation '{orientation}'")
        design.components.append(DefComponent(words[1], words[2], status, location, orientation))
    if len(design.components) != count:
        raise ViewError(f"{path}: COMPONENTS gives {count}, {len(design.components)} read")


def def_pins(design, found, count, path):
    read = 0
    for words in found:
        read += 1
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"{path}: cannot read the pin '{' '.join(words[:6])}'")
        pin = Pin(words[1])
        ports = [[]]
        places = [None]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ViewError(f"{path}: pin {pin.name}: cannot read '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                value = words[index]
                index += 1
                if keyword == "DIRECTION":
                    pin.direction = value
                elif keyword == "USE":
                    pin.use = value
            elif keyword == "SPECIAL":
                continue
            elif keyword == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low = point(words, index, design.units, path)
                high = point(words, index + 4, design.units, path)
                index += 8
                ports[-1].append((layer, (low[0], low[1], high[0], high[1])))
            elif keyword == "POLYGON":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = []
                while index < len(words) and words[index] == "(":
                    corners.append(point(words, index, design.units, path))
                    index += 4
                xs = [corner[0] for corner in corners]
                ys = [corner[1] for corner in corners]
                ports[-1].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                places[-1] = (point(words, index, design.units, path), words[index + 4])
                if words[index + 4] not in ORIENTATIONS:
                    raise ViewError(f"{path}: pin {pin.name} has the orientation '{words[index + 4]}'")
                index += 5
            elif keyword.startswith("ANTENNA"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ViewError(f"{path}: pin {pin.name}: cannot read '+ {keyword}'")
        for shapes, place in zip(ports, places):
            if not shapes:
                continue
            if place is None:
                raise ViewError(f"{path}: pin {pin.name} has a shape that is not placed")
            (x, y), orientation = place
            pin.shapes.extend((layer, transform_box(box, orientation, x, y)) for layer, box in shapes)
        if not pin.shapes:
            raise ViewError(f"{path}: pin {pin.name} has no shape")
        design.pins[pin.name] = pin
    if read != count:
        raise ViewError(f"{path}: PINS gives {count}, {read} read")


def edges_touched(box, die, tolerance):
    sides = []
    if box[0] <= die[0] + tolerance:
        sides.append("west")
    if box[2] >= die[2] - tolerance:
        sides.append("east")
    if box[1] <= die[1] + tolerance:
        sides.append("south")
    if box[3] >= die[3] - tolerance:
        sides.append("north")
    return sides or ["inside"]


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position, groups, _ = liberty_body(tokens, 0, path)
    if position != len(tokens):
        raise ViewError(f"{path}: unread text after the library group")
    libraries = [group for group in groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_body(tokens, position, path):
    groups = []
    attributes = {}
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            if end >= len(tokens):
                raise ViewError(f"{path}: attribute {name} is not closed")
            attributes[name] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end + 1 if tokens[end] == ";" else end
        elif following == "(":
            close = position + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                raise ViewError(f"{path}: {name} ( is not closed")
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, arguments)
                position, group.groups, group.attributes = liberty_body(tokens, position + 1, path)
                if position >= len(tokens):
                    raise ViewError(f"{path}: group {name} ({', '.join(arguments)}) is not closed")
                position += 1
                groups.append(group)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise ViewError(f"{path}: cannot read '{' '.join(tokens[position:position + 4])}'")
    return position, groups, attributes


def bus_bits(name, width_type):
    first = int(width_type.attributes["bit_from"])
    last = int(width_type.attributes["bit_to"])
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def liberty_pins(library, cell_name, path):
    """{pin or bus bit: direction} of a cell, supply pins left out."""
    cells = [group for group in library.each("cell") if group.arguments == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    types = {group.arguments[0]: group for group in library.each("type") if group.arguments}
    for group in cell.each("type"):
        types[group.arguments[0]] = group
    pins = {}
    for group in cell.each("pin"):
        for name in group.arguments:
            pins[name] = group.attributes.get("direction")
    for bus in cell.each("bus"):
        name = bus.arguments[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise ViewError(f"{path}: bus {name} has the bus_type '{kind}', which no type group gives")
        try:
            bits = bus_bits(name, types[kind])
        except (KeyError, ValueError):
            raise ViewError(f"{path}: type {kind} of bus {name} gives no bit_from and bit_to") from None
        for bit in bits:
            pins[bit] = bus.attributes.get("direction")
        for group in bus.each("pin"):
            for member in group.arguments:
                if member not in pins:
                    raise ViewError(f"{path}: bus {name} has the pin {member} outside its range")
                if "direction" in group.attributes:
                    pins[member] = group.attributes["direction"]
    if cell.each("bundle"):
        raise ViewError(f"{path}: cell {cell_name} has bundles, which are not read")
    if not pins:
        raise ViewError(f"{path}: cell {cell_name} has no pin")
    return pins
