#!/usr/bin/env python3
"""Utilization of the partition at RTL freeze: synthesized cells and macros over the placed core."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'utilization'
LIMIT_PCT = 52.0


def area(library, master):
    if master not in library.macros:
        raise CheckError(f'no LEF for {master}')
    macro = library.macros[master]
    return macro.width * macro.height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='placed DEF of the partition')
    parser.add_argument('--synth', required=True, help='synthesized netlist of the frozen RTL')
    options = parser.parse_args()

    library = design_files.read_library(design_files.kit_lefs())
    design = design_files.read_def(options.layout)
    unplaced = [name for name, component in design.components.items() if component.status == 'UNPLACED']
    if unplaced:
        raise CheckError(f'{len(unplaced)} cells are not placed, {unplaced[0]} first')

    # The flow makes the core the whole die.
    x0, y0, x1, y1 = design.die
    core = (x1 - x0) * (y1 - y0)
    placed = sum(area(library, component.master) for component in design.components.values())
    macros = sum(area(library, component.master) for component in design.components.values()
                 if library.macros[component.master].kind == 'BLOCK')

    # Placement adds scan flops, buffers, spares and taps, which the target
    # leaves out, so the figure takes its cells from the synthesized netlist.
    netlist, _ = design_files.read_verilog(options.synth)
    cells = sum(area(library, cell) for cell, _ in netlist.instances.values()
                if library.macros.get(cell) is not None and library.macros[cell].kind == 'CORE')
    share = 100.0 * (cells + macros) / core
    text = (f'{share:.1f}% of the {core:.0f} um2 core from the synthesized netlist, '
            f'{100.0 * placed / core:.1f}% as placed in {os.path.basename(options.layout)} (limit {LIMIT_PCT:g}%)')
    if share > LIMIT_PCT:
        design_files.fail(NAME, text)
    print(f'{NAME}: PASS, {text}')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        design_files.fail(NAME, str(error))
