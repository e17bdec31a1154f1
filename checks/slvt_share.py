#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'slvt_share'
LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF or flat Verilog netlist of the level')
    options = parser.parse_args()

    if options.layout.endswith('.def'):
        masters = [component.master for component in design_files.read_def(options.layout).components.values()]
    else:
        netlist, _ = design_files.read_verilog(options.layout)
        masters = [cell for cell, _ in netlist.instances.values()]

    # Taps, fill and decap carry no logic, and macros have no threshold flavour.
    counted = [master for master in masters
               if design_files.flavour(master) is not None and not design_files.is_physical(master)]
    if not counted:
        raise CheckError(f'no standard cells in {options.layout}')
    slvt = sum(1 for master in counted if design_files.flavour(master) == 'SL')
    share = 100.0 * slvt / len(counted)
    text = f'{share:.1f}% of {len(counted)} cells are SLVT in {os.path.basename(options.layout)} (limit {LIMIT_PCT:g}%)'
    if share > LIMIT_PCT:
        design_files.fail(NAME, text)
    print(f'{NAME}: PASS, {text}')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        design_files.fail(NAME, str(error))
