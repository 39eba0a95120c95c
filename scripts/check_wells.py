#!/usr/bin/env python3
"""Holds every n-well of a GDS, flattened through all levels, to a well tap inside it.

The n-well shapes of all cells, the lanes' own included, are merged into wells; a tap is a placed cell whose
LEF macro is of class CORE WELLTAP. A well passes when it overlaps the outline of at least one tap. It stands
in for the sign-off command's wells item at the top, which counts the lanes' row-long wells as untied.

Exit status 0 means every well holds a tap, 1 that one does not or that an input could not be read.
"""

import argparse
import re
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:  # the check cannot run without it, which is a failure, not a pass
    kdb = None


class InputError(Exception):
    pass


def welltap_masters(paths):
    """Names of the macros whose LEF class is CORE WELLTAP."""
    taps = set()
    macros = 0
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}") from error
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            macros += 1
            klass = re.search(r"^\s*CLASS\s+([^;]+);", block.group(2), re.M)
            if klass and klass.group(1).split() == ["CORE", "WELLTAP"]:
                taps.add(block.group(1))
    if not macros:
        raise InputError("no LEF macro read")
    if not taps:
        raise InputError("no macro of class CORE WELLTAP in the LEF files")
    return taps


def check(gds, tap_names, layer, datatype, top_name, limit):
    if not Path(gds).is_file():
        raise InputError(f"{gds}: no such file")
    layout = kdb.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{gds}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{gds}: {len(tops)} top cells; name one with --top")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise InputError(f"{gds}: no layer {layer}/{datatype}")

    wells = kdb.Region(top.begin_shapes_rec(index))
    wells.merge()
    if wells.is_empty():
        raise InputError(f"{gds}: no n-well shape under {top.name}")

    taps = kdb.Region()
    count = 0
    found = kdb.RecursiveInstanceIterator(layout, top)
    while not found.at_end():
        cell = found.inst_cell()
        if cell.name in tap_names:
            taps.insert(cell.bbox().transformed(found.trans() * found.inst_trans()))
            count += 1
        found.next()
    if not count:
        raise InputError(f"{gds}: no well tap placed under {top.name}")

    untied = wells.not_interacting(taps)
    print(f"check_wells: {top.name}: {wells.count()} n-wells, {count} taps, {untied.count()} n-wells without a tap")
    for polygon in list(untied.each())[:limit]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  untied n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    return untied.count() == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files that give the tap class")
    parser.add_argument("--top", help="top cell, if the GDS has more than one")
    parser.add_argument("--layer", default="1/0", help="n-well layer/datatype (the kit's map gives 1/0)")
    parser.add_argument("--show", type=int, default=10, help="untied wells to list")
    args = parser.parse_args()
    try:
        if kdb is None:
            raise InputError("the klayout Python module is missing")
        layer, datatype = (int(part) for part in args.layer.split("/"))
        passed = check(args.gds, welltap_masters(args.lef), layer, datatype, args.top, args.show)
    except (InputError, ValueError) as error:
        print(f"check_wells: {error}", file=sys.stderr)
        return 1
    print("check_wells: PASS" if passed else "check_wells: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
