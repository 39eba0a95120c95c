#!/usr/bin/env python3
"""Holds a placed ifec_lane DEF and the layout flow's settings to the floorplan and scan targets.

Exit status 0 means every check passed, 1 that one failed, 2 that the input could not be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 300.0
HEIGHT = 76.95
UTILISATION_TARGET = 56.0
UTILISATION_BAND = 0.5
REGION_DENSITY_MAX = 70.0
REGIONS = [
    ("input registers and gearbox", 0.0, 30.0),
    ("syndrome, sort and carried words", 30.0, 100.0),
    ("evaluator arrays", 100.0, 235.0),
    ("selectors and correction", 235.0, 265.0),
    ("symbol gearbox and deinterleaver", 265.0, 300.0),
]
SRAM_MASTER = "fakeregfile_128x64"
SRAM_COUNT = 3
SRAM_HALO = 1.0
SRAM_EAST_END = 40.0
CHAINS = 8
SLVT_MAX = 32.0
MAX_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
WEST_PORTS = ("soft_data", "soft_valid", "soft_start")
EAST_PORTS = ("sym_data", "sym_valid", "stat_words", "stat_bits", "stat_uncorr")
SOUTH_PORTS = ("core_clk", "core_rst_n", "cfg_score_limit", "scan_en", "scan_in", "scan_out")
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}}
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
TIE_CELLS = re.compile(r"^TIE(LO|HI)x")
SPARE_PREFIX = "spare_"


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(lines, start, section):
    """Statements of a DEF section, as token lists, from the line after its head to its END."""
    tokens = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END " + section):
            if tokens:
                raise InputError(f"{section}: statement cut off before END at line {number + 1}")
            return
        for token in line.split():
            tokens.append(token)
            if token == ";":
                if tokens[0] != "-":
                    raise InputError(f"{section}: cannot read the statement ending at line {number + 1}")
                yield tokens
                tokens = []
    raise InputError(f"{section}: no END")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not klass:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": klass.group(1).split(),
                "pins": pins,
            }
    if not masters:
        raise InputError("no LEF macro read")
    return masters


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    heads = {}
    for number, line in enumerate(lines):
        word = line.split()[0] if line.split() else ""
        if word in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            heads.setdefault(word, number)
    for section in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in heads:
            raise InputError(f"{path}: no {section} section")
    dbu = float(lines[heads["UNITS"]].split()[3])
    box = [float(value) / dbu for value in re.findall(r"-?\d+", lines[heads["DIEAREA"]])]
    design["die"] = (min(box[0::2]), min(box[1::2]), max(box[0::2]), max(box[1::2]))

    # rows step along x only, so each is one site high
    design["rows"] = []
    for line in lines:
        found = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", line)
        if found:
            site, x, y, count, step = found.groups()
            design["rows"].append((float(x) / dbu, float(y) / dbu, (float(x) + int(count) * float(step)) / dbu))
        elif line.split()[:1] == ["ROW"]:
            raise InputError(f"{path}: cannot read the row '{line.strip()}'")
    if not design["rows"]:
        raise InputError(f"{path}: no rows")

    for tokens in statements(lines, heads["COMPONENTS"] + 1, "COMPONENTS"):
        name, master = unescape(tokens[1]), tokens[2]
        status = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = (token, float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu, tokens[index + 5])
        design["components"][name] = {"master": master, "place": status}

    for tokens in statements(lines, heads["PINS"] + 1, "PINS"):
        name = unescape(tokens[1])
        pin = {"layer": None, "layers": set(), "place": None, "net": None, "box": None, "direction": None}
        for index, token in enumerate(tokens):
            if token == "LAYER":
                pin["layer"] = tokens[index + 1]
                pin["layers"].add(tokens[index + 1])
                if pin["box"] is None:
                    pin["box"] = [float(tokens[index + offset]) / dbu for offset in (3, 4, 7, 8)]
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(tokens[index + 2]) / dbu, float(tokens[index + 3]) / dbu)
            elif token == "NET":
                pin["net"] = unescape(tokens[index + 1])
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
        design["pins"][name] = pin

    for tokens in statements(lines, heads["NETS"] + 1, "NETS"):
        name = unescape(tokens[1])
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] != "+" and tokens[index] != ";":
            if tokens[index] != "(":
                raise InputError(f"NETS: cannot read the connections of {name}")
            connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
            index += 4
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(tokens):
                design["wire_layers"].add(tokens[position + 1])
        design["nets"][name] = connections

    design["straps"] = []
    for tokens in statements(lines, heads["SPECIALNETS"] + 1, "SPECIALNETS"):
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(tokens):
                layer = tokens[position + 1]
                design["special_layers"].add(layer)
                segment = tokens[position + 2:position + 16]
                if "STRIPE" in segment and segment.count("(") >= 2:
                    start = segment.index("(")
                    half = float(segment[0]) / dbu / 2
                    x1, y1 = float(segment[start + 1]) / dbu, float(segment[start + 2]) / dbu
                    if segment[start + 4] == "(":
                        x2 = x1 if segment[start + 5] == "*" else float(segment[start + 5]) / dbu
                        y2 = y1 if segment[start + 6] == "*" else float(segment[start + 6]) / dbu
                        design["straps"].append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                                 max(x1, x2) + half, max(y1, y2) + half))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def port_base(name):
    return name.split("[")[0]


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def side(point, die, tolerance=0.5):
    x, y = point
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def cell_box(component, masters):
    status, x, y, orient = component["place"]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, report):
    die = design["die"]
    report.check(abs(die[2] - die[0] - WIDTH) < 0.01 and abs(die[3] - die[1] - HEIGHT) < 0.01,
                 f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um (target {WIDTH} x {HEIGHT})")


def check_macros(design, masters, report):
    die = design["die"]
    srams = {name: part for name, part in design["components"].items() if part["master"] == SRAM_MASTER}
    report.check(len(srams) == SRAM_COUNT, f"{len(srams)} instances of {SRAM_MASTER} (target {SRAM_COUNT})")
    boxes = {}
    for name, part in sorted(srams.items()):
        if part["place"] is None:
            report.check(False, f"{name} is not placed")
            continue
        status, x, y, orient = part["place"]
        box = cell_box(part, masters)
        boxes[name] = box
        report.check(status in ("FIXED", "FIRM"), f"{name} is {status}")
        report.check(orient in ("N", "FS"), f"{name} orientation {orient}: pins on its west edge, facing the logic")
        report.check(die[3] - box[3] < 0.1, f"{name} top edge {box[3]:.3f} um, flush with the north edge {die[3]:.3f}")
        report.check(box[0] >= die[2] - SRAM_EAST_END and box[2] <= die[2] + 1e-6,
                     f"{name} from x {box[0]:.3f} to {box[2]:.3f} um, within the east {SRAM_EAST_END:.0f} um")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            report.check(apart >= 2 * SRAM_HALO, f"{names[first]} and {names[second]} stand {apart:.3f} um apart")
    return boxes


def check_keepouts(design, masters, sram_boxes, report):
    inside = []
    for name, part in design["components"].items():
        master = masters.get(part["master"])
        if master is None or master["class"][0] != "CORE" or part["place"] is None:
            continue
        box = cell_box(part, masters)
        for sram, halo_box in sram_boxes.items():
            if (box[0] < halo_box[2] + SRAM_HALO - 1e-6 and box[2] > halo_box[0] - SRAM_HALO + 1e-6
                    and box[1] < halo_box[3] + SRAM_HALO - 1e-6 and box[3] > halo_box[1] - SRAM_HALO + 1e-6):
                inside.append((name, sram))
    report.check(not inside, f"{len(inside)} cells inside the {SRAM_HALO} um keep-out of an SRAM"
                 + (f", such as {inside[0][0]} at {inside[0][1]}" if inside else ""))


def check_pins(design, sram_boxes, report):
    die = design["die"]
    pins = design["pins"]
    wanted = {"west": WEST_PORTS, "east": EAST_PORTS, "south": SOUTH_PORTS}
    edge_of = {base: edge for edge, bases in wanted.items() for base in bases}
    wrong = []
    for name, pin in sorted(pins.items()):
        if pin["net"] in ("VDD", "VSS"):
            continue
        edge = edge_of.get(port_base(name))
        if edge is None:
            wrong.append(f"{name} is no port of the lane's plan")
            continue
        if pin["place"] is None:
            wrong.append(f"{name} is not placed")
            continue
        found = side(pin["place"], die)
        if found != edge or pin["layer"] not in EDGE_LAYERS[edge]:
            wrong.append(f"{name} on the {found} edge on {pin['layer']}, not {edge} on {'/'.join(sorted(EDGE_LAYERS[edge]))}")
    for base in WEST_PORTS + EAST_PORTS + SOUTH_PORTS:
        if not any(port_base(name) == base for name in pins):
            wrong.append(f"port {base} is missing")
    report.check(not wrong, f"{len(wrong)} pins off their edge or layer" + (f": {wrong[0]}" if wrong else ""))

    touching = []
    for name, pin in sorted(pins.items()):
        if pin["net"] in ("VDD", "VSS") or pin["place"] is None or pin["box"] is None:
            continue
        x, y = pin["place"]
        box = (x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3])
        for layer, *strap in design["straps"]:
            if layer == pin["layer"] and box[0] < strap[2] and box[2] > strap[0] and box[1] < strap[3] and box[3] > strap[1]:
                touching.append(f"{name} on {layer} at ({x:.3f}, {y:.3f})")
                break
    report.check(bool(design["straps"]) and not touching,
                 f"{len(touching)} signal pins on a supply strap of {len(design['straps'])}"
                 + (f", such as {touching[0]}" if touching else ""))

    # Two neighbouring bits may share a height on M4 and M6, which keeps their order; a bit south of the one
    # before it does not.
    def in_order(first, second):
        return first[1] < second[1] or (first[1] == second[1] and first[2] != second[2])

    soft = sorted((bit(name), pin["place"][1], pin["layer"]) for name, pin in pins.items()
                  if port_base(name) == "soft_data" and pin["place"])
    rising = all(in_order(a, b) for a, b in zip(soft, soft[1:]))
    report.check(len(soft) == 640 and rising, f"{len(soft)} soft_data pins in bit order from south to north")
    symbols = sorted((bit(name), pin["place"][1], pin["layer"]) for name, pin in pins.items()
                     if port_base(name) == "sym_data" and pin["place"])
    rising = all(in_order(a, b) for a, b in zip(symbols, symbols[1:]))
    report.check(len(symbols) == 160 and rising, f"{len(symbols)} sym_data pins in bit order from south to north")
    lowest = min((box[1] for box in sram_boxes.values()), default=die[3])
    beside = [name for name, pin in pins.items() if port_base(name) in EAST_PORTS and pin["place"]
              and pin["place"][1] > lowest - SRAM_HALO]
    report.check(not beside, f"{len(beside)} east pins beside the SRAMs")
    clock = pins.get("core_clk", {}).get("place")
    middle = (die[0] + die[2]) / 2
    report.check(clock is not None and abs(clock[0] - middle) <= 0.02 * WIDTH,
                 f"core_clk at x {clock[0] if clock else float('nan'):.3f} um, mid-length {middle:.3f}")


def check_layers(design, flow, report):
    script = (flow / "floorplan.tcl").read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", script)
    report.check(found is not None and found.group(2) == MAX_LAYER,
                 f"flow routes signals on {found.group(1) + '-' + found.group(2) if found else 'no set layers'}, "
                 f"top layer {MAX_LAYER}")
    top = LAYERS.index(MAX_LAYER)
    used = set().union(*(pin["layers"] for pin in design["pins"].values()))
    above = sorted(layer for layer in used | design["special_layers"] | design["wire_layers"]
                   if layer in LAYERS and LAYERS.index(layer) > top)
    report.check(not above, "pins and wires on " + ", ".join(sorted(used | design["special_layers"])) +
                 (f"; above {MAX_LAYER}: {', '.join(above)}" if above else f", none above {MAX_LAYER}"))
    supply = {name for name, pin in design["pins"].items() if pin["net"] in ("VDD", "VSS")}
    supply_layers = set().union(*(design["pins"][name]["layers"] for name in supply)) if supply else set()
    report.check(bool(supply) and supply_layers == {MAX_LAYER},
                 f"{len(supply)} supply pins on {', '.join(sorted(l for l in supply_layers if l)) or 'no layer'}")


def check_utilisation(design, masters, sram_boxes, report):
    die = design["die"]
    site_height = {round(master["height"], 4) for master in masters.values() if master["class"] == ["CORE"]}
    if len(site_height) != 1:
        raise InputError(f"cell LEFs give {len(site_height)} cell heights, one expected")
    rows = design["rows"]
    core_width = max(row[2] for row in rows) - min(row[0] for row in rows)
    core_height = max(row[1] for row in rows) + site_height.pop() - min(row[1] for row in rows)
    core = core_width * core_height
    cells = 0.0
    macros = 0.0
    logic = []
    flavours = defaultdict(int)
    for name, part in design["components"].items():
        master = masters.get(part["master"])
        if master is None:
            raise InputError(f"no LEF macro {part['master']} for {name}")
        area = master["width"] * master["height"]
        if master["class"][0] == "BLOCK":
            macros += area
            continue
        cells += area
        if master["class"][0] == "CORE" and len(master["class"]) == 1:
            box = cell_box(part, masters)
            logic.append(((box[0] + box[2]) / 2, area))
            found = re.search(r"_ASAP7_75t_(L|R|SL)$", part["master"])
            if found:
                flavours[found.group(1)] += 1
    utilisation = 100 * (cells + macros) / core
    report.check(abs(utilisation - UTILISATION_TARGET) <= UTILISATION_BAND,
                 f"utilisation {utilisation:.2f}% ({cells:.0f} um2 of cells and taps and {macros:.0f} um2 of macros "
                 f"over the rows' {core_width:.2f} x {core_height:.2f} um; target {UTILISATION_TARGET:.1f} "
                 f"+- {UTILISATION_BAND:.1f})")
    total = sum(flavours.values())
    share = 100 * flavours["SL"] / total if total else 0.0
    report.check(total > 0 and share <= SLVT_MAX,
                 f"SLVT {share:.1f}% of {total} cells (LVT {flavours['L']}, RVT {flavours['R']}, "
                 f"SLVT {flavours['SL']}; limit {SLVT_MAX:.0f}%)")

    for label, west, east in REGIONS:
        area = sum(cell for x, cell in logic if west <= x < east)
        free = (east - west) * (die[3] - die[1])
        for box in sram_boxes.values():
            overlap = max(0.0, min(east, box[2] + SRAM_HALO) - max(west, box[0] - SRAM_HALO))
            free -= overlap * min(die[3] - die[1], box[3] - box[1] + 2 * SRAM_HALO)
        density = 100 * area / free
        report.check(density <= REGION_DENSITY_MAX,
                     f"region {west:.0f} to {east:.0f} um ({label}): density {density:.1f}% "
                     f"(limit {REGION_DENSITY_MAX:.0f}%)")


def check_scan(design, masters, report):
    components = design["components"]
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def is_load(inst, pin):
        if inst == "PIN":
            return port_base(pin) in EAST_PORTS or port_base(pin) == "scan_out"
        return masters[components[inst]["master"]]["pins"].get(pin) == "INPUT"

    scan_flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    plain_flops = [name for name, part in components.items() if part["master"].startswith("DFFHQN")]
    report.check(not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops"
                 + (f" such as {plain_flops[0]}" if plain_flops else ""))

    def reach(net, depth=0):
        """Scan inputs and scan outputs behind a net, through buffers and inverters, with the inversions on the way."""
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if port_base(pin) == "scan_out":
                    found.append((("PIN", pin), 0))
            elif inst in scan_flops and pin == "SI":
                found.append(((inst, "SI"), 0))
            elif PASS_CELLS.match(components[inst]["master"]) and pin == "A" and (inst, "Y") in net_of and depth < 8:
                flip = 1 if components[inst]["master"].startswith("INV") else 0
                found += [(target, flips + flip) for target, flips in reach(net_of[(inst, "Y")], depth + 1)]
        return found

    chained = defaultdict(int)
    lengths = []
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        end = ("PIN", f"scan_out[{chain}]")
        if start is None or end[1] not in port_net:
            report.check(False, f"chain {chain}: scan_in or scan_out is missing")
            continue
        net = start
        count = 0
        inversions = 0
        fault = ""
        while True:
            targets = reach(net)
            if len(targets) != 1:
                fault = f", a net after {count} flops leads to {len(targets)} scan inputs"
                break
            (inst, pin), flips = targets[0]
            inversions += flips
            if (inst, pin) == end:
                break
            if inst == "PIN":
                fault = f", it ends at {pin}"
                break
            count += 1
            inversions += 1
            chained[inst] += 1
            if chained[inst] > 1 or (inst, "QN") not in net_of:
                fault = f", it loops or stops at {inst}"
                break
            net = net_of[(inst, "QN")]
        lengths.append(count)
        report.check(not fault and inversions % 2 == 0,
                     f"chain {chain}: {count} flops from scan_in[{chain}] to scan_out[{chain}]" + fault
                     + (f", {inversions} inversions" if inversions % 2 else ", non-inverting"))
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    twice = [name for name, times in chained.items() if times > 1]
    own = scan_flops - spares
    missing = sorted(own - set(chained))
    report.check(not twice and not missing, f"{len(own) - len(missing)} of {len(own)} scan flops on a chain"
                 + (f", {len(twice)} on more than one" if twice else "")
                 + (f", not {missing[0]}" if missing else ""))

    # Spare registers stay off the chains with every input on a net that a tie cell alone drives, so that
    # neither the shift nor the clock tree reaches them.
    def tie_driven(net):
        drivers = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") != "OUTPUT":
                    drivers.append((inst, pin))
            elif masters[components[inst]["master"]]["pins"].get(pin) in ("OUTPUT", "INOUT"):
                drivers.append((inst, pin))
        return len(drivers) == 1 and drivers[0][0] != "PIN" and TIE_CELLS.match(components[drivers[0][0]]["master"])

    spare_faults = [f"{name} on a chain" for name in sorted(spares & set(chained))]
    for name in sorted(spares):
        for pin, direction in sorted(masters[components[name]["master"]]["pins"].items()):
            if direction == "INPUT" and not ((name, pin) in net_of and tie_driven(net_of[(name, pin)])):
                spare_faults.append(f"{name} {pin} not on a tie net")
    report.check(not spare_faults, f"{len(spares)} spare registers off every chain with every input on a tie net"
                 + (f": {spare_faults[0]}, {len(spare_faults)} faults" if spare_faults else ""))

    # every SE pin sees scan_en upright, through buffers and inverters alone
    enable_net = port_net.get("scan_en")
    upright = set()
    inverted = set()
    frontier = [(enable_net, 0)] if enable_net else []
    seen = set()
    while frontier:
        net, flips = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SE":
                (inverted if flips % 2 else upright).add(inst)
            elif PASS_CELLS.match(master) and pin == "A" and (inst, "Y") in net_of:
                frontier.append((net_of[(inst, "Y")], flips + master.startswith("INV")))
    gates = {name for name, part in components.items() if part["master"].startswith("ICG")}
    wanted = own | gates
    unreached = wanted - upright
    report.check(enable_net is not None and not unreached,
                 f"scan_en reaches {len(upright & wanted)} of {len(wanted)} SE pins upright through "
                 f"{len(seen) - 1} nets of its tree" + (f"; not {sorted(unreached)[0]}" if unreached else "")
                 + (f"; {len(inverted)} inverted" if inverted else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of ifec_lane")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--flow", required=True, help="folder of the lane's layout scripts")
    parser.add_argument("--only", choices=("scan",), help="run the scan checks alone, as on a small test case")
    arguments = parser.parse_args()
    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        flow = Path(arguments.flow)
        if not (flow / "floorplan.tcl").is_file():
            raise InputError(f"{flow}/floorplan.tcl is missing")
        report = Report()
        if arguments.only is None:
            check_outline(design, report)
            sram_boxes = check_macros(design, masters, report)
            check_keepouts(design, masters, sram_boxes, report)
            check_pins(design, sram_boxes, report)
            check_layers(design, flow, report)
            check_utilisation(design, masters, sram_boxes, report)
        check_scan(design, masters, report)
    except (OSError, InputError, KeyError, IndexError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    print(f"{'FLOORPLAN CHECK FAIL' if report.failures else 'FLOORPLAN CHECK PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
