#!/usr/bin/env python3
"""GDS merge of a routed DEF with its cells and hardened blocks"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file that names the LEFs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the cell libraries")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's LEFs
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # Empty every cell but the top and the vias, so that only the GDS layouts
    # fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the libraries, then the blocks. A block's GDS holds its own copy
    # of the library cells, which would add every shape a second time, so
    # each cell it brings replaces the one of the same name.
    for path in args.cells:
        print(f"merge: reading cells {path}")
        layout.read(path)
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.blocks:
        print(f"merge: reading block {path}")
        layout.read(path, replace)

    # Keep the top's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = [re.compile(pattern) for pattern in args.allow_empty]
    for cell in merged.each_cell():
        if cell.is_empty():
            if any(pattern.fullmatch(cell.name) for pattern in allowed):
                print(f"merge: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"merge: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: error: {cell.name} is not placed")
            errors += 1

    # Write without dates, so that an unchanged layout streams to the same
    # bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge: wrote {args.out} with {merged.cells()} cells")
    print(f"merge: {'FAIL' if errors else 'PASS'}, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
