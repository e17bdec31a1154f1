#!/usr/bin/env python3
"""Widths of the top's strips, spine and gaps around the placed partitions."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'channels'
LIMIT_UM = 10.0
PARTITIONS = 8


def groups(spans):
    """Merges overlapping spans, so that each row or column of partitions is one span."""
    merged = []
    for low, high in sorted(spans):
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF of the top, from the floorplan on')
    parser.add_argument('--lef', required=True, help='abstract of the partition')
    parser.add_argument('--partition', default='iqc_chain')
    options = parser.parse_args()

    library = design_files.read_library([options.lef])
    if options.partition not in library.macros:
        raise CheckError(f'{options.lef} has no macro {options.partition}')
    macro = library.macros[options.partition]
    design = design_files.read_def(options.layout)

    boxes = []
    for component in design.components.values():
        if component.master != options.partition:
            continue
        if component.x is None:
            raise CheckError(f'{component.name} is not placed')
        width, height = macro.width, macro.height
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes.append((component.x, component.y, component.x + width, component.y + height))
    if len(boxes) != PARTITIONS:
        raise CheckError(f'{len(boxes)} partitions placed, not {PARTITIONS}')

    # CHANNELS
    x0, y0, x1, y1 = design.die
    columns = groups((box[0], box[2]) for box in boxes)
    rows = groups((box[1], box[3]) for box in boxes)
    widths = [('west strip', columns[0][0] - x0), ('east strip', x1 - columns[-1][1]),
              ('south strip', rows[0][0] - y0), ('north strip', y1 - rows[-1][1])]
    for left, right in zip(columns, columns[1:]):
        widths.append((f'gap at x {left[1]:.1f}', right[0] - left[1]))
    for lower, upper in zip(rows, rows[1:]):
        widths.append((f'spine at y {lower[1]:.1f}', upper[0] - lower[1]))

    wide = [f'{name} {width:.3f} um' for name, width in widths if width > LIMIT_UM + 1e-6 or width < -1e-6]
    summary = ', '.join(f'{name} {width:.2f}' for name, width in widths)
    if len(columns) * len(rows) != PARTITIONS:
        wide.append(f'{len(columns)} columns and {len(rows)} rows of partitions')
    if wide:
        design_files.fail(NAME, f'{"; ".join(wide)} (limit {LIMIT_UM:g} um)')
    print(f'{NAME}: PASS, {summary} um (limit {LIMIT_UM:g} um)')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        design_files.fail(NAME, str(error))
