#!/usr/bin/env python3
"""Holds the spare cell groups of one level's placed and final DEF to their mix, their ties and their reach.

Exit status 0 means every item passed, 1 that one failed, 2 that an input could not be read.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

REACH = 25.0
PREFIX = "spare_"
MEMBER = re.compile(r"^spare_g(\d{2})_(\S+)$")
TIE_CELLS = {"lo": "TIELOx1_ASAP7_75t_R", "hi": "TIEHIx1_ASAP7_75t_R"}
UNCOUNTED = ("TAPCELL", "FILLER")
LIST_COLUMNS = ("level", "group", "instance", "cell", "x_um", "y_um")
TAKEN_COLUMN = "taken_by"
UNCONNECTED = "-"
SWAPPED = ("E", "W", "FE", "FW")
SECTIONS = ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "FILLS", "SLOTS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES")


class InputError(Exception):
    pass


class Report:
    def __init__(self, show=5):
        self.show = show
        self.failed = 0
        self.passed = 0

    def item(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: {summary}, {len(faults)} faults")
            for fault in faults[:self.show]:
                print(f"        {fault}")
            if len(faults) > self.show:
                print(f"        and {len(faults) - self.show} more")
        else:
            self.passed += 1
            print(f"ok    {name}: {summary}")


def read_mix(path):
    mix = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[2].isdigit() or int(words[2]) < 1 or words[3] not in TIE_CELLS:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}' as kind, cell, count and lo or hi")
        mix.append((words[0], words[1], int(words[2]), words[3]))
    if not mix:
        raise InputError(f"{path} holds no cells")
    kinds = [kind for kind, _, _, _ in mix]
    if len(set(kinds)) != len(kinds):
        raise InputError(f"{path} names a kind twice")
    return mix


def read_patch(path):
    """Connections of a gate-level patch: instance, pin and net, a net of - for a pin that the patch leaves open."""
    patch = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}' as instance, pin and net")
        patch.append(tuple(words))
    if not patch:
        raise InputError(f"{path} holds no connection")
    return patch


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2), re.M)
            if not size:
                raise InputError(f"{path}: site {block.group(1)} has no SIZE")
            sites[block.group(1)] = (float(size.group(1)), float(size.group(2)))
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not klass:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": klass.group(1).split()[0],
                             "pins": pins}
    if not masters:
        raise InputError("no LEF macro read")
    return masters, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, rows, components and the connections of every net; routing is skipped line by line."""
    design = {"units": None, "rows": [], "components": {}, "nets": {}}
    declared = {}
    section = None
    tokens = []
    net = None
    joining = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(read_row(words, design["units"], path, number))
                elif words[0] in SECTIONS:
                    section = words[0]
                    if section in ("COMPONENTS", "NETS"):
                        declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if tokens or joining:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                tokens.extend(words)
                if tokens[-1] == ";":
                    read_component(design, tokens, path, number)
                    tokens = []
            elif section == "NETS":
                start = 0
                if words[0] == "-":
                    if joining:
                        raise InputError(f"{path}:{number}: net {net} has no end")
                    net = unescape(words[1])
                    if net in design["nets"]:
                        raise InputError(f"{path}:{number}: net {net} twice")
                    design["nets"][net] = []
                    joining = True
                    start = 2
                if not joining:
                    continue
                index = start
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        joining = False
                        break
                    if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise InputError(f"{path}:{number}: cannot read the connections of {net}")
                    design["nets"][net].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    for kind, table in (("COMPONENTS", design["components"]), ("NETS", design["nets"])):
        if kind not in declared:
            raise InputError(f"{path}: no {kind} section")
        if declared[kind] != len(table):
            raise InputError(f"{path}: {kind} declares {declared[kind]}, {len(table)} read")
    if not design["rows"]:
        raise InputError(f"{path}: no rows")
    return design


def read_row(words, units, path, number):
    # ROW name site x y orientation DO columns BY rows STEP dx dy ;
    if units is None or len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
        raise InputError(f"{path}:{number}: cannot read the row '{' '.join(words)}'")
    try:
        x, y, columns, rows, dx, dy = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
    except ValueError:
        raise InputError(f"{path}:{number}: cannot read the row '{' '.join(words)}'") from None
    return {"name": words[1], "site": words[2], "x": x, "y": y, "columns": columns, "rows": rows, "dx": dx, "dy": dy}


def read_component(design, tokens, path, number):
    if tokens[0] != "-" or len(tokens) < 4:
        raise InputError(f"{path}:{number}: cannot read the component '{' '.join(tokens[:6])}'")
    name = unescape(tokens[1])
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise InputError(f"{path}:{number}: cannot read the place of {name}")
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    if name in design["components"]:
        raise InputError(f"{path}:{number}: component {name} twice")
    design["components"][name] = (tokens[2], place)


def spares_of(design):
    return {name: master for name, (master, _) in design["components"].items() if name.startswith(PREFIX)}


def expected_members(mix):
    members = {}
    for kind, cell, count, tie in mix:
        for copy in range(count):
            members[f"{kind}_{copy}"] = (cell, tie)
    for level, cell in TIE_CELLS.items():
        members[f"tie{level}"] = (cell, None)
    return members


def check_groups(report, design, mix, path):
    members = expected_members(mix)
    groups = defaultdict(dict)
    stray = []
    for name, (master, place) in sorted(design["components"].items()):
        if not name.startswith(PREFIX):
            continue
        found = MEMBER.match(name)
        if not found or found.group(2) not in members:
            stray.append(f"instance {name} ({master}) is no member of a group")
            continue
        groups[found.group(1)][found.group(2)] = (master, place)
    for net in sorted(design["nets"]):
        found = re.match(r"^spare_g(\d{2})_(lo|hi)$", net)
        if net.startswith(PREFIX) and not (found and found.group(1) in groups):
            stray.append(f"net {net} is no tie net of a group")

    faults = []
    complete = []
    for group, present in sorted(groups.items()):
        missing = sorted(set(members) - set(present))
        wrong = [f"{suffix} is {present[suffix][0]}, not {members[suffix][0]}" for suffix in sorted(present)
                 if present[suffix][0] != members[suffix][0]]
        unplaced = [suffix for suffix in sorted(present) if present[suffix][1] is None]
        if missing:
            faults.append(f"group {group} lacks {', '.join(missing)}")
        if wrong:
            faults.append(f"group {group}: {'; '.join(wrong)}")
        if unplaced:
            faults.append(f"group {group}: {', '.join(unplaced)} not placed")
        if not (missing or wrong or unplaced):
            complete.append(group)
    if not groups:
        faults.append(f"no spare group in {path}")
    cells = sum(count for _, _, count, _ in mix)
    report.item("groups", faults, f"{len(complete)} of {len(groups)} groups complete, each {cells} cells of the mix "
                f"and {len(TIE_CELLS)} ties")
    report.item("names", stray, f"every instance and net named {PREFIX}* belongs to a group")
    return groups, complete


def check_placement(report, placed, final):
    before = spares_of(placed)
    after = spares_of(final)
    faults = [f"{name} ({before[name]}) is lost" for name in sorted(set(before) - set(after))]
    faults += [f"{name} ({after[name]}) is new" for name in sorted(set(after) - set(before))]
    faults += [f"{name} changed from {before[name]} to {after[name]}" for name in sorted(set(before) & set(after))
               if before[name] != after[name]]
    report.item("placement", faults, f"{len(before)} spares placed, {len(after)} in the final DEF, "
                "names and cells compared")


def check_taken(report, design, mix, patch, path):
    """Spares that the patch names must be cells of a group, and each of its connections must be in the DEF."""
    members = expected_members(mix)
    pin_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)].append(net)

    faults = []
    taken = set()
    unknown = set()
    for instance, pin, net in patch:
        found = MEMBER.match(instance)
        if instance.startswith(PREFIX):
            if (instance not in design["components"] or not found or found.group(2) not in members
                    or members[found.group(2)][1] is None):
                unknown.add(instance)
                continue
            taken.add(instance)
        elif instance not in design["components"]:
            unknown.add(instance)
            continue
        nets = pin_nets.get((instance, pin), [])
        if nets != ([] if net == UNCONNECTED else [net]):
            wanted = "open" if net == UNCONNECTED else f"on {net}"
            faults.append(f"{instance} {pin} on {', '.join(nets) or 'no net'}, not {wanted} as the patch has it")
    faults = [f"{instance} is {'no spare cell of a group' if instance.startswith(PREFIX) else 'not in the final DEF'}"
              for instance in sorted(unknown)] + faults
    report.item("taken", faults, f"{len(taken)} spare cells taken by {path}, its {len(patch)} connections "
                "compared with the final DEF")
    return taken


def check_ties(report, design, mix, masters, groups, patch=()):
    members = expected_members(mix)
    pin_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith(PREFIX):
                pin_nets[(instance, pin)].append(net)

    # a pin that the patch names is held to it by the taken item, so neither its tie nor its net is checked here
    changed = {(instance, pin) for instance, pin, _ in patch}
    allowed = set(patch)
    faults = []
    inputs = outputs = 0
    for group, present in sorted(groups.items()):
        prefix = f"{PREFIX}g{group}"
        for suffix, (master, _) in sorted(present.items()):
            instance = f"{prefix}_{suffix}"
            if master not in masters:
                raise InputError(f"no LEF macro {master} for {instance}")
            tie = members[suffix][1]
            for pin, direction in sorted(masters[master]["pins"].items()):
                nets = pin_nets.get((instance, pin), [])
                if (instance, pin) in changed:
                    continue
                if direction == "INPUT":
                    inputs += 1
                    if nets != [f"{prefix}_{tie}"]:
                        faults.append(f"{instance} {pin} on {', '.join(nets) or 'no net'}, not {prefix}_{tie}")
                elif direction == "OUTPUT" and tie is None:
                    level = suffix[len("tie"):]
                    if nets != [f"{prefix}_{level}"]:
                        faults.append(f"{instance} {pin} drives {', '.join(nets) or 'no net'}, not {prefix}_{level}")
                elif direction == "OUTPUT":
                    outputs += 1
                    if nets:
                        faults.append(f"{instance} {pin} drives {', '.join(nets)}, not left open")
                elif direction is None:
                    raise InputError(f"pin {pin} of {master} has no DIRECTION")

        # the tie nets reach the group's own cells and nothing else
        for level in TIE_CELLS:
            net = f"{prefix}_{level}"
            if net not in design["nets"]:
                faults.append(f"no net {net}")
                continue
            for instance, pin in design["nets"][net]:
                found = MEMBER.match(instance)
                if (instance, pin, net) in allowed:
                    continue
                if not instance.startswith(prefix + "_") or not found or found.group(2) not in members:
                    faults.append(f"{net} reaches {instance} {pin}, outside its group")
    cells = sum(len(present) for present in groups.values())
    summary = f"{inputs} inputs of {cells} spare cells on their group's tie net, {outputs} outputs open"
    if patch:
        taken_pins = sum(1 for instance, _ in changed if instance.startswith(PREFIX))
        summary += f", {taken_pins} pins of taken cells left to the patch"
    report.item("ties", faults, summary)


def cell_centre(component, masters, units):
    master, place = component
    width, height = masters[master]["size"]
    x, y, orientation = place
    if orientation in SWAPPED:
        width, height = height, width
    # doubled database units keep every centre an integer
    return 2 * x + round(width * units), 2 * y + round(height * units)


def check_reach(report, design, masters, sites, groups, complete):
    units = design["units"]
    reach = round(2 * REACH * units)
    limit = reach * reach
    centres = []
    for group in complete:
        points = [cell_centre((master, place), masters, units) for master, place in groups[group].values()]
        xs = numpy.array([point[0] for point in points], dtype=numpy.int64)
        ys = numpy.array([point[1] for point in points], dtype=numpy.int64)
        centres.append((group, xs, ys, int(ys.min()), int(ys.max())))

    uncovered = []
    total = 0
    largest = (-1, None)
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError(f"no LEF site {row['site']} for row {row['name']}")
        width, height = (round(value * units) for value in sites[row["site"]])
        step = 2 * row["dx"]
        for line in range(row["rows"]):
            y = 2 * (row["y"] + line * row["dy"]) + height
            first_x = 2 * row["x"] + width
            count = row["columns"]
            total += count
            spans = []
            best = numpy.full(count, numpy.iinfo(numpy.int64).max, dtype=numpy.int64)

            # where the farthest cell of each group is within reach, an intersection of one interval a cell
            for group, xs, ys, low, high in centres:
                if y - low > reach or high - y > reach:
                    continue
                halves = [math.isqrt(limit - int(dy) * int(dy)) for dy in (ys - y)]
                left = max(int(x) - half for x, half in zip(xs, halves))
                right = min(int(x) + half for x, half in zip(xs, halves))
                start = max(0, -((left - first_x) // -step))
                end = min(count - 1, (right - first_x) // step)
                if start > end:
                    continue
                spans.append((start, end))
                positions = first_x + step * numpy.arange(start, end + 1, dtype=numpy.int64)
                squares = ((positions[None, :] - xs[:, None]) ** 2 + ((ys - y) ** 2)[:, None]).max(axis=0)
                best[start:end + 1] = numpy.minimum(best[start:end + 1], squares)

            # the union of the groups' spans must hold every site
            holes = []
            covered_to = 0
            for start, end in sorted(spans):
                if start > covered_to:
                    holes.append((covered_to, start - 1))
                covered_to = max(covered_to, end + 1)
            if covered_to < count:
                holes.append((covered_to, count - 1))

            for start, end in holes:
                uncovered.append((row["name"], start, end, (first_x + step * start) / 2 / units, y / 2 / units))
                positions = first_x + step * numpy.arange(start, end + 1, dtype=numpy.int64)
                far = numpy.full(len(positions), numpy.iinfo(numpy.int64).max, dtype=numpy.int64)
                for group, xs, ys, low, high in centres:
                    squares = ((positions[None, :] - xs[:, None]) ** 2 + ((ys - y) ** 2)[:, None]).max(axis=0)
                    far = numpy.minimum(far, squares)
                best[start:end + 1] = far
            if centres:
                index = int(best.argmax())
                if best[index] > largest[0]:
                    largest = (int(best[index]), ((first_x + step * index) / 2 / units, y / 2 / units))

    sites_out = sum(end - start + 1 for _, start, end, _, _ in uncovered)
    faults = [f"{row} sites {start} to {end} (from x {x:.3f} um at y {y:.3f} um) out of reach"
              for row, start, end, x, y in uncovered]
    if largest[1] is None:
        farthest = "no complete group"
    else:
        farthest = (f"largest distance {math.sqrt(largest[0]) / 2 / units:.3f} um, at the site centred at "
                    f"({largest[1][0]:.3f}, {largest[1][1]:.3f})")
    report.item("reach", faults, f"{total - sites_out} of {total} row sites within {REACH:.0f} um of every cell of "
                f"a complete group, {farthest}")


def report_free_reach(design, masters, sites, mix, groups, complete, taken):
    """For each kind, the row site farthest from the nearest free cell of that kind. This is a figure for the
    next change, held to no limit, since every cell that a change takes leaves a gap."""
    units = design["units"]
    for kind, _, count, _ in mix:
        points = []
        for group in complete:
            for copy in range(count):
                suffix = f"{kind}_{copy}"
                if f"{PREFIX}g{group}_{suffix}" not in taken:
                    points.append(cell_centre(groups[group][suffix], masters, units))
        if not points:
            print(f"free reach   {kind:6} none free")
            continue
        xs = numpy.array([point[0] for point in points], dtype=numpy.int64)
        ys = numpy.array([point[1] for point in points], dtype=numpy.int64)
        largest = (-1, None)
        for row in design["rows"]:
            width, height = (round(value * units) for value in sites[row["site"]])
            positions = 2 * row["x"] + width + 2 * row["dx"] * numpy.arange(row["columns"], dtype=numpy.int64)
            for line in range(row["rows"]):
                y = 2 * (row["y"] + line * row["dy"]) + height
                squares = ((positions[:, None] - xs[None, :]) ** 2 + ((ys - y) ** 2)[None, :]).min(axis=1)
                index = int(squares.argmax())
                if squares[index] > largest[0]:
                    largest = (int(squares[index]), (positions[index] / 2 / units, y / 2 / units))
        distance = math.sqrt(largest[0]) / 2 / units
        beyond = f", beyond the {REACH:.0f} um reach" if distance > REACH else ""
        print(f"free reach   {kind:6} {len(points)} free, farthest site {distance:.3f} um from one{beyond}, "
              f"centred at ({largest[1][0]:.3f}, {largest[1][1]:.3f})")


def area_of(names, design, masters):
    area = 0.0
    for name in names:
        master = design["components"][name][0]
        width, height = masters[master]["size"]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="level named in the list, ifec_lane or ifec_top")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--mix", required=True, help="the level's mix: kind, cell, count, tie")
    parser.add_argument("--list", required=True, help="spare list to write when every item passes")
    parser.add_argument("--taken", help="gate-level patch (instance, pin, net) whose spare cells a change took")
    arguments = parser.parse_args()

    listing = Path(arguments.list)
    listing.unlink(missing_ok=True)
    report = Report()
    try:
        mix = read_mix(arguments.mix)
        patch = read_patch(arguments.taken) if arguments.taken else []
        masters, sites = read_lef(arguments.lef)
        placed = read_def(arguments.placed)
        final = read_def(arguments.final)
        unknown = sorted({master for master, _ in final["components"].values() if master not in masters})
        if unknown:
            raise InputError(f"no LEF macro for {', '.join(unknown[:5])}")

        print(f"check_spares: {arguments.level}, {arguments.final} against {arguments.placed}, mix {arguments.mix}")
        groups, complete = check_groups(report, final, mix, arguments.final)
        check_placement(report, placed, final)
        taken = check_taken(report, final, mix, patch, arguments.taken) if arguments.taken else set()
        check_ties(report, final, mix, masters, groups, patch)
        check_reach(report, final, masters, sites, groups, complete)
        if arguments.taken:
            report_free_reach(final, masters, sites, mix, groups, complete, taken)
    except (OSError, InputError, KeyError, IndexError, ValueError) as error:
        print(f"check_spares: cannot check: {error}", file=sys.stderr)
        return 2

    # spare area against the standard cells
    spares = sorted(spares_of(final))
    standard = [name for name, (master, _) in final["components"].items()
                if masters[master]["class"] == "CORE" and not master.startswith(UNCOUNTED)]
    spare_area = area_of(spares, final, masters)
    standard_area = area_of(standard, final, masters)
    share = 100 * spare_area / standard_area if standard_area else float("nan")
    print(f"groups       {len(groups)} ({len(complete)} complete)")
    print(f"spare cells  {len(spares)}")
    print(f"spare area   {spare_area:.3f} um2, {share:.2f}% of {standard_area:.3f} um2 of standard cells "
          f"({len(standard)} cells, taps and fillers left out)")

    if report.failed:
        print(f"SPARES CHECK FAIL: {report.failed} of {report.failed + report.passed} items failed")
        return 1
    rows = ["\t".join(LIST_COLUMNS + ((TAKEN_COLUMN,) if arguments.taken else ()))]
    units = final["units"]
    change = Path(arguments.taken).stem if arguments.taken else None
    for name in spares:
        master, (x, y, _) = final["components"][name]
        group = MEMBER.match(name).group(1)
        row = f"{arguments.level}\t{group}\t{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}"
        if arguments.taken:
            row += f"\t{change if name in taken else '-'}"
        rows.append(row)
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("\n".join(rows) + "\n")
    print(f"spare list   {listing} ({len(spares)} cells{f', {len(taken)} taken' if arguments.taken else ''})")
    print(f"SPARES CHECK PASS: {report.passed} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
