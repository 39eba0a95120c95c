#!/usr/bin/env python3
"""Layers that differ between two GDS files of one design, by an exclusive-or of each layer's shapes."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(technology_file):
    """GDS layer and datatype to name, from the technology's LEF/DEF layer map."""
    text = open(technology_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"mask_changes: {technology_file} has no layer map")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    names = layer_names(arguments.tech)

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"mask_changes: {path} has no single top cell")
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit("mask_changes: the two files have different database units")

    # Both hierarchies go into one deep store, so that cells drawn alike in both cancel without being flattened.
    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    rows = []
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        name = names.get(key, f"{key[0]}/{key[1]}")
        rows.append((name, key, count, area))

    failed = False
    with open(arguments.out, "w") as report:
        report.write("layer\tgds\tshapes_differing\tarea_um2\n")
        for name, key, count, area in rows:
            report.write(f"{name}\t{key[0]}/{key[1]}\t{count}\t{area:.4f}\n")
            if count and name in arguments.held:
                failed = True
    changed = [name for name, _, count, _ in rows if count]
    print(f"masks: {len(rows)} layers compared, changed: {' '.join(changed) if changed else 'none'}")
    for name in arguments.held:
        if name not in [row[0] for row in rows]:
            print(f"masks: held layer {name} is in neither file")
            failed = True
    if failed:
        print("masks: a held layer changed or is missing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
