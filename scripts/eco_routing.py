#!/usr/bin/env python3
"""Metal-only change on a routed DEF: rewire pins, route only the new branches, splice them back."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lefdef import ORIENTATIONS, ViewError, read_lef_macro  # noqa: E402


class EcoError(Exception):
    pass


# patch
def read_patch(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise EcoError(f"{path}:{number}: expected instance, pin and net")
        rows.append(tuple(def_name(word) for word in words))
    if not rows:
        raise EcoError(f"{path}: no connection")
    return rows


def def_name(name):
    """A name as DEF spells it, with its bus brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# DEF text
# The NETS section is split into one statement per net; everything else is kept as text.
def split_def(text):
    start = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise EcoError("DEF has no NETS section")
    body = text[start.end():end.start()]
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    return text[:start.start()], statements, text[end.start():]


class Net:
    def __init__(self, statement):
        head, _, rest = statement.partition("+")
        words = head.split()
        if not words or words[0] != "-":
            raise EcoError(f"cannot read net statement '{statement[:80]}'")
        self.name = words[1]
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        self.attributes = []
        self.routing = []
        if rest:
            parts = re.split(r"\+\s*(?=[A-Z])", "+" + rest)
            for part in parts:
                part = part.strip()
                if not part:
                    continue
                if part.startswith(("ROUTED", "FIXED", "COVER")):
                    self.routing = [element.strip() for element in re.split(r"\bNEW\b", part.split(None, 1)[1])
                                    if element.strip()]
                else:
                    self.attributes.append(part)

    def text(self):
        lines = [f"    - {self.name}"]
        pins = [f"( {instance} {pin} )" for instance, pin in self.pins]
        for index in range(0, len(pins), 8):
            lines.append("      " + " ".join(pins[index:index + 8]))
        for attribute in self.attributes:
            lines.append(f"      + {attribute}")
        if self.routing:
            lines.append(f"      + ROUTED {self.routing[0]}")
            lines.extend(f"      NEW {element}" for element in self.routing[1:])
        return "\n".join(lines) + " ;"


def read_nets(path):
    head, statements, tail = split_def(Path(path).read_text())
    nets = {}
    for statement in statements:
        net = Net(statement)
        nets[net.name] = net
    return head, nets, tail


def write_def(path, head, nets, tail, special=None):
    parts = [head]
    if special is not None:
        parts[0] = insert_special(head, special)
    parts.append(f"NETS {len(nets)} ;\n")
    parts.extend(net.text() + "\n" for net in nets.values())
    parts.append(tail)
    Path(path).write_text("".join(parts))


def insert_special(head, special):
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;\s*$", head, re.M)
    end = re.search(r"^END SPECIALNETS\s*$", head, re.M)
    if not match or not end:
        raise EcoError("DEF has no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    return (head[:match.start()] + f"SPECIALNETS {count} ;" + head[match.end():end.start()]
            + "".join(text + "\n" for text in special) + head[end.start():])


# technology
class Technology:
    def __init__(self, tech_lef):
        text = Path(tech_lef).read_text()
        self.units = 1000
        self.widths = {}
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
            if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
                self.widths[match.group(1)] = round(float(width.group(1)) * self.units)
        self.vias = {}
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            shapes = []
            for layer, box in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", match.group(2)):
                values = [round(float(value) * self.units) for value in box.split()]
                shapes.append((layer, tuple(values)))
            self.vias[match.group(1)] = shapes


# routing elements
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def element_shapes(element, technology):
    """Rectangles (layer, x1, y1, x2, y2) of one routing element in DEF units."""
    words = element.split()
    layer = words[0]
    rest = element[len(layer):].strip()
    # a tapered segment has the layer's own width, which the non-default rule of this design keeps too
    if rest.startswith("TAPER "):
        rest = rest[len("TAPER "):]
    if rest.startswith(("TAPER", "MASK", "VIRTUAL", "STYLE")):
        raise EcoError(f"routing element '{element}' is not read")
    shapes = []
    points = []
    position = 0
    last = None
    for match in POINT.finditer(rest):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        extension = int(match.group(3)) if match.group(3) else None
        points.append((x, y, extension))
        last = (x, y)
        position = match.end()
        if len(points) >= 1 and rest[position:].strip().startswith("RECT"):
            break
    tail = rest[position:].split()
    width = technology.widths.get(layer)
    if width is None:
        raise EcoError(f"routing element on unknown layer '{layer}'")
    half = width // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            el, eh = (e1, e2) if y1 <= y2 else (e2, e1)
            shapes.append((layer, x1 - half, low - el, x1 + half, high + eh))
        elif y1 == y2:
            low, high = (x1, x2) if x1 <= x2 else (x2, x1)
            el, eh = (e1, e2) if x1 <= x2 else (e2, e1)
            shapes.append((layer, low - el, y1 - half, high + eh, y1 + half))
        else:
            raise EcoError(f"diagonal wire in '{element}'")
    if tail and tail[0] == "RECT":
        values = [int(value) for value in re.findall(r"-?\d+", " ".join(tail[1:]))]
        x, y = points[-1][:2]
        shapes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
    elif tail:
        via = technology.vias.get(tail[0])
        if via is None:
            raise EcoError(f"unknown via '{tail[0]}' in '{element}'")
        x, y = points[-1][:2]
        for via_layer, box in via:
            shapes.append((via_layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    elif len(points) < 2:
        raise EcoError(f"cannot read routing element '{element}'")
    return shapes


def element_topology(element):
    """End points, via points and patch points of an element, and the lines on which others may join it."""
    layer = element.split()[0]
    tail = element.split(")")[-1].split()
    points = []
    last = None
    for match in POINT.finditer(element.split("RECT")[0]):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        last = (x, y)
    terminals = [(layer, x, y) for x, y in points]
    lines = [(layer, a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])]
    lines += [(layer, x, y, x, y) for x, y in points]
    if tail and re.fullmatch(r"VIA(\d)(\d)", tail[0]):
        upper = "M" + tail[0][4]
        x, y = points[-1]
        terminals.append((upper, x, y))
        lines.append((upper, x, y, x, y))
    return terminals, lines


def inside(a, b):
    return a[0] == b[0] and b[1] <= a[1] and a[3] <= b[3] and b[2] <= a[2] and a[4] <= b[4]


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlapping(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


# pins of placed cells
class Placement:
    def __init__(self, head, lefs, units):
        self.components = {}
        section = head[head.index("\nCOMPONENTS"):head.index("END COMPONENTS")]
        for statement in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if name and place:
                self.components[name.group(1)] = (name.group(2), int(place.group(1)), int(place.group(2)),
                                                  place.group(3))
        self.lefs = lefs
        self.units = units
        self.macros = {}

    def macro(self, master):
        if master not in self.macros:
            for lef in self.lefs:
                try:
                    self.macros[master] = read_lef_macro(lef, master)
                    break
                except ViewError:
                    continue
            else:
                raise EcoError(f"no LEF holds {master}")
        return self.macros[master]

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            return []
        if instance not in self.components:
            raise EcoError(f"no component {instance}")
        master, x, y, orientation = self.components[instance]
        macro = self.macro(master)
        if pin not in macro.pins:
            raise EcoError(f"{master} has no pin {pin}")
        mapping = ORIENTATIONS[orientation][1]
        width, height = macro.size
        corners = [mapping(0, 0), mapping(width, height)]
        offset_x = -min(corner[0] for corner in corners)
        offset_y = -min(corner[1] for corner in corners)
        shapes = []
        for layer, box in macro.pins[pin].shapes:
            points = [mapping(box[0], box[1]), mapping(box[2], box[3])]
            xs = [(point[0] + offset_x) * self.units + x for point in points]
            ys = [(point[1] + offset_y) * self.units + y for point in points]
            shapes.append((layer, round(min(xs)), round(min(ys)), round(max(xs)), round(max(ys))))
        return shapes


# dead branches
def trim(net, lost, placement, technology, gaining=False):
    """Remove the wires that served only the pins in lost; returns the number of elements removed."""
    shapes = [element_shapes(element, technology) for element in net.routing]
    kept_pins = [pin for pin in net.pins if pin not in lost]
    pin_shapes = {pin: placement.pin_shapes(*pin) for pin in set(kept_pins) | set(lost)}

    def touches(index, pins):
        return any(touching(a, b) for pin in pins for a in shapes[index] for b in pin_shapes[pin])

    # Wires join where an end point, a via or a patch's point lies on another element, as the router reads a
    # net's wires, not wherever their shapes happen to overlap.
    topology = [element_topology(element) for element in net.routing]
    neighbours = defaultdict(set)
    by_point = defaultdict(list)
    for index, (terminals, _) in enumerate(topology):
        for terminal in terminals:
            by_point[terminal].append(index)
    for index, (_, lines) in enumerate(topology):
        for layer, x1, y1, x2, y2 in lines:
            for (point_layer, x, y), others in by_point.items():
                if point_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    for other in others:
                        if other != index:
                            neighbours[index].add(other)
                            neighbours[other].add(index)

    anchors = {index for index in range(len(shapes)) if touches(index, kept_pins)}
    alive = set(range(len(shapes)))
    queue = [index for index in alive if touches(index, lost)]
    for index in queue:
        if index in anchors:
            raise EcoError(f"{net.name}: a wire touches both a kept and a lost pin")
    alive -= set(queue)

    def partition():
        groups = []
        unseen = set(alive)
        while unseen:
            stack = [unseen.pop()]
            piece = set(stack)
            while stack:
                for other in neighbours[stack.pop()] & unseen:
                    unseen.discard(other)
                    piece.add(other)
                    stack.append(other)
            pins = frozenset(pin for pin in kept_pins if any(touches(index, [pin]) for index in piece))
            if len(pins) > 1:
                groups.append(pins)
        return sorted(groups, key=sorted)

    # Wires go from the lost pins inwards while the kept pins stay joined as before; a patch goes only once
    # nothing that it touches is left.
    joined = partition()
    queue = sorted({other for index in queue for other in neighbours[index]} & alive)
    while queue:
        index = queue.pop(0)
        if index not in alive or index in anchors:
            continue
        if "RECT" in net.routing[index] and neighbours[index] & alive:
            continue
        alive.discard(index)
        if partition() != joined:
            alive.add(index)
            continue
        queue.extend(sorted(neighbours[index] & alive))

    # pieces that join fewer than two pins serve nothing, unless a new branch will start from them
    pieces = []
    unseen = set(alive)
    while unseen:
        stack = [unseen.pop()]
        piece = set(stack)
        while stack:
            for other in neighbours[stack.pop()] & unseen:
                unseen.discard(other)
                piece.add(other)
                stack.append(other)
        pieces.append(piece)
    for piece in pieces:
        joined = {pin for pin in kept_pins if any(touches(index, [pin]) for index in piece)}
        if len(joined) < (1 if gaining else 2):
            alive -= piece

    for index in alive:
        if touches(index, lost):
            raise EcoError(f"{net.name}: a kept wire still touches a lost pin")
    removed = len(shapes) - len(alive)
    net.routing = [element for index, element in enumerate(net.routing) if index in alive]
    return removed


# special wiring of a held net
def special_text(net, technology):
    lines = [f"    - {net.name}"]
    pins = [f"( {instance} {pin} )" for instance, pin in net.pins]
    for index in range(0, len(pins), 8):
        lines.append("      " + " ".join(pins[index:index + 8]))
    lines.append("      + USE SIGNAL")
    first = True
    for element in net.routing:
        for text in special_elements(element, technology):
            lines.append(("      + ROUTED " if first else "      NEW ") + text)
            first = False
    return "\n".join(lines) + " ;"


def special_elements(element, technology):
    """The element as special wiring: wires with their ends drawn out, patches as short wires, vias as they are."""
    layer = element.split()[0]
    tail = element.split(")")[-1].split()
    via = tail[0] if tail and tail[0] in technology.vias else None
    path = element[:element.rindex(via)] if via else element
    texts = []
    if len(POINT.findall(path)) > 1 or "RECT" in path:
        for shape_layer, x1, y1, x2, y2 in element_shapes(path, technology):
            # an odd patch grows by one unit, since a held shape may only be larger than drawn
            if x2 - x1 >= y2 - y1:
                y2 += (y1 + y2) % 2
                centre = (y1 + y2) // 2
                texts.append(f"{shape_layer} {y2 - y1} ( {x1} {centre} ) ( {x2} {centre} )")
            else:
                x2 += (x1 + x2) % 2
                centre = (x1 + x2) // 2
                texts.append(f"{shape_layer} {x2 - x1} ( {centre} {y1} ) ( {centre} {y2} )")
    if via:
        x, y = last_point(path)
        texts.append(f"{layer} 0 ( {x} {y} ) {via}")
    return texts


def last_point(path):
    last = None
    for match in POINT.finditer(path):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
    if last is None:
        raise EcoError(f"no point in '{path}'")
    return last


# commands
def prepare(arguments):
    technology = Technology(arguments.tech)
    head, nets, tail = read_nets(arguments.def_file)
    placement = Placement(head, arguments.lef, technology.units)
    rows = read_patch(arguments.patch)

    pin_net = {}
    for net in nets.values():
        for pin in net.pins:
            pin_net[pin] = net.name

    # rewiring
    lost = defaultdict(list)
    gained = defaultdict(list)
    created = []
    for instance, pin, name in rows:
        if instance not in placement.components:
            raise EcoError(f"{arguments.patch}: no component {instance}")
        placement.pin_shapes(instance, pin)
        old = pin_net.get((instance, pin))
        if old == name:
            raise EcoError(f"{arguments.patch}: {instance} {pin} is on {name} already")
        if old is not None:
            nets[old].pins.remove((instance, pin))
            lost[old].append((instance, pin))
        if name == "-":
            if old is None:
                raise EcoError(f"{arguments.patch}: {instance} {pin} is on no net")
            pin_net.pop((instance, pin))
            continue
        if name not in nets:
            nets[name] = Net(f"- {name} + USE SIGNAL")
            created.append(name)
        nets[name].pins.append((instance, pin))
        pin_net[(instance, pin)] = name
        if name not in created:
            gained[name].append((instance, pin))

    report = {"created": created, "gained": {}, "lost": {}, "trimmed": {}, "branches": {}}
    for name, pins in lost.items():
        nets[name].pins.extend(pins)
        removed = trim(nets[name], pins, placement, technology, gaining=name in gained)
        for pin in pins:
            nets[name].pins.remove(pin)
        report["lost"][name] = [" ".join(pin) for pin in pins]
        report["trimmed"][name] = removed
    for name, pins in gained.items():
        report["gained"][name] = [" ".join(pin) for pin in pins]

    # scratch layout: held nets become special, each gaining net routes a branch from its nearest pin
    special = []
    routed = {}
    for name in created:
        routed[name] = Net(f"- {name} + USE SIGNAL")
        routed[name].pins = list(nets[name].pins)
    anchors = []
    for name, pins in gained.items():
        net = nets[name]
        if net.name.startswith(("VDD", "VSS")):
            raise EcoError(f"{name}: supply nets are not rewired here")
        branch = f"eco_branch_{len(report['branches'])}"
        routed[branch] = Net(f"- {branch}")
        routed[branch].attributes = list(net.attributes)
        held = Net(f"- {name}")
        held.pins = [pin for pin in net.pins if pin not in pins]
        held.routing = list(net.routing)
        wire = nearest_wire(net.routing, pins, placement, technology, arguments.anchor_layers)
        if wire is None and net.routing:
            # what is left is a via on a single pin, which the branch replaces
            if len(joined_pins(net.routing, held.pins, placement, technology)) > 1:
                raise EcoError(f"{name}: no wire on {' '.join(arguments.anchor_layers)} to start a branch")
            held.routing = []
            net.routing = []
            report["trimmed"][name] = report["trimmed"].get(name, 0) + 1
        if wire is not None:
            # The branch starts on the net's nearest wire below M6, which the scratch layout shows as a pin
            # of the branch, so that the router joins it as a pin and keeps its spacing to the rest.
            index, shape = wire
            del held.routing[index]
            anchor = f"eco_anchor_{len(anchors)}"
            anchors.append(pin_text(anchor, branch, shape))
            routed[branch].pins = [("PIN", anchor)] + pins
            report["branches"][branch] = {"net": name, "anchor": net.routing[index]}
        else:
            kept = held.pins
            if not kept:
                raise EcoError(f"{name}: the net has no other pin")
            anchor = nearest_pin(kept, pins, placement)
            held.pins.remove(anchor)
            routed[branch].pins = [anchor] + pins
            report["branches"][branch] = {"net": name, "anchor": " ".join(anchor)}
        special.append(special_text(held, technology))
    for name, net in nets.items():
        if name in created or name in gained:
            continue
        special.append(special_text(net, technology))
    write_def(arguments.patched, head, nets, tail)
    write_def(arguments.scratch, insert_pins(head, anchors), routed, tail, special)
    Path(arguments.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco: {len(rows)} pin connections, {len(created)} new nets, {len(gained)} nets gain a branch, "
          f"{len(lost)} lose a load ({sum(report['trimmed'].values())} wire elements removed)")


def pin_centre(pin, placement):
    boxes = placement.pin_shapes(*pin)
    if not boxes:
        raise EcoError(f"{pin}: a port cannot anchor a branch")
    return (sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)),
            sum(box[2] + box[4] for box in boxes) / (2 * len(boxes)))


def distance(box, points):
    return sum(max(box[1] - x, 0, x - box[3]) + max(box[2] - y, 0, y - box[4]) for x, y in points)


def nearest_pin(kept, pins, placement):
    targets = [pin_centre(pin, placement) for pin in pins]
    return min(kept, key=lambda pin: distance((None,) + pin_centre(pin, placement) * 2, targets))


def nearest_wire(routing, pins, placement, technology, layers):
    targets = [pin_centre(pin, placement) for pin in pins]
    best = None
    for index, element in enumerate(routing):
        if element.split(")")[-1].split() or "RECT" in element or len(POINT.findall(element)) != 2:
            continue
        shape = element_shapes(element, technology)[0]
        if shape[0] not in layers:
            continue
        score = distance(shape, targets)
        if best is None or score < best[0]:
            best = (score, index, shape)
    return None if best is None else (best[1], best[2])


def joined_pins(routing, pins, placement, technology):
    shapes = [shape for element in routing for shape in element_shapes(element, technology)]
    return [pin for pin in pins if any(touching(a, b) for a in shapes for b in placement.pin_shapes(*pin))]


def pin_text(name, net, shape):
    layer, x1, y1, x2, y2 = shape
    x, y = (x1 + x2) // 2, (y1 + y2) // 2
    return (f"    - {name} + NET {net} + DIRECTION INOUT + USE SIGNAL\n"
            f"      + PORT + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} ) + FIXED ( {x} {y} ) N ;")


def insert_pins(head, pins):
    match = re.search(r"^PINS\s+(\d+)\s*;\s*$", head, re.M)
    end = re.search(r"^END PINS\s*$", head, re.M)
    if not match or not end:
        raise EcoError("DEF has no PINS section")
    count = int(match.group(1)) + len(pins)
    return (head[:match.start()] + f"PINS {count} ;" + head[match.end():end.start()]
            + "".join(text + "\n" for text in pins) + head[end.start():])


def straight(element):
    """(layer, axis, line, low, high) of a plain two-point wire, or None."""
    if element.split(")")[-1].split() or "RECT" in element:
        return None
    terminals, _ = element_topology(element)
    if len(terminals) != 2:
        return None
    (layer, x1, y1), (_, x2, y2) = terminals
    if y1 == y2 and x1 != x2:
        return layer, "x", y1, min(x1, x2), max(x1, x2)
    if x1 == x2 and y1 != y2:
        return layer, "y", x1, min(y1, y2), max(y1, y2)
    return None


def clip_collinear(routing, existing):
    """Branch wires that run along the net's own wires keep only the part beyond them."""
    lines = defaultdict(list)
    for element in existing:
        line = straight(element)
        if line:
            lines[line[:3]].append(line[3:])
    clipped = []
    for element in routing:
        line = straight(element)
        if not line or line[:3] not in lines:
            clipped.append(element)
            continue
        pieces = [line[3:]]
        for low, high in lines[line[:3]]:
            pieces = [part for start, end in pieces
                      for part in ((start, min(end, low)), (max(start, high), end)) if part[1] > part[0]]
        layer, axis, position = line[:3]
        for start, end in pieces:
            if axis == "x":
                clipped.append(f"{layer} ( {start} {position} ) ( {end} * )")
            else:
                clipped.append(f"{layer} ( {position} {start} ) ( * {end} )")
    return clipped


def splice(arguments):
    head, nets, tail = read_nets(arguments.patched)
    _, routed, _ = read_nets(arguments.routed)
    report = json.loads(Path(arguments.report).read_text())
    added = 0
    for name in report["created"]:
        if not routed[name].routing:
            raise EcoError(f"{name} was not routed")
        nets[name].routing = routed[name].routing
        added += len(routed[name].routing)
    technology = Technology(arguments.tech)
    for branch, entry in report["branches"].items():
        routing = routed[branch].routing
        if not routing:
            raise EcoError(f"{branch} ({entry['net']}) was not routed")
        if re.match(r"M\d+ ", entry["anchor"]):
            # the router's own pieces on the starting wire lie inside it and are left out
            anchor = element_shapes(entry["anchor"], technology)[0]
            routing = [element for element in routing if element.split(")")[-1].split()
                       or not all(inside(shape, anchor) for shape in element_shapes(element, technology))]
        routing = clip_collinear(routing, nets[entry["net"]].routing)
        nets[entry["net"]].routing = nets[entry["net"]].routing + routing
        added += len(routing)
    write_def(arguments.out, head, nets, tail)
    print(f"eco: {added} wire elements spliced into {len(report['created']) + len(report['branches'])} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--patch", required=True)
    first.add_argument("--tech", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--patched", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--anchor-layers", nargs="+", default=["M2", "M3", "M4", "M5"])
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--tech", required=True)
    arguments = parser.parse_args()
    try:
        (prepare if arguments.command == "prepare" else splice)(arguments)
    except (EcoError, ViewError, OSError) as error:
        print(f"eco: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
