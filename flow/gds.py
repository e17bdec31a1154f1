#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def shapes_key(cell):
    layout = cell.layout()
    shapes = set()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    return frozenset(shapes)


def copy_shapes(source, target):
    for index, info in zip(source.layout().layer_indexes(), source.layout().layer_infos()):
        if not source.shapes(index).is_empty():
            target.shapes(target.layout().layer(info)).insert(source.shapes(index))


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with the kit's cells and any hardened blocks as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF layer map is used")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells, macros and any block abstracts")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block, copied in unchanged")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF
    # LEF paths are made absolute, because the technology file's own paths
    # count from the DEF's folder and vias go missing without them.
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
    # The abstracts that the DEF brought are emptied and filled again from
    # the kit's layouts. Vias stay as the DEF drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # BLOCKS
    # Each block's cell is rebuilt from its own GDS, shape for shape. Its
    # children reuse the level's cells of the same name where they draw the
    # same shapes, and come in under the block's prefix where they differ.
    for entry in args.block:
        name, path = entry.split("=", 1)
        target = layout.cell(name)
        if target is None:
            sys.exit(f"gds: {args.top} has no instance of block {name}")
        block_layout = db.Layout()
        block_layout.read(path)
        source = block_layout.cell(name)
        if source is None:
            sys.exit(f"gds: {path} has no cell {name}")
        if abs(block_layout.dbu - layout.dbu) > 1e-9:
            sys.exit(f"gds: {path} has a database unit of {block_layout.dbu}, {args.top} {layout.dbu}")

        mapped = {}
        for index in sorted(source.called_cells()):
            child = block_layout.cell(index)
            if child.child_cells():
                sys.exit(f"gds: cell {child.name} of block {name} has cells of its own")
            existing = layout.cell(child.name)
            if existing is not None and shapes_key(existing) == shapes_key(child):
                mapped[index] = existing.cell_index()
                continue
            copy = layout.create_cell(child.name if existing is None else f"{name}_{child.name}")
            copy_shapes(child, copy)
            mapped[index] = copy.cell_index()

        copy_shapes(source, target)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            target.insert(array)
        print(f"gds: block {name} from {path}, {len(mapped)} cells, {sum(1 for _ in source.each_inst())} instances")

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
    # Without a time stamp the same layout streams to the same file, which the
    # sign-off of the level above compares by checksum.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells, black boxes {sorted(set(empty))}")


if __name__ == "__main__":
    main()
