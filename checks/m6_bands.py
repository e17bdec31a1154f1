#!/usr/bin/env python3
"""M6 bands that the partition leaves to the top: their share of the tracks, and nothing of the partition in them."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'm6_bands'
LAYER = 'M6'


def overlaps(rect, band):
    return rect[1] < band[1] and rect[3] > band[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF of the partition, placed or routed')
    parser.add_argument('--abstract', help="the partition's LEF abstract")
    options = parser.parse_args()

    library = design_files.read_library(design_files.kit_lefs())
    design = design_files.read_def(options.layout, routing=True, library=library)
    x0, y0, x1, y1 = design.die

    # BANDS
    # A band is an M6 blockage across the whole width of the die.
    bands = sorted((rect[1], rect[3]) for layer, rect in design.blockages
                   if layer == LAYER and rect[0] <= x0 + 1e-3 and rect[2] >= x1 - 1e-3)
    if not bands:
        raise CheckError(f'{options.layout} has no full-width {LAYER} blockage')

    # TRACKS
    # A track is free when a wire of the layer's width on it lies inside a band.
    # Positions are compared in database units to avoid rounding at the edges.
    half = round(library.layers[LAYER]['width'] * design.units / 2)
    edges = [(round(low * design.units), round(high * design.units)) for low, high in bands]
    positions = []
    for axis, start, count, step, layers in design.tracks:
        if axis == 'Y' and LAYER in layers:
            first = round(start * design.units)
            pitch = round(step * design.units)
            positions += [first + index * pitch for index in range(count)]
    if not positions:
        raise CheckError(f'{options.layout} has no {LAYER} tracks')
    free = sum(1 for y in positions if any(low <= y - half and y + half <= high for low, high in edges))
    share = 100.0 * free / len(positions)

    # INTRUSIONS
    shapes = []
    for layer, rects in ((LAYER, design.wires.get(LAYER, [])), (LAYER, design.special_wires.get(LAYER, []))):
        shapes += [('wire', rect) for rect in rects]
    for port, pin in design.pins.items():
        shapes += [(f'pin {port}', rect) for layer, rect in pin['shapes'] if layer == LAYER]
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or macro.kind != 'BLOCK':
            continue
        for layer, rect in macro.obstructions:
            if layer == LAYER:
                shapes.append((f'{component.name} obstruction', design_files.placed_rect(rect, component, macro)))
        for pin, (_, _, pin_shapes) in macro.pins.items():
            for layer, rect in pin_shapes:
                if layer == LAYER:
                    shapes.append((f'{component.name}/{pin}', design_files.placed_rect(rect, component, macro)))
    if options.abstract:
        abstract = design_files.read_library([options.abstract]).macros.get(design.name)
        if abstract is None:
            raise CheckError(f'{options.abstract} has no macro {design.name}')
        if abs(abstract.width - (x1 - x0)) > 1e-3 or abs(abstract.height - (y1 - y0)) > 1e-3:
            raise CheckError(f'the abstract is {abstract.width:.3f} x {abstract.height:.3f} um, '
                             f'the layout {x1 - x0:.3f} x {y1 - y0:.3f} um')
        shapes += [('abstract obstruction', rect) for layer, rect in abstract.obstructions if layer == LAYER]
        for pin, (_, _, pin_shapes) in abstract.pins.items():
            shapes += [(f'abstract pin {pin}', rect) for layer, rect in pin_shapes if layer == LAYER]

    intruders = [(name, rect, band) for name, rect in shapes for band in bands if overlaps(rect, band)]
    misses = []
    if 3 * free < len(positions):
        needed = -(-len(positions) // 3)
        misses.append(f'the bands hold {free} of {len(positions)} {LAYER} tracks ({share:.1f}%), '
                      f'{needed - free} short of a third')
    if intruders:
        name, rect, band = intruders[0]
        misses.append(f'{len(intruders)} {LAYER} shapes lie in the bands, first {name} at '
                      f'({rect[0]:.2f}, {rect[1]:.2f}) to ({rect[2]:.2f}, {rect[3]:.2f}) in the band '
                      f'{band[0]:.2f} to {band[1]:.2f} um')
    checked = 'the layout and its abstract' if options.abstract else 'the layout'
    if misses:
        design_files.fail(NAME, '; '.join(misses))
    print(f'{NAME}: PASS, {len(bands)} full-width bands hold {free} of {len(positions)} {LAYER} tracks '
          f'({share:.1f}%), with no wire, pin or obstruction in {checked}')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        design_files.fail(NAME, str(error))
