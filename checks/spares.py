#!/usr/bin/env python3
"""Spare groups of one level: their share of the cell area, their reach over the rows, and their flops."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'spares'
SHARE_PCT = 2.0
REACH_UM = 20.0
SAMPLE_UM = 0.5
SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
CLOCK_PATH = re.compile(r'^(BUF|CKBUF|HB\d|INV|CKINV|ICG)')


def clock_source(graph, net):
    """The port that clocks a net, traced back through buffers, inverters and clock gates."""
    drivers = {}
    for (instance, pin), pin_net in graph.pin_net.items():
        if pin in ('Y', 'GCLK'):
            drivers[pin_net] = instance
    ports = {port_net: port for port, (direction, port_net) in graph.ports.items() if direction == 'input'}
    for _ in range(64):
        if net in ports:
            return ports[net]
        instance = drivers.get(net)
        if instance is None or not CLOCK_PATH.match(graph.cells[instance]):
            return None
        pin = 'CLK' if graph.cells[instance].startswith('ICG') else 'A'
        net = graph.pin_net.get((instance, pin))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='placed DEF of the level')
    parser.add_argument('--chains', type=int, required=True, help='scan chains at the level ports')
    parser.add_argument('--block', action='append', default=[], metavar='MASTER:CHAINS',
                        help='a hard block whose chains the level joins')
    parser.add_argument('--lef', action='append', default=[], help='more LEF, such as a block abstract')
    options = parser.parse_args()

    library = design_files.read_library(design_files.kit_lefs() + options.lef)
    design = design_files.read_def(options.layout)
    graph = design_files.Connectivity.from_def(design)
    misses = []

    # AREA SHARE
    cell_area = 0.0
    spare_area = 0.0
    groups = {}
    for name, component in design.components.items():
        macro = library.macros.get(component.master)
        if macro is None:
            raise CheckError(f'no LEF for {component.master}')
        if macro.kind != 'CORE' or design_files.is_physical(component.master):
            continue
        area = macro.width * macro.height
        cell_area += area
        match = SPARE.match(name)
        if match:
            spare_area += area
            if component.x is None:
                raise CheckError(f'spare cell {name} is not placed')
            groups.setdefault(int(match.group(1)), []).append(
                (component.x + macro.width / 2, component.y + macro.height / 2))
    if not groups:
        raise CheckError(f'no spare cells in {options.layout}')
    share = 100.0 * spare_area / cell_area
    if share < SHARE_PCT:
        misses.append(f'spares are {share:.2f}% of the cell area')

    # GROUPS
    # A group stands at the middle of its cells. Legalization can pull a group
    # apart, and one whose cells lie beyond the reach from its middle is no group.
    centres = []
    for group, cells in sorted(groups.items()):
        points = numpy.array(cells)
        centre = (points.min(axis=0) + points.max(axis=0)) / 2
        spread = numpy.sqrt(((points - centre) ** 2).sum(axis=1)).max()
        if spread > REACH_UM:
            misses.append(f'group {group} is spread {spread:.1f} um from its middle')
        centres.append(centre)
    centres = numpy.array(centres)

    # REACH
    # Row positions are sampled along the middle of every row, and half the
    # sample step is added to the figure.
    height = library.site_height or 0.27
    worst = (0.0, None)
    for x_low, y, x_high, _ in design.rows:
        xs = numpy.append(numpy.arange(x_low, x_high, SAMPLE_UM), x_high)
        y_mid = y + height / 2
        distance = numpy.sqrt((xs[:, None] - centres[None, :, 0]) ** 2 +
                              (y_mid - centres[None, :, 1]) ** 2).min(axis=1)
        far = int(distance.argmax())
        if distance[far] + SAMPLE_UM / 2 > worst[0]:
            worst = (float(distance[far]) + SAMPLE_UM / 2, (float(xs[far]), y_mid))
    if worst[0] > REACH_UM:
        misses.append(f'the row position at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um is {worst[0]:.1f} um '
                      f'from the nearest group')

    # SPARE FLOPS
    flops = [name for name in graph.cells if SPARE.match(name) and graph.cells[name].startswith('SDF')]
    unclocked = [name for name in flops if clock_source(graph, graph.pin_net.get((name, 'CLK'))) is None]
    if unclocked:
        misses.append(f'{len(unclocked)} spare flops have no clock, {unclocked[0]} first')
    blocks = {}
    for entry in options.block:
        master, count = entry.split(':')
        blocks[master] = [(0, 0)] * int(count)
    chained = {member for chain in design_files.trace_chains(graph, options.chains, blocks)
               for member in chain['members']}
    unchained = [name for name in flops if name not in chained]
    if unchained:
        misses.append(f'{len(unchained)} spare flops are off the scan chains, {unchained[0]} first')

    text = (f'{len(groups)} groups are {share:.2f}% of the cell area, every row position within '
            f'{worst[0]:.1f} um of a group, {len(flops)} spare flops')
    if misses:
        design_files.fail(NAME, f'{"; ".join(misses)} in {os.path.basename(options.layout)} '
                                f'(limits {SHARE_PCT:g}% and {REACH_UM:g} um)')
    print(f'{NAME}: PASS, {text} clocked and on the chains (limits {SHARE_PCT:g}% and {REACH_UM:g} um)')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        design_files.fail(NAME, str(error))
