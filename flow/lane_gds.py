"""Lane GDS merge"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that may lack a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"gds: {args.def_file} read, top cell {top.name}, {len(used)} cells below it")

    # Replace each cell's LEF abstract by its own layout
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.each_cell())
        layout.read(path, replace)
        print(f"gds: {path} merged")

    # Clear the macros without a layout, which must be allowed to stay empty
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    missing = sorted(name for name in used if name in macros and name not in drawn)
    refused = [name for name in missing if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    if refused:
        print(f"ERROR: no layout for {', '.join(refused)}")
        return 1
    for name in missing:
        layout.cell(name).clear()
        print(f"gds: {name} left empty")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        print("ERROR: more than one top cell is left")
        return 1

    # Write no date stamps, so that a layout streamed again is the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out} written, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
