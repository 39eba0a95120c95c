"""Stream a placed and routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells as placed in the DEF; each gets its drawn layout in place of the LEF abstract
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    drawn = set()
    for path in args.gds:
        merge = kdb.LoadLayoutOptions()
        merge.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
        library = kdb.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)

    # Via cells come from the DEF itself; every other placed cell needs a layout.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(placed - drawn):
        cell = layout.cell(name)
        if name.startswith("VIA") or "_VIA" in name or re.match(r"^via\d", name, re.IGNORECASE):
            continue
        if allowed and allowed.fullmatch(name):
            continue
        missing.append(name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing[:20]))

    # cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    if len(layout.top_cells()) != 1:
        names = [cell.name for cell in layout.top_cells()]
        sys.exit("gds: more than one top cell: " + ", ".join(names[:10]))
    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(placed)} cell kinds placed, "
          f"{len(placed & drawn)} with drawn layouts")


if __name__ == "__main__":
    main()
