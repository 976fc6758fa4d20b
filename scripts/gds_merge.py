#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {"V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may stay without layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere
    # silently loses its vias. Every LEF is therefore given here by its full path.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # Cells made from LEF views are emptied and filled again from the kit's GDS.
    macros = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # TOP ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.empty) if args.empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name}: no layout in the kit, left as an empty cell")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1

    # VIAS
    result_top = result.cell(args.top)
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = result.find_layer(layer, datatype)
        if index is None or result_top.begin_shapes_rec(index).at_end():
            print(f"error: no via on {name}")
            errors += 1
    print(f"cells {result.cells() - 1}")

    result.write(args.out)
    print(f"wrote {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
