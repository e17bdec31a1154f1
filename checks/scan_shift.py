#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist in the four-state simulator."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

NAME = 'scan_shift'
COMPARED = 128
SHIFT_PERIOD = 10.0

# The flow-mode constraints of the top give scan_en and scan_mode a multicycle
# of six core periods, at 1.12 GHz unless CORE_PERIOD (ps) names the speed
# grade's period. The bench keeps every clock edge at least that far behind a
# change of either pin, and an assertion in it reports any edge that comes
# sooner.
MULTICYCLE_NS = 6 * float(os.environ.get('CORE_PERIOD', '892.9')) / 1000.0
TEST_PINS = ('scan_en', 'scan_mode')


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='stitched DEF or Verilog netlist of the level')
    parser.add_argument('chains', type=int, help='scan chains at the level ports')
    parser.add_argument('--block', action='append', default=[], metavar='MASTER=FILE:CHAINS',
                        help='a hard block inside the level, with its own stitched DEF or netlist')
    parser.add_argument('--lef', action='append', default=[], help='more LEF, such as a block abstract')
    parser.add_argument('--model', action='append', default=[], help='simulation model of a macro')
    parser.add_argument('--work', required=True, help='folder for the bench and the log')
    parser.add_argument('--simulator', default=os.environ.get('SIMULATOR'),
                        help='command that runs a file list, with {files} and {top} in it')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--settle-ns', type=float, default=SHIFT_PERIOD,
                        help='wait after each change of scan_en or scan_mode, ahead of the next half period')
    return parser.parse_args()


# NETLISTS
def load(path):
    if path.endswith('.def'):
        design = design_files.read_def(path)
        return design.name, design_files.Connectivity.from_def(design), None
    netlist, _ = design_files.read_verilog(path)
    return netlist.name, design_files.Connectivity.from_netlist(netlist), path


def simulation_netlist(name, graph, source, library, work):
    if source is not None:
        return os.path.abspath(source)
    path = os.path.join(work, f'{name}.v')
    design_files.write_verilog(graph, library, name, path)
    return path


# CELL MODELS
# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have the
# same function, so each gets a module that wraps its RVT twin. Taps and fill
# that a netlist lists get empty modules.
def kit_models():
    folder = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'verilog', 'stdcell')
    files = sorted(glob.glob(os.path.join(folder, 'asap7sc7p5t_*_RVT_*.v')))
    if not files:
        raise CheckError(f'no cell models in {folder}')
    return files


def cell_wrappers(masters, model_files, path):
    headers = {}
    for model in model_files:
        with open(model) as handle:
            text = handle.read()
        for match in re.finditer(r'module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule', text, re.S):
            directions = {}
            for declaration in re.finditer(r'^\s*(input|output)\s+([^;]+);', match.group(3), re.M):
                for port in declaration.group(2).split(','):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in match.group(2).split(',')]
            headers[match.group(1)] = [(port, directions.get(port, 'input')) for port in ports]
    lines = []
    for master in sorted(masters):
        if design_files.is_physical(master) and master not in headers:
            lines.append(f'module {master} ();')
            lines.append('endmodule')
            continue
        kind = design_files.flavour(master)
        if kind in (None, 'R'):
            continue
        twin = master[:-len(kind)] + 'R'
        if twin not in headers:
            raise CheckError(f'no model for {master}')
        ports = headers[twin]
        lines.append(f'module {master} ({", ".join(port for port, _ in ports)});')
        for port, direction in ports:
            lines.append(f'  {direction} {port};')
        lines.append(f'  {twin} rvt ({", ".join(f".{port}({port})" for port, _ in ports)});')
        lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# BENCH
# The bench follows the scan protocol: the test pins rise from the functional
# 0, the chains shift, scan_en falls for one capture edge and rises again.
# Every change of a test pin is followed by the settling wait and half a shift
# period before the next clock edge.
def write_bench(name, graph, chains, cycles, path, settle):
    ports = design_files.buses(graph.ports)
    lines = ['`timescale 1ns/1ps', 'module scan_tb;']
    inputs = []
    for base, width in ports.items():
        bit = f'{base}[0]' if width else base
        range_text = f'[{width - 1}:0] ' if width else ''
        lines.append(f'  logic {range_text}{base};')
        if graph.ports[bit][0] == 'input':
            inputs.append(base)
    clocks = [base for base in inputs if base.endswith('clk')]
    pins = [base for base in TEST_PINS if base in inputs]
    if len(pins) != len(TEST_PINS):
        raise CheckError(f'{name} lacks the test pins {", ".join(sorted(set(TEST_PINS) - set(pins)))}')
    half = SHIFT_PERIOD / 2
    lines.append(f'  logic [{chains - 1}:0] pattern [{cycles}];')
    lines.append(f'  {name} dut ({", ".join(f".{base}({base})" for base in ports)});')
    lines.append('  realtime test_change = -1.0e9;')
    lines.append(f'  always @({" or ".join(pins)}) test_change = $realtime;')
    for clock in clocks:
        lines.append(f'  always @(posedge {clock}) if ($realtime - test_change < {MULTICYCLE_NS:.4f})')
        lines.append(f'    $display("PROTOCOL {clock} edge at %0.3f ns, %0.3f ns after a test pin changed, '
                     f'under the multicycle of {MULTICYCLE_NS:.4f} ns", $realtime, $realtime - test_change);')
    lines.append('  initial begin')
    lines.append('    $readmemb("pattern.txt", pattern);')
    for base in inputs:
        value = "'1" if base.endswith('rst_n') else "'0"
        lines.append(f'    {base} = {value};')
    lines.append('    #1.0 ' + ' '.join(f'{pin} = 1;' for pin in pins))
    lines.append(f'    #{settle};')
    lines.append(f'    for (int t = 0; t < {cycles}; t++) begin')
    lines.append('      scan_in = pattern[t];')
    lines.append(f'      #{half} ' + ' '.join(f'{clock} = 1;' for clock in clocks))
    lines.append(f'      #{half} ' + ' '.join(f'{clock} = 0;' for clock in clocks))
    lines.append('      $display("SHIFT %0d %b", t, scan_out);')
    lines.append('    end')
    lines.append(f'    #{settle} scan_en = 0;')
    lines.append(f'    #{settle};')
    lines.append(f'    #{half} ' + ' '.join(f'{clock} = 1;' for clock in clocks))
    lines.append(f'    #{half} ' + ' '.join(f'{clock} = 0;' for clock in clocks))
    lines.append(f'    #{settle} scan_en = 1;')
    lines.append(f'    #{settle} $display("CAPTURED");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# COMPARISON
# After edge t + 1 the output shows the bit that entered length - 1 cycles
# earlier, inverted once for each flop and inverter on the way.
def measure(pattern, shifted, chain, chains, cycles):
    column = chains - 1 - chain
    sent = [int(line[column]) for line in pattern]
    seen = [line[column] for line in shifted]
    for delay in range(0, cycles - COMPARED):
        for invert in (0, 1):
            if all(seen[t] == str(sent[t - delay] ^ invert) for t in range(delay, cycles)):
                return delay + 1, invert
    return None, None


def main():
    options = arguments()
    if not options.simulator:
        raise CheckError('no simulator command given')
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    library = design_files.read_library(design_files.kit_lefs() + options.lef)

    # Hard blocks first, because the level's chains run through theirs.
    blocks = {}
    sources = []
    masters = set()
    for entry in options.block:
        master, rest = entry.split('=', 1)
        path, count = rest.rsplit(':', 1)
        _, graph, source = load(path)
        traced = design_files.trace_chains(graph, int(count))
        flops = design_files.scan_flops(graph)
        on_chains = sum(len(chain['members']) for chain in traced)
        if on_chains != len(flops):
            raise CheckError(f'{master}: {on_chains} of {len(flops)} scan flops are on its chains')
        blocks[master] = [(chain['length'], chain['inversions']) for chain in traced]
        sources.append(simulation_netlist(master, graph, source, library, options.work))
        masters |= set(graph.cells.values())

    name, graph, source = load(options.netlist)
    traced = design_files.trace_chains(graph, options.chains, blocks)
    flops = design_files.scan_flops(graph)
    own = sum(1 for chain in traced for member in chain['members'] if ':' not in member)
    if own != len(flops):
        raise CheckError(f'{own} of {len(flops)} scan flops are on the chains')
    sources.append(simulation_netlist(name, graph, source, library, options.work))
    masters |= set(graph.cells.values())

    # Files for the simulator.
    models = kit_models()
    wrappers = os.path.join(options.work, 'flavours.v')
    cell_wrappers(masters, models, wrappers)
    longest = max(chain['length'] for chain in traced)
    cycles = longest + COMPARED + 8
    random.seed(options.seed)
    pattern = [''.join(random.choice('01') for _ in range(options.chains)) for _ in range(cycles)]
    with open(os.path.join(options.work, 'pattern.txt'), 'w') as handle:
        handle.write('\n'.join(pattern) + '\n')
    write_bench(name, graph, options.chains, cycles, os.path.join(options.work, 'scan_tb.sv'), options.settle_ns)
    files = os.path.join(options.work, 'files.f')
    with open(files, 'w') as handle:
        for model in models:
            handle.write(f'-v {model}\n')
        for model in options.model:
            handle.write(os.path.abspath(model) + '\n')
        handle.write(wrappers + '\n')
        for netlist in sources:
            handle.write(netlist + '\n')
        handle.write(os.path.join(options.work, 'scan_tb.sv') + '\n')

    # Run.
    command = options.simulator.format(files=shlex.quote(files), top='scan_tb')
    log = os.path.join(options.work, 'sim.log')
    with open(log, 'w') as handle:
        result = subprocess.run(command, shell=True, cwd=options.work, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read().splitlines()
    shifted = [line.split()[2] for line in text if line.startswith('SHIFT ')]
    protocol = [line for line in text if line.startswith('PROTOCOL ')]
    if result.returncode != 0 or len(shifted) != cycles or 'CAPTURED' not in text:
        raise CheckError(f'the simulation ended with {result.returncode} after {len(shifted)} of {cycles} cycles, '
                         f'see {log}')
    if protocol:
        design_files.fail(NAME, f'{len(protocol)} clock edges come too soon after a test pin changed, '
                                f'the first: {protocol[0][len("PROTOCOL "):]}')

    misses = []
    lengths = []
    for chain, expected in enumerate(traced):
        length, invert = measure(pattern, shifted, chain, options.chains, cycles)
        lengths.append(str(expected['length']))
        if length is None:
            misses.append(f'chain {chain} ({expected["length"]} flops) passes no pattern')
        elif length != expected['length'] or invert != expected['inversions'] % 2:
            misses.append(f'chain {chain} shifts through {length} stages{" inverted" if invert else ""}, '
                          f'the netlist has {expected["length"]} flops '
                          f'{"inverting" if expected["inversions"] % 2 else "not inverting"}')
    if misses:
        design_files.fail(NAME, '; '.join(misses))
    print(f'{NAME}: PASS, {options.chains} chains of {", ".join(lengths)} flops shift {COMPARED} bits through '
          f'in {os.path.basename(options.netlist)}, every clock edge at least {MULTICYCLE_NS:.3f} ns '
          f'after a change of a test pin')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        design_files.fail(NAME, str(error))
