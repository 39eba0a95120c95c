#!/usr/bin/env python3
"""Holds the lane's LEF, DEF and Liberty views and the top's GDS and DEF to each other.

Exit status 0 means every item agrees, 1 that one does not or that a view could not be read.
"""

import argparse
import sys
from pathlib import Path

from lefdef import ViewError, edges_touched, liberty_pins, orientation_name, read_def, read_lef_macro, read_liberty


class Report:
    def __init__(self, show):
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


def near(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def check_size(report, macro, design, tolerance, item="lef-size"):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if not near(macro.size, (width, height), tolerance):
        faults.append(f"LEF SIZE {macro.size[0]:.3f} BY {macro.size[1]:.3f}, DEF DIEAREA {width:.3f} by {height:.3f} um")
    report.item(item, faults, f"{macro.size[0]:.3f} by {macro.size[1]:.3f} um")


def check_lef_def_pins(report, macro, design, tolerance, item="lef-def-pins"):
    die = design.die
    outline = (0.0, 0.0, macro.size[0], macro.size[1])
    faults = []
    for name in sorted(set(design.pins) - set(macro.pins)):
        faults.append(f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(macro.pins) - set(design.pins)):
        faults.append(f"{name} is in the LEF, not in the DEF")
    for name in sorted(set(macro.pins) & set(design.pins)):
        lef_pin, def_pin = macro.pins[name], design.pins[name]
        if lef_pin.layers() != def_pin.layers():
            faults.append(f"{name} on {'+'.join(lef_pin.layers())} in the LEF, {'+'.join(def_pin.layers())} in the DEF")
            continue
        if (lef_pin.direction or "").upper() != (def_pin.direction or "").upper():
            faults.append(f"{name} is {lef_pin.direction} in the LEF, {def_pin.direction} in the DEF")
        for layer in lef_pin.layers():
            lef_box = lef_pin.box(layer)
            def_box = def_pin.box(layer)
            def_box = (def_box[0] - die[0], def_box[1] - die[1], def_box[2] - die[0], def_box[3] - die[1])
            lef_sides = edges_touched(lef_box, outline, tolerance)
            def_sides = edges_touched(def_box, (0.0, 0.0, die[2] - die[0], die[3] - die[1]), tolerance)
            if lef_sides != def_sides:
                faults.append(f"{name} on {layer} at the {'+'.join(lef_sides)} side in the LEF, "
                              f"{'+'.join(def_sides)} in the DEF")
            elif not near(lef_box, def_box, tolerance):
                faults.append(f"{name} on {layer} at {box_text(lef_box)} in the LEF, {box_text(def_box)} in the DEF")
    signal = sum(1 for pin in macro.pins.values() if not pin.supply)
    report.item(item, faults, f"{len(macro.pins)} LEF pins ({signal} signal), {len(design.pins)} DEF pins")


def check_liberty_pins(report, macro, path, cell):
    faults = []
    pins = liberty_pins(read_liberty(path), cell, path)
    lef = {name: pin for name, pin in macro.pins.items() if not pin.supply}
    for name in sorted(set(pins) - set(lef)):
        faults.append(f"{name} is in the Liberty, not in the LEF")
    for name in sorted(set(lef) - set(pins)):
        faults.append(f"{name} is in the LEF, not in the Liberty")
    for name in sorted(set(pins) & set(lef)):
        if pins[name] is None:
            faults.append(f"{name} has no direction in the Liberty")
        elif pins[name].upper() != (lef[name].direction or "").upper():
            faults.append(f"{name} is {pins[name]} in the Liberty, {lef[name].direction} in the LEF")
    report.item(f"lib-lef-pins {Path(path).name}", faults, f"{len(pins)} Liberty pins and bus bits, {len(lef)} LEF signal pins")


def gds_instances(path, top_name, cell):
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError("the klayout Python module is missing") from None
    if not Path(path).is_file():
        raise ViewError(f"{path}: no such file")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ViewError(f"{path}: no cell {top_name}")
    placed = []
    for instance in top.each_inst():
        if instance.cell.name != cell:
            continue
        if instance.is_regular_array():
            raise ViewError(f"{path}: {cell} is placed as an array")
        if instance.cell.bbox().empty():
            raise ViewError(f"{path}: cell {cell} is empty")
        transform = instance.dcplx_trans
        if abs(transform.mag - 1) > 1e-9 or transform.angle % 90:
            raise ViewError(f"{path}: {cell} is placed at a magnification or angle that DEF cannot give")
        placed.append(transform)
    return placed


# DEF orientation of a KLayout transform: the mirror is about the x axis and comes before the rotation
GDS_ORIENTATIONS = {(False, 0): "N", (False, 90): "W", (False, 180): "S", (False, 270): "E",
                    (True, 0): "FS", (True, 90): "FE", (True, 180): "FN", (True, 270): "FW"}


def check_top_lanes(report, lane_design, top_design, gds, cell, expected, tolerance):
    import klayout.db as kdb

    outline = lane_design.die
    faults = []
    components = [component for component in top_design.components if component.master == cell]
    for component in components:
        if component.location is None:
            raise ViewError(f"the top DEF leaves {component.name} unplaced")
    size = (outline[2] - outline[0], outline[3] - outline[1])

    def def_box(component):
        x, y = component.location
        width, height = size if component.orientation in ("N", "S", "FN", "FS") else size[::-1]
        return (x, y, x + width, y + height)

    def north_first(entries):
        return sorted(entries, key=lambda entry: -(entry[1][1] + entry[1][3]))

    in_def = north_first((component, def_box(component)) for component in components)
    in_gds = []
    for transform in gds_instances(gds, top_design.name, cell):
        box = kdb.DBox(*outline).transformed(transform)
        orientation = GDS_ORIENTATIONS[(transform.is_mirror(), int(round(transform.angle)) % 360)]
        in_gds.append((orientation, (box.left, box.bottom, box.right, box.top)))
    in_gds = north_first(in_gds)

    def_orientations = [orientation_name(component.orientation) for component, _ in in_def]
    if def_orientations != expected:
        faults.append(f"the DEF places {cell} as {' '.join(def_orientations) or 'nothing'} north to south, "
                      f"{' '.join(expected)} expected")
    if len(in_gds) != len(in_def):
        faults.append(f"the GDS places {len(in_gds)} {cell} under {top_design.name}, the DEF {len(in_def)}")
    for (component, box), (orientation, gds_box) in zip(in_def, in_gds):
        gds_orientation = orientation_name(orientation)
        if gds_orientation != orientation_name(component.orientation):
            faults.append(f"{component.name} is {orientation_name(component.orientation)} in the DEF, "
                          f"{gds_orientation} in the GDS")
        if not near(box, gds_box, tolerance):
            faults.append(f"{component.name} covers {box_text(box)} in the DEF, {box_text(gds_box)} in the GDS")
    placed = ", ".join(f"{component.name} {orientation_name(component.orientation)} at y {box[1]:.3f}"
                       for component, box in in_def)
    report.item("gds-def-lanes", faults, f"north to south {placed or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lib", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top-lef", help="the top's abstract, held to the top DEF as the lane's is to its own")
    parser.add_argument("--cell", default="ifec_lane")
    parser.add_argument("--orientations", default="R0 R0 MX MX", help="lane orientations from north to south")
    parser.add_argument("--tolerance", type=float, default=0.005, help="um")
    parser.add_argument("--show", type=int, default=10, help="faults to list per item")
    args = parser.parse_args()

    report = Report(args.show)
    try:
        macro = read_lef_macro(args.lane_lef, args.cell)
        lane = read_def(args.lane_def, components=False)
        if lane.name != args.cell:
            raise ViewError(f"{args.lane_def}: design {lane.name}, not {args.cell}")
        check_size(report, macro, lane, args.tolerance)
        check_lef_def_pins(report, macro, lane, args.tolerance)
        for path in args.lane_lib:
            check_liberty_pins(report, macro, path, args.cell)
        top = read_def(args.top_def)
        check_top_lanes(report, lane, top, args.top_gds, args.cell, args.orientations.split(), args.tolerance)
        if args.top_lef:
            top_macro = read_lef_macro(args.top_lef, top.name)
            check_size(report, top_macro, top, args.tolerance, "top-lef-size")
            check_lef_def_pins(report, top_macro, top, args.tolerance, "top-lef-def-pins")
    except (ViewError, IndexError, ValueError, KeyError) as error:
        print(f"FAIL  read: {error}")
        print("check_views: FAIL")
        return 1
    items = 3 + len(args.lane_lib) + (2 if args.top_lef else 0)
    passed = report.failed == 0 and report.passed == items
    print(f"check_views: {report.passed} of {report.passed + report.failed} items agree")
    print("check_views: PASS" if passed else "check_views: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
