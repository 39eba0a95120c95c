#!/usr/bin/env python3
"""Writes the pin map of the top from its final DEF, and a summary table for the integration notes."""

import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

from lefdef import ViewError, edges_touched, read_def, read_text

BIT = re.compile(r"^(.*)\[(\d+)\]$")
LANE = re.compile(r"^soft(\d)_")
COLUMNS = ["pin", "bus", "lane", "bit", "edge", "layer", "x_um", "y_um", "pitch_um"]


def checkout_state():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if result.returncode or changed.returncode:
        raise ViewError(f"git: {(result.stderr or changed.stderr).strip()}")
    return f"{result.stdout.strip()} ({'tree dirty' if changed.stdout.strip() else 'tree clean'})"


def along(edge, x, y):
    """Place along the edge, growing north to south on the west and east edges and west to east on the others."""
    return -y if edge in ("west", "east") else x


def pin_rows(design, tolerance):
    rows = []
    for pin in design.pins.values():
        if pin.supply:
            continue
        box = pin.box()
        sides = edges_touched(box, design.die, tolerance)
        if len(sides) != 1 or sides[0] == "inside":
            raise ViewError(f"pin {pin.name} stands at the {'+'.join(sides)} side, not on one edge")
        found = BIT.match(pin.name)
        lane = LANE.match(pin.name)
        rows.append({
            "pin": pin.name,
            "bus": found.group(1) if found else pin.name,
            "lane": lane.group(1) if lane else "-",
            "bit": int(found.group(2)) if found else None,
            "edge": sides[0],
            "layer": "+".join(pin.layers()),
            "x": (box[0] + box[2]) / 2,
            "y": (box[1] + box[3]) / 2,
            "pitch": None,
        })
    if not rows:
        raise ViewError("no signal pin in the DEF")
    edge_order = {"west": 0, "east": 1, "north": 2, "south": 3}
    rows.sort(key=lambda row: (edge_order[row["edge"]], along(row["edge"], row["x"], row["y"]), row["pin"]))
    previous = {}
    for row in rows:
        if row["bit"] is None:
            continue
        key = (row["bus"], row["edge"])
        place = along(row["edge"], row["x"], row["y"])
        if key in previous:
            row["pitch"] = place - previous[key]
        previous[key] = place
    return rows


def csv_lines(rows):
    lines = [",".join(COLUMNS)]
    for row in rows:
        lines.append(",".join([
            row["pin"], row["bus"], row["lane"], "-" if row["bit"] is None else str(row["bit"]), row["edge"],
            row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}", "-" if row["pitch"] is None else f"{row['pitch']:.3f}",
        ]))
    return lines


def write_csv(rows, path, header):
    lines = [f"# {header}"] + csv_lines(rows)
    Path(path).write_text("\n".join(lines) + "\n")


def compare_csv(rows, path):
    """Differences between the rows from the DEF and those of a pin map, one line a pin."""
    text = read_text(path).splitlines()
    skipped = 1 if text and text[0].startswith("#") else 0
    text = text[skipped:]
    if not text:
        raise ViewError(f"{path}: no rows")
    made = csv_lines(rows)
    faults = []
    if text[0] != made[0]:
        faults.append(f"the column line is '{text[0]}' in {path}, '{made[0]}' from the DEF")

    # rows by pin
    kept = collections.OrderedDict()
    for number, line in enumerate(text[1:], start=skipped + 2):
        pin = line.split(",", 1)[0]
        if len(line.split(",")) != len(COLUMNS):
            faults.append(f"cannot read line {number} of {path}: '{line}'")
        elif pin in kept:
            faults.append(f"pin {pin} is listed twice in {path}")
        else:
            kept[pin] = line
    found = collections.OrderedDict((line.split(",", 1)[0], line) for line in made[1:])
    for pin, line in found.items():
        if pin not in kept:
            faults.append(f"pin {pin} is not in {path}")
        elif kept[pin] != line:
            pairs = zip(COLUMNS, kept[pin].split(","), line.split(","))
            changes = [f"{column} {before} in {path}, {after} from the DEF" for column, before, after in pairs
                       if before != after]
            faults.append(f"pin {pin}: " + "; ".join(changes))
    faults += [f"pin {pin} is in {path} only" for pin in kept if pin not in found]
    if not faults and text[1:] != made[1:]:
        position = next(index for index, (old, new) in enumerate(zip(text[1:], made[1:])) if old != new)
        faults.append(f"the same rows in another order, from pin {made[position + 1].split(',', 1)[0]}")
    return faults, len(made) - 1


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def bit_order(members):
    """Direction in which the bit index grows along the edge; pins at one place on two layers count as one step."""
    steps = collections.OrderedDict()
    for row in members:
        steps.setdefault(round(along(row["edge"], row["x"], row["y"]), 3), []).append(row["bit"])
    groups = list(steps.values())
    if len(groups) < 2:
        return "-"
    if all(max(first) < min(second) for first, second in zip(groups, groups[1:])):
        forward = True
    elif all(min(first) > max(second) for first, second in zip(groups, groups[1:])):
        forward = False
    else:
        return "mixed"
    edge = members[0]["edge"]
    if edge in ("west", "east"):
        return "north to south" if forward else "south to north"
    return "west to east" if forward else "east to west"


def pitch_text(pitches):
    if not pitches:
        return "-"
    counts = collections.Counter(round(pitch, 3) for pitch in pitches)
    commonest = counts.most_common(1)[0][0]
    if len(counts) == 1:
        return f"{commonest:.3f}"
    return f"{commonest:.3f} mostly, {min(pitches):.3f} to {max(pitches):.3f}"


def neighbours(rows, row):
    same_edge = [other for other in rows if other["edge"] == row["edge"]]
    index = same_edge.index(row)
    names = [same_edge[position]["pin"] for position in (index - 1, index + 1) if 0 <= position < len(same_edge)]
    return "between " + " and ".join(names) if len(names) == 2 else "next to " + names[0]


def summary(rows):
    buses = collections.OrderedDict()
    for row in rows:
        buses.setdefault(row["bus"], []).append(row)
    table = []
    shared = []
    for bus, members in buses.items():
        lane = members[0]["lane"]
        if not re.match(r"^(soft|sym)\d_", bus):
            shared.extend(members)
            continue
        width = len(members)
        name = f"``{bus}[{max(row['bit'] for row in members)}:0]``" if members[0]["bit"] is not None else f"``{bus}``"
        pitches = [row["pitch"] for row in members if row["pitch"] is not None]
        where = span([row["y"] for row in members]) if width > 1 else f"{members[0]['y']:.3f}, {neighbours(rows, members[0])}"
        table.append([name, lane, members[0]["edge"], " ".join(sorted({row["layer"] for row in members})), where,
                      pitch_text(pitches), bit_order(members) if width > 1 else "-"])
    if shared:
        edges = sorted({row["edge"] for row in shared})
        table.append([f"other ports ({len(shared)} pins)", "-", " ".join(edges),
                      " ".join(sorted({row["layer"] for row in shared})), span([row["y"] for row in shared]), "-", "-"])
    head = ["Pins", "Lane", "Edge", "Layers", "y (um)", "Pitch (um)", "Bits ascend"]
    widths = [max(len(head[column]), *(len(line[column]) for line in table)) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", help="the run that made the DEF")
    parser.add_argument("--out")
    parser.add_argument("--compare", help="pin map whose rows the DEF must give, in place of --out")
    parser.add_argument("--summary", help="file for the summary table (reStructuredText)")
    parser.add_argument("--tolerance", type=float, default=0.005, help="um")
    args = parser.parse_args()
    if args.compare and args.out:
        parser.error("--compare writes no pin map, so --out is not taken with it")
    if not args.compare:
        missing = [option for option in ("--run", "--out") if getattr(args, option[2:]) is None]
        if missing:
            parser.error(f"the following arguments are required: {', '.join(missing)}")

    try:
        design = read_def(args.def_file, components=False)
        rows = pin_rows(design, args.tolerance)
        if args.compare:
            faults, count = compare_csv(rows, args.compare)
        else:
            header = (f"generated by scripts/pin_map.py from {Path(args.def_file).name} of {design.name}, run {args.run}, "
                      f"checkout {checkout_state()}; supply pins left out; do not edit")
            write_csv(rows, args.out, header)
        if args.summary:
            Path(args.summary).write_text(summary(rows))
    except (ViewError, IndexError, ValueError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    if args.compare:
        for fault in faults[:10]:
            print(f"pin_map: {fault}")
        if faults:
            plural = "" if len(faults) == 1 else "s"
            print(f"pin_map: FAIL, {len(faults)} difference{plural} between {design.name} in {args.def_file} "
                  f"and {args.compare}")
            return 1
        print(f"pin_map: PASS, the {count} pins of {design.name} in {args.def_file} give the rows of {args.compare}")
        return 0
    print(f"pin_map: {len(rows)} pins of {design.name} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
