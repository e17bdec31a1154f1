#!/usr/bin/env python3
"""Writes a top's [power] table from the power that its partition's sign-off measured."""

import argparse
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="report.json of the partition's whole sign-off run")
    parser.add_argument('--macro', required=True, help='cell name of the partition at the top')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    with open(options.report) as handle:
        report = json.load(handle)
    power = report.get('figures', {}).get('power_mw')
    if report.get('not_run') or power is None:
        sys.exit(f'partition_power: {options.report} is not a whole run with a power figure')
    if report.get('verdict') not in ('PASS', 'OPEN'):
        sys.exit(f"partition_power: the partition's sign-off ended {report.get('verdict')}")

    # Rounded up to the next 0.1 mW, so that the top never draws less than was measured.
    rounded = math.ceil(power * 10.0) / 10.0
    with open(options.out, 'w') as handle:
        handle.write('# Written by flow/grade/partition_power.py from the partition\'s sign-off report.\n')
        handle.write('[power]\n')
        handle.write(f'macro_mw.{options.macro} = {rounded:.1f}\n')
    print(f'partition_power: {options.macro} draws {rounded:.1f} mW ({power:.3f} mW measured)')


if __name__ == '__main__':
    main()
