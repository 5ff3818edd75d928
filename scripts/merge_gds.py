#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, kept as instances."""

import argparse
import os
import re
import sys

import klayout.db as db

# layers above M7 in the platform's map: V7, M8, V8, M9, V9
ABOVE_M7 = {75, 80, 85, 90, 95}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--top", default="cdfa")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths would count from the DEF's folder
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # the DEF reader draws each cell from its LEF; those drawings give way to the GDS,
    # and only the via cells that the DEF made are kept
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty)
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
            if allowed.match(cell.name):
                print(f"merge: {cell.name} has no layout and stays a black box")
            else:
                print(f"merge: error: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: error: {cell.name} is not placed")
            errors += 1

    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        if info.layer in ABOVE_M7:
            shapes = merged_top.begin_shapes_rec(layer_index)
            if not shapes.at_end():
                print(f"merge: error: shapes on layer {info.layer}/{info.datatype}, above M7")
                errors += 1

    merged.write(args.out)
    print(f"merge: wrote {args.out}, {merged.cells()} cells, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
