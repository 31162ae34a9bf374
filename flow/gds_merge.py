#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py  final GDS from the DEF and the cells' layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="technology with the cut layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options

    # The technology names its LEF relative to the DEF's folder, which loses
    # the vias of a DEF read from elsewhere, so every LEF is given in full.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells from the LEF views are emptied and filled from the GDS files
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print("gds_merge: %s has no layout, kept as a black box" % cell.name)
            else:
                print("gds_merge: %s has no layout" % cell.name)
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print("gds_merge: %s is not placed under %s" % (cell.name, args.top))
            errors += 1

    merged.write(args.out)
    print("gds_merge: %d cells, %d errors, wrote %s" % (merged.cells(), errors, args.out))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
