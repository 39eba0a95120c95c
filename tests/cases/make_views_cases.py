#!/usr/bin/env python3
"""Writes damaged copies of the hand-off views, on each of which scripts/check_views.py must fail."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import klayout.db as kdb  # noqa: E402

from lefdef import ViewError, read_def  # noqa: E402

# DEF orientation as a KLayout transform without displacement
KLAYOUT_ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                        "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


class Views:
    def __init__(self, lane_lef, lane_def, lane_libs, top_def, top_gds, top_lef=None):
        self.lane_lef = Path(lane_lef).resolve()
        self.lane_def = Path(lane_def).resolve()
        self.lane_libs = [Path(path).resolve() for path in lane_libs]
        self.top_def = Path(top_def).resolve()
        self.top_gds = Path(top_gds).resolve()
        self.top_lef = Path(top_lef).resolve() if top_lef else None

    def replaced(self, **changes):
        views = Views(self.lane_lef, self.lane_def, self.lane_libs, self.top_def, self.top_gds, self.top_lef)
        for name, value in changes.items():
            setattr(views, name, value)
        return views

    def arguments(self):
        return " ".join(["--lane-lef", str(self.lane_lef), "--lane-def", str(self.lane_def), "--lane-lib",
                         *[str(path) for path in self.lane_libs], "--top-def", str(self.top_def),
                         "--top-gds", str(self.top_gds), *(["--top-lef", str(self.top_lef)] if self.top_lef else [])])


def placed_transform(outline, orientation, x, y):
    rotation, mirror = KLAYOUT_ORIENTATIONS[orientation]
    turn = kdb.DTrans(rotation, mirror, 0, 0)
    box = kdb.DBox(*outline).transformed(turn)
    return kdb.DTrans(rotation, mirror, x - box.left, y - box.bottom)


def write_top_gds(views, path, cell_name):
    """A small top GDS from the top DEF, for the hand-written cases, which have none."""
    lane = read_def(views.lane_def, components=False)
    top = read_def(views.top_def)
    layout = kdb.Layout()
    layout.dbu = 0.001
    lane_cell = layout.create_cell(cell_name)
    lane_cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(*lane.die))
    top_cell = layout.create_cell(top.name)
    for component in top.components:
        if component.master == cell_name:
            transform = placed_transform(lane.die, component.orientation, *component.location)
            top_cell.insert(kdb.DCellInstArray(lane_cell.cell_index(), transform))
    layout.write(str(path))


def pin_block(text, name):
    found = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        raise ViewError(f"no PIN {name} in the LEF")
    return found


def first_signal_pin(text):
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", found.group(2), re.M):
            return found.group(1)
    raise ViewError("no signal PIN in the LEF")


def damage_lef_layer(text):
    name = first_signal_pin(text)
    found = pin_block(text, name)
    block = found.group(0)
    layer = re.search(r"LAYER\s+(\S+)\s*;", block).group(1)
    other = "M5" if layer != "M5" else "M4"
    block = re.sub(r"LAYER\s+\S+\s*;", f"LAYER {other} ;", block, count=1)
    return text[:found.start()] + block + text[found.end():], f"{name} moved from {layer} to {other}"


def damage_lef_place(text):
    size = re.search(r"SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text)
    if not size:
        raise ViewError("no SIZE in the LEF")
    width = float(size.group(1))
    name = first_signal_pin(text)
    found = pin_block(text, name)
    block = found.group(0)

    # along the edge that the pin stands on, so that only its place changes
    def shifted(rect):
        values = [float(value) for value in rect.group(1).split()]
        axis = 1 if values[0] <= 0.0 or values[2] >= width else 0
        values[axis] += 0.2
        values[axis + 2] += 0.2
        return "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;"

    block = re.sub(r"RECT\s+((?:[-\d.]+\s+){3}[-\d.]+)\s*;", shifted, block, count=1)
    return text[:found.start()] + block + text[found.end():], f"{name} moved 0.2 um along its edge"


def damage_lef_size(text):
    found = re.search(r"SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text)
    if not found:
        raise ViewError("no SIZE in the LEF")
    height = float(found.group(2)) + 1.08
    return (text[:found.start()] + f"SIZE {found.group(1)} BY {height:.3f} ;" + text[found.end():],
            f"SIZE four rows taller, {height:.3f} um")


def damage_lib_pin(text):
    for found in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z_][\w]*)"?\s*\)', text):
        return (text[:found.start(1)] + found.group(1) + "_renamed" + text[found.end(1):],
                f"pin {found.group(1)} renamed")
    raise ViewError("no scalar pin in the Liberty")


def damage_gds_orientation(source, target, cell_name):
    layout = kdb.Layout()
    layout.read(str(source))
    lanes = []
    for top in layout.top_cells():
        for instance in top.each_inst():
            if instance.cell.name == cell_name:
                lanes.append(instance)
    if len(lanes) < 2:
        raise ViewError(f"{source}: fewer than two {cell_name} instances")
    lanes.sort(key=lambda instance: -instance.dbbox().center().y)
    instance = lanes[1]
    box = instance.dbbox()
    old = instance.dcplx_trans
    mirrored = kdb.DCplxTrans(1, old.angle, not old.is_mirror(), 0, 0)
    moved = instance.cell.dbbox().transformed(mirrored)
    instance.dcplx_trans = kdb.DCplxTrans(1, old.angle, not old.is_mirror(), box.left - moved.left,
                                          box.bottom - moved.bottom)
    layout.write(str(target))
    return f"the second {cell_name} from the north mirrored in place"


def write_case(out, name, expected, views, note):
    folder = out / name
    (folder / "arguments").write_text(views.arguments() + "\n")
    (folder / "expected").write_text(expected + "\n")
    print(f"make_views_cases: {name}: {note}, '{expected}' must fail")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lib", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-gds", help="the top's GDS; without it a small one is drawn from the top DEF")
    parser.add_argument("--top-lef")
    parser.add_argument("--cell", default="ifec_lane")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    names = ["good", "lef_layer", "lef_place", "lef_size", "lib_pin", "gds_orientation"]
    if args.top_lef:
        names.append("top_lef_layer")
    for name in names:
        (out / name).mkdir(parents=True)

    try:
        views = Views(args.lane_lef, args.lane_def, args.lane_lib, args.top_def,
                      args.top_gds or out / "good" / "ifec_top.gds", args.top_lef)
        inputs = [views.lane_lef, views.lane_def, views.top_def, *views.lane_libs]
        if views.top_lef:
            inputs.append(views.top_lef)
        for path in inputs:
            if not path.is_file():
                raise ViewError(f"{path}: no such file")
        if not args.top_gds:
            write_top_gds(views, views.top_gds, args.cell)
        (out / "good" / "arguments").write_text(views.arguments() + "\n")

        lef = views.lane_lef.read_text()
        for name, damage, expected in (("lef_layer", damage_lef_layer, "lef-def-pins"),
                                       ("lef_place", damage_lef_place, "lef-def-pins"),
                                       ("lef_size", damage_lef_size, "lef-size")):
            text, note = damage(lef)
            path = out / name / views.lane_lef.name
            path.write_text(text)
            write_case(out, name, expected, views.replaced(lane_lef=path), note)

        library = views.lane_libs[0]
        text, note = damage_lib_pin(library.read_text())
        path = out / "lib_pin" / library.name
        path.write_text(text)
        write_case(out, "lib_pin", f"lib-lef-pins {library.name}", views.replaced(lane_libs=[path] + views.lane_libs[1:]),
                   note)

        path = out / "gds_orientation" / views.top_gds.name
        note = damage_gds_orientation(views.top_gds, path, args.cell)
        write_case(out, "gds_orientation", "gds-def-lanes", views.replaced(top_gds=path), note)

        if views.top_lef:
            text, note = damage_lef_layer(views.top_lef.read_text())
            path = out / "top_lef_layer" / views.top_lef.name
            path.write_text(text)
            write_case(out, "top_lef_layer", "top-lef-def-pins", views.replaced(top_lef=path), note)
    except (ViewError, OSError) as error:
        print(f"make_views_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
