"""Stream a placed and routed DEF to GDS with the layouts of its cells."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files that hold the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may stay without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = read_arguments()

    # The technology's reader options give the layer map. Its LEF paths are relative and would be read from the
    # DEF's folder, where they don't exist, and the vias would then be lost with only a warning; so the LEF files
    # are named here in full. Each cell first takes its LEF abstract, even where the LEF names a foreign cell,
    # since only the abstract's size places a mirrored row or lane right, and then gives it up for its drawn
    # layout.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    missing_files = [path for path in arguments.lef + arguments.gds if not os.path.isfile(path)]
    if missing_files:
        sys.exit(f"gds: no such file: {', '.join(missing_files)}")
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds: the DEF gives {len(top_cells)} top cells")
    top = top_cells[0]
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    unknown = sorted(name for name in placed if layout.cell(name).is_ghost_cell() or layout.cell(name).bbox().empty())
    if unknown:
        sys.exit(f"gds: no LEF abstract for {len(unknown)} cells: {', '.join(unknown[:20])}")

    # cells from their own GDS files
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
        drawn.update(cell.name for cell in library.each_cell())
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, merge)
        print(f"gds: read {path} ({library.cells()} cells)")

    # every placed cell drawn, or allowed to stay empty
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    undrawn = sorted(name for name in placed - drawn if not name.startswith("VIA") and "_VIA" not in name)
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used & drawn if layout.cell(name).is_empty())
    missing = [name for name in undrawn + empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:20])}")
    left = [name for name in undrawn + empty if name not in missing]
    if left:
        # Such a cell has only the LEF abstract that placed it, whose pin and blockage shapes are no layout:
        # the register file's abstract puts its signal pins 24 nm from its supply bars, which the rule deck
        # then reads as drawn metal. The cell stays empty, as the stock flow leaves it.
        for name in left:
            layout.cell(name).clear()
        print(f"gds: left without a layout, as allowed: {', '.join(left)}")

    # only the top and what it places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(arguments.out, writer)
    print(f"gds: wrote {arguments.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
