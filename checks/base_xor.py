#!/usr/bin/env python3
"""Base layers of a metal-only respin: an XOR of two GDS files of one level on every layer through M1 and V0."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'base_xor'

# Metal and vias above M1 may change in a metal-only respin. Every other
# layer of the kit's map, and any layer that the map does not name, is base.
UPPER = re.compile(r'(M([2-9]|1\d)|V([1-9]|1\d)|Pad)$')


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).iter('properties'):
        source = entry.findtext('source') or ''
        words = (entry.findtext('name') or '').split()
        found = re.match(r'\s*(\d+)/(\d+)', source)
        if found and len(words) >= 4 and words[1] == '/':
            names[int(found.group(1))] = words[3]
    if not names:
        raise CheckError(f'{path} names no layers')
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f'{path} has no cell {top_name}')
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise CheckError(f'{path} has {len(tops)} top cells, name one with --top')
        top = tops[0]
    return layout, top


# Shapes as drawn flat, from each cell's own shapes times its placements.
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for layer_index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        total = sum(count * layout.cell(index).shapes(layer_index).size() for index, count in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='GDS of the level as first taped out')
    parser.add_argument('respin', help='GDS of the metal-only respin')
    parser.add_argument('--layers', required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument('--top', help='top cell, where a file has several')
    parser.add_argument('--tile-um', type=float, default=25.0)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--show', type=int, default=5, help='differences printed on a failure')
    options = parser.parse_args()

    names = layer_names(options.layers)
    start, start_top = read(options.start, options.top)
    respin, respin_top = read(options.respin, options.top or start_top.name)
    if start_top.name != respin_top.name:
        raise CheckError(f'top cells differ: {start_top.name} and {respin_top.name}')
    if abs(start.dbu - respin.dbu) > 1e-12:
        raise CheckError(f'database units differ: {start.dbu} and {respin.dbu}')

    # BASE LAYERS
    start_counts = flat_counts(start, start_top)
    respin_counts = flat_counts(respin, respin_top)
    found = sorted(set(start_counts) | set(respin_counts))
    base = [key for key in found if not UPPER.match(names.get(key[0], ''))]
    if not base:
        raise CheckError(f'no base layers in {options.start} and {options.respin}')

    # XOR
    # Each layer is merged and compared tile by tile, so that a via pad that
    # lies inside a cell's pin leaves the layer as it was.
    processor = db.TilingProcessor()
    processor.tile_size(options.tile_um, options.tile_um)
    processor.dbu = start.dbu
    processor.threads = options.threads
    differences = {}
    for number, (layer, datatype) in enumerate(base):
        for side, layout, top in (('a', start, start_top), ('b', respin, respin_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            processor.input(f'{side}{number}', layout.begin_shapes(top, index))
        differences[(layer, datatype)] = db.Region()
        processor.output(f'x{number}', differences[(layer, datatype)])
        processor.queue(f'_output(x{number}, a{number} ^ b{number})')
    processor.execute('base layer XOR')

    # REPORT
    failed = []
    for layer, datatype in base:
        name = names.get(layer, 'unnamed')
        region = differences[(layer, datatype)].merged()
        start_count = start_counts.get((layer, datatype), 0)
        respin_count = respin_counts.get((layer, datatype), 0)
        print(f'{name:>8} {layer:3d}/{datatype:<3d} {start_count:10d} {respin_count:10d} {region.count():6d} differ')
        if not region.is_empty():
            failed.append((name, layer, datatype, region))

    level = start_top.name
    shapes = sum(start_counts.get(key, 0) for key in base)
    files = f'{options.start} and {options.respin}'
    if failed:
        first = []
        for name, layer, datatype, region in failed:
            for polygon in region.each():
                box = polygon.bbox().to_dtype(start.dbu)
                first.append(f'{name} {layer}/{datatype} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um')
                if len(first) >= options.show:
                    break
            if len(first) >= options.show:
                break
        total = sum(region.count() for *_, region in failed)
        design_files.fail(NAME, f'{total} differences on {len(failed)} of {len(base)} base layers of {level} in {files}, '
                          f'first: {"; ".join(first)}')
    print(f'{NAME}: PASS, {len(base)} base layers of {level} match in {files}, '
          f'{shapes} shapes in the first and {sum(respin_counts.get(key, 0) for key in base)} in the second')


if __name__ == '__main__':
    # Any error, a crash of the reader included, is a failure.
    try:
        main()
    except Exception as error:
        design_files.fail(NAME, str(error))
