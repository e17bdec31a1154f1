#!/usr/bin/env python3
"""Setup and hold across the hierarchy: the top's and the partition's routed netlists and parasitics, flat."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'flat_timing'
MODES = ('func', 'shift')
CORNERS = {'slow': ('SS', 'slow', 'WC'), 'fast': ('FF', 'fast', 'BC')}


def spef(folder, corner):
    found = [path for path in glob.glob(os.path.join(folder, 'parasitics', '*.spef'))
             if any(code in os.path.basename(path) for code in CORNERS[corner])]
    if len(found) != 1:
        raise CheckError(f'{len(found)} {corner} parasitics in {folder}/parasitics, run the sign-off of that level first')
    return found[0]


def netlist(folder):
    path = os.path.join(folder, 'layout', 'final.v')
    if not os.path.exists(path):
        raise CheckError(f'missing {path}, run the sign-off of that level first')
    return path


def references(folder, mode, corner):
    """The register that each clock's port delays count from in the top's sign-off, by its effective constraints."""
    found = [path for code in CORNERS[corner]
             for path in glob.glob(os.path.join(folder, 'timing', mode, code, 'effective.sdc'))]
    if len(found) != 1:
        raise CheckError(f'{len(found)} {mode} {corner} constraints in {folder}/timing, run the sign-off of the top first')
    pins = {}
    with open(found[0]) as handle:
        for clock, pin in re.findall(r'-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]',
                                     handle.read().replace('\\\n', ' ')):
            pins.setdefault(clock, set()).add(pin)
    if not pins or any(len(names) != 1 for names in pins.values()):
        raise CheckError(f'{found[0]} does not give one reference register for each clock: {pins}')
    return ' '.join(f'{clock} {{{names.pop()}}}' for clock, names in sorted(pins.items()))


def run(options, mode, corner):
    log = os.path.join(options.work, f'{mode}_{corner}.log')
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=options.sdc,
                       FLAT_REFERENCES=references(options.top, mode, corner),
                       FLAT_TOP_NETLIST=netlist(options.top), FLAT_TOP_SPEF=spef(options.top, corner),
                       FLAT_BLOCK_NETLIST=netlist(options.block), FLAT_BLOCK_SPEF=spef(options.block, corner))
    environment.setdefault('FLOW_HOME', '/opt/orfs/flow')
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flat_timing.tcl')
    with open(log, 'w') as handle:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', str(options.threads), '-exit', script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        found = re.search(r'^FLAT \S+ \S+ setup (\S+) hold (\S+)', handle.read(), re.M)
    if result.returncode != 0 or found is None:
        raise CheckError(f'the {mode} run at the {corner} corner ended with {result.returncode}, see {log}')
    return mode, corner, float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', default='build/signoff/iqc_top', help="the top's sign-off folder")
    parser.add_argument('--block', default='build/signoff/iqc_chain', help="the partition's sign-off folder")
    parser.add_argument('--sdc', default='constraints/iqc_top.sdc')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=2, help='sessions at once, each takes several GB')
    parser.add_argument('--threads', type=int, default=2)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Inputs are looked up before any session starts, so that a missing level fails at once.
    for folder in (options.top, options.block):
        netlist(folder)
        for corner in CORNERS:
            spef(folder, corner)
    for mode in MODES:
        for corner in CORNERS:
            print(f'{NAME}: {mode} {corner} port delays count from {references(options.top, mode, corner)}')

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run(options, *job), [(mode, corner) for mode in MODES for corner in CORNERS]))

    figures = ', '.join(f'{mode} {corner} setup {setup:.1f} hold {hold:.1f}' for mode, corner, setup, hold in results)
    if any(setup < 0 or hold < 0 for _, _, setup, hold in results):
        design_files.fail(NAME, f'{figures} ps')
    print(f'{NAME}: PASS, {figures} ps')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        design_files.fail(NAME, str(error))
