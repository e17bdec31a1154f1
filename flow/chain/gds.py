#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with the kit's cell layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF layer map is used")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF
    # The LEF files are given with full paths, because the technology file's
    # own paths count from the DEF's folder and vias go missing without them.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    # Cells come in as their LEF abstracts, without a search for their layouts.
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELLS
    # The abstracts that the DEF brought are emptied and filled again from the
    # kit's layouts. Vias stay as the DEF drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # TOP
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    boxes = re.compile(args.black_box) if args.black_box else None
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top]
    missing = [name for name in empty if not (boxes and boxes.fullmatch(name))]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if missing or orphans:
        sys.exit(f"gds: no layout for {missing[:5]}; cells outside the top: {orphans[:5]}")
    merged.write(args.out)
    print(f"gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells, black boxes {sorted(set(empty))}")


if __name__ == "__main__":
    main()
