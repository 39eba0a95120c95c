#!/usr/bin/env python3
"""Holds the final layouts, netlists, flat timing and bench figures to the targets that sign-off does not measure.

Exit status 0 means every check passed, 1 that one failed or could not read its input.
"""

import argparse
import json
import re
import sys
from pathlib import Path

UTILISATION = 56.0
UTILISATION_BAND = 8.0
PLACED_BAND = 0.5
CHANNEL_MAX = 10.0
SLVT_MAX = 32.0
PORT_SKEW_MAX = 30.0
THROUGHPUT_MIN = 235.9
LATENCY_MAX = 18
LANES = 4
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_g(\d+)_(?:tie(lo|hi)|([a-z0-9]+)_\d+)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class InputError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2), re.M)
            klass = re.search(r"^\s*CLASS\s+([^;]+);", block.group(2), re.M)
            if not size or not klass:
                raise InputError(f"{path}: macro {block.group(1)} has no SIZE or CLASS")
            masters[block.group(1)] = (float(size.group(1)), float(size.group(2)), klass.group(1).split())
    if not masters:
        raise InputError("no LEF macro read")
    return masters


def read_def(path):
    """Units, core box from the rows, and components as (name, master, x, y, orientation)."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    dbu = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise InputError(f"{path}: no ROW or COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read the component '{statement.strip()[:80]}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        components.append((words[1].replace("\\", ""), words[2], place))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    rows = [(int(x), int(y), int(across), int(up), int(step_x), int(step_y))
            for x, y, orient, across, up, step_x, step_y in rows]
    return dbu, rows, components


def core_box(dbu, rows, site_height):
    left = min(row[0] for row in rows) / dbu
    bottom = min(row[1] for row in rows) / dbu
    right = max(row[0] + row[2] * row[4] for row in rows) / dbu
    top = max(row[1] + (row[3] - 1) * row[5] for row in rows) / dbu + site_height
    return left, bottom, right, top


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("      " + text)


def read_spare_mix(path):
    """{kind: cell} of a level's spare group."""
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[2].isdigit() or words[3] not in ("lo", "hi"):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        cells[words[0]] = words[1]
    if not cells:
        raise InputError(f"{path} holds no spare cells")
    return cells


def spare_of(name, master, mix):
    """The spare group of a spare instance, or None for any other. Hold buffers and spares are known by name
    alone, so a name that starts like either must fit it exactly."""
    if name.startswith("hold"):
        if not HOLD_NAME.match(name) or not re.match(r"(BUF|HB)", master):
            raise InputError(f"{name} ({master}) starts like a hold buffer but is not a buffer named hold<N>")
        return None
    if not name.startswith("spare"):
        return None
    found = SPARE_NAME.match(name)
    if not found:
        raise InputError(f"{name} starts like a spare but is not named spare_g<N>_<kind>_<copy> or "
                         "spare_g<N>_tielo/tiehi")
    group, tie, kind = found.groups()
    if tie:
        expected = f"TIE{tie.upper()}"
        ok = master.startswith(expected)
    else:
        if kind not in mix:
            raise InputError(f"spare {name} is of a kind that the level's spare mix does not list")
        expected = mix[kind]
        ok = master == expected
    if not ok:
        raise InputError(f"spare {name} is a {master}, not {expected}")
    return int(group)


def utilisation_of(path, masters, mix):
    dbu, rows, components = read_def(path)

    # Rows step along x only, so each is one cell high.
    heights = {round(height, 4) for width, height, klass in masters.values() if klass == ["CORE"]}
    if len(heights) != 1:
        raise InputError(f"cell LEFs give {len(heights)} cell heights, one expected")
    site_height = heights.pop()
    left, bottom, right, top = core_box(dbu, rows, site_height)
    found = {"core": (right - left) * (top - bottom), "size": (right - left, top - bottom),
             "rows": sum(across * step_x / dbu * site_height for x, y, across, up, step_x, step_y in rows),
             "cells": 0.0, "macros": 0.0, "skipped": 0, "spares": 0, "spare_area": 0.0}
    groups = set()
    for name, master, place in components:
        if master not in masters:
            raise InputError(f"no LEF macro {master} for {name}")
        width, height, klass = masters[master]
        if klass[0] == "CORE" and klass[1:] == ["SPACER"]:
            found["skipped"] += 1
            continue
        if klass[0] == "BLOCK":
            found["macros"] += width * height
            continue
        found["cells"] += width * height
        group = spare_of(name, master, mix)
        if group is not None:
            groups.add(group)
            found["spares"] += 1
            found["spare_area"] += width * height
    found["groups"] = len(groups)
    return found


def without_spares(label, found, denominator, report):
    share = 100 * found["spare_area"] / found["cells"] if found["cells"] else 0.0
    used = found["cells"] - found["spare_area"] + (found["macros"] if denominator == "core" else 0.0)
    report.note(f"{label} without spares {100 * used / found[denominator]:.2f}%: {found['spares']} spare cells in "
                f"{found['groups']} groups, {found['spare_area']:.1f} um2 or {share:.2f}% of the "
                f"{found['cells']:.0f} um2 of standard cells")


def check_utilisation(arguments, report):
    masters = read_lef(arguments.lef)
    lane_mix = read_spare_mix(arguments.lane_spare_mix)
    found = utilisation_of(arguments.lane_placed_def, masters, lane_mix)
    placed = 100 * (found["cells"] + found["macros"]) / found["core"]
    report.check(abs(placed - UTILISATION) <= PLACED_BAND,
                 f"partition utilisation at placement {placed:.2f}% with spares: {found['cells']:.0f} um2 of cells "
                 f"and taps and {found['macros']:.0f} um2 of macros over a core of {found['size'][0]:.2f} x "
                 f"{found['size'][1]:.2f} um; target {UTILISATION:.1f}% +- {PLACED_BAND:.1f}")
    without_spares("partition utilisation at placement", found, "core", report)
    found = utilisation_of(arguments.lane_def, masters, lane_mix)
    routed = 100 * (found["cells"] + found["macros"]) / found["core"]
    report.check(abs(routed - UTILISATION) <= UTILISATION_BAND,
                 f"partition utilisation routed {routed:.2f}% with the clock tree, hold buffers and spares: "
                 f"{found['cells']:.0f} um2 of cells and taps ({found['skipped']} fill and decap cells left out); "
                 f"bound {UTILISATION:.0f}% +- {UTILISATION_BAND:.0f}")
    without_spares("partition utilisation routed", found, "core", report)

    # The top has no utilisation target. Its own cells are given over its rows, which leave out the lanes.
    found = utilisation_of(arguments.top_def, masters, read_spare_mix(arguments.top_spare_mix))
    report.note(f"top utilisation routed {100 * found['cells'] / found['rows']:.2f}% with spares: "
                f"{found['cells']:.0f} um2 of cells and taps over {found['rows']:.0f} um2 of rows "
                f"({found['skipped']} fill and decap cells left out)")
    without_spares("top utilisation routed", found, "rows", report)


def check_channels(arguments, report):
    masters = read_lef(arguments.lef)
    if "ifec_lane" not in masters:
        raise InputError("no LEF gives the size of ifec_lane")
    width, height, klass = masters["ifec_lane"]
    dbu, rows, components = read_def(arguments.top_def)
    boxes = []
    for name, master, place in components:
        if master != "ifec_lane":
            continue
        if place is None:
            raise InputError(f"{name} is not placed")
        x, y, orient = place
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + across, y + up))
    if len(boxes) != LANES:
        raise InputError(f"{len(boxes)} instances of ifec_lane in {arguments.top_def}, {LANES} expected")
    boxes.sort(key=lambda box: -box[2])
    gaps = []
    for upper, lower in zip(boxes, boxes[1:]):
        overlap = min(upper[3], lower[3]) - max(upper[1], lower[1])
        gaps.append((upper[0], lower[0], upper[2] - lower[4], overlap))
    spine = len(gaps) // 2
    for index, (upper, lower, gap, overlap) in enumerate(gaps):
        if index == spine:
            report.check(gap > CHANNEL_MAX, f"spine between {upper} and {lower} {gap:.3f} um, no plain channel")
            continue
        report.check(0 < gap <= CHANNEL_MAX and overlap > 0,
                     f"plain channel between {upper} and {lower} {gap:.3f} um over {max(overlap, 0):.1f} um of "
                     f"length, at most {CHANNEL_MAX:.0f}")


def count_flavours(path, module):
    text = Path(path).read_text()
    body = re.search(r"^\s*module\s+\\?" + re.escape(module) + r"\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise InputError(f"{path}: no module {module}")
    counts = {"L": 0, "R": 0, "SL": 0}
    others = {}
    for line in body.group(1).splitlines():
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if not found or found.group(1) in VERILOG_WORDS:
            continue
        master = found.group(1)
        if PHYSICAL_ONLY.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    return counts, others


def check_slvt(arguments, report):
    for label, path, module in (("ifec_lane", arguments.lane_netlist, "ifec_lane"),
                                ("ifec_top", arguments.top_netlist, "ifec_top")):
        if path is None:
            raise InputError(f"no netlist of {label} given")
        counts, others = count_flavours(path, module)
        total = sum(counts.values())
        share = 100 * counts["SL"] / total if total else 0.0
        blocks = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
        report.check(total > 0 and share <= SLVT_MAX,
                     f"{label}: SLVT {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
                     f"SLVT {counts['SL']}; limit {SLVT_MAX:.0f}%)" + (f", besides {blocks}" if blocks else ""))


def read_summary(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        figures[words[0]] = float(words[1])
    return figures


def check_clocks(arguments, report):
    figures = {}
    for path in arguments.flat:
        figures.update(read_summary(path))
    pattern = re.compile(re.escape(arguments.prefix) + r"-(\w+)-(SS|FF)-clock-")
    sessions = sorted({found.groups() for found in map(pattern.match, figures) if found})
    for needed in (("func", "SS"), ("func", "FF")):
        if needed not in sessions:
            raise InputError(f"no clock arrivals of mode {needed[0]} at {needed[1]} in {', '.join(arguments.flat)}")
    groups = [f"lane{lane}-{side}" for lane in range(LANES) for side in ("inputs", "outputs")] + ["switch"]
    for mode, corner in sessions:
        base = f"{arguments.prefix}-{mode}-{corner}-clock"
        found = {}
        for group in groups:
            keys = [f"{base}-{group}-{part}" for part in ("count", "mean", "middle-min", "middle-max")]
            missing = [key for key in keys if key not in figures]
            if missing:
                raise InputError(f"no figure {missing[0]}")
            found[group] = [figures[key] for key in keys]
        registers = sum(count for count, mean, low, high in found.values())
        centre = sum(count * mean for count, mean, low, high in found.values()) / registers
        low = min(values[2] for values in found.values())
        high = max(values[3] for values in found.values())
        report.check(max(high - centre, centre - low) <= PORT_SKEW_MAX,
                     f"{mode} {corner}: {registers:.0f} port registers of both levels from {low - centre:+.1f} to "
                     f"{high - centre:+.1f} ps about their mean arrival {centre:.1f} ps, at most {PORT_SKEW_MAX:.0f}")
        switch = found["switch"][1]
        offsets = {group: found[group][1] - switch for group in groups[:-1]}
        worst = max(offsets, key=lambda group: abs(offsets[group]))
        report.check(abs(offsets[worst]) <= PORT_SKEW_MAX,
                     f"{mode} {corner}: mean arrival of each lane's input and output registers "
                     f"{min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps from the switch registers' "
                     f"{switch:.1f} ps (worst {worst}), at most {PORT_SKEW_MAX:.0f}")


def bench_figures(path):
    """The bench figures of a sign-off report or of a folder of bench logs, and whether every run passed."""
    path = Path(path)
    if path.is_dir():
        logs = sorted(path.glob("run.*.log"))
        if not logs:
            raise InputError(f"{path}: no bench logs")
        figures = {}
        passed = True
        for log in logs:
            text = log.read_text(errors="replace")
            passed = passed and "BENCH PASS" in text
            for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)\s*$", text, re.M):
                key = f"bench_{name}"
                low, high = f"bench_min_{name}", f"bench_max_{name}"
                figures[key] = float(value)
                figures[low] = min(float(value), figures.get(low, float(value)))
                figures[high] = max(float(value), figures.get(high, float(value)))
        return figures, passed, str(path)
    report = json.loads(path.read_text())
    status = report.get("checks", {}).get("bench", {}).get("status")
    return report.get("figures", {}), status == "pass", f"{report.get('name', path)} ({path})"


def check_bench(arguments, report):
    for path in arguments.bench:
        figures, passed, label = bench_figures(path)
        report.check(passed, f"{label}: every bench run passed")
        throughput = figures.get("bench_min_throughput_gbps", figures.get("bench_throughput_gbps"))
        report.check(throughput is not None and throughput >= arguments.throughput_min,
                     f"{label}: throughput {throughput if throughput is not None else 'missing'} Gb/s, "
                     f"at least {arguments.throughput_min}")
        if "bench_latency_cycles" not in figures:
            report.check(False, f"{label}: no latency_cycles figure")
        latencies = {key: value for key, value in figures.items()
                     if re.fullmatch(r"bench_(max_)?latency\w*_cycles", key)}
        for key, value in sorted(latencies.items()):
            report.check(value <= LATENCY_MAX, f"{label}: {key[6:]} {value:.0f} cycles, at most {LATENCY_MAX}")


def check_hold(arguments, report):
    if arguments.hold_max is None:
        raise InputError("--hold-max not given")
    for (label, path), limit in zip((("ifec_lane", arguments.lane_def), ("ifec_top", arguments.top_def)),
                                    arguments.hold_max):
        dbu, rows, components = read_def(path)
        count = 0
        for name, master, place in components:
            if not name.startswith("hold"):
                continue
            if not HOLD_NAME.match(name) or not re.match(r"(BUF|HB)", master):
                raise InputError(f"{name} ({master}) starts like a hold buffer but is not a buffer named hold<N>")
            count += 1
        report.check(count <= limit, f"{label}: {count} hold buffers in {path}, at most {limit}")


CHECKS = {
    "utilisation": (check_utilisation, ("lane_placed_def", "lane_def", "top_def", "lef", "lane_spare_mix",
                                        "top_spare_mix")),
    "channels": (check_channels, ("top_def", "lef")),
    "slvt": (check_slvt, ("lane_netlist", "top_netlist")),
    "clocks": (check_clocks, ("flat",)),
    "bench": (check_bench, ("bench",)),
}

# checks that run only when their option is given
OPTIONAL = {
    "hold": (check_hold, ("lane_def", "top_def")),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-placed-def", help="placed DEF of ifec_lane")
    parser.add_argument("--lane-def", help="final DEF of ifec_lane")
    parser.add_argument("--top-def", help="final DEF of ifec_top")
    parser.add_argument("--lef", nargs="+", help="technology, cell, SRAM and lane LEF")
    parser.add_argument("--lane-spare-mix", help="spare group of ifec_lane (kind, cell, count, tie)")
    parser.add_argument("--top-spare-mix", help="spare group of ifec_top")
    parser.add_argument("--lane-netlist", help="final netlist of ifec_lane")
    parser.add_argument("--top-netlist", help="final netlist of ifec_top")
    parser.add_argument("--flat", nargs="+", help="summaries of the flat run")
    parser.add_argument("--prefix", default="flat", help="key prefix of the flat summaries")
    parser.add_argument("--bench", nargs="+", help="sign-off reports (report.json) or folders of bench logs")
    parser.add_argument("--throughput-min", type=float, default=THROUGHPUT_MIN,
                        help=f"bench throughput goal in Gb/s, {THROUGHPUT_MIN} unless given")
    parser.add_argument("--hold-max", nargs=2, type=int, metavar=("LANE", "TOP"),
                        help="also hold the hold buffers (hold<N>) of each final DEF to these counts")
    parser.add_argument("--only", nargs="+", choices=sorted({**CHECKS, **OPTIONAL}), help="run these checks alone")
    arguments = parser.parse_args()

    report = Report()
    names = arguments.only or list(CHECKS) + (["hold"] if arguments.hold_max is not None else [])
    for name in names:
        check, inputs = {**CHECKS, **OPTIONAL}[name]
        try:
            for option in inputs:
                given = getattr(arguments, option)
                if not given:
                    raise InputError(f"--{option.replace('_', '-')} not given")
                for path in given if isinstance(given, list) else [given]:
                    if not Path(path).exists():
                        raise InputError(f"{path} does not exist")
            check(arguments, report)
        except (OSError, InputError, KeyError, IndexError, ValueError) as error:
            report.check(False, f"{name}: cannot check: {error}")
    print(f"{'TARGETS FAIL' if report.failures else 'TARGETS PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
