#!/usr/bin/env python3
"""Counts a level's hold buffers by the path they delay: source group, sink group and sink pin."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'checks'))
import design_files  # noqa: E402
from design_files import CheckError  # noqa: E402

HOLD = re.compile(r'^hold\d+$')
GROUP = re.compile(r'^(gen_\w+|u_\w+|spare|input|output)')
REGISTER = re.compile(r'^(DFF|SDF|ASYNC_DFF)')


def group(graph, instance):
    if graph.cells[instance] in graph.blocks:
        return graph.cells[instance]
    match = GROUP.match(instance)
    return match.group(1) if match else 'other'


def origins(graph, net, memo, depth=0):
    """The register groups, partition outputs or ports whose data reach a net through logic."""
    if net in memo:
        return memo[net]
    driver = graph.drivers.get(net)
    if driver is None:
        found = {'port'} if net in graph.port_nets else {'constant'}
    elif graph.cells[driver[0]] in graph.blocks:
        found = {graph.cells[driver[0]] + '.' + re.sub(r'\[\d+\]$', '', driver[1])}
    elif REGISTER.match(graph.cells[driver[0]]):
        found = {group(graph, driver[0])}
    elif depth == 40:
        found = {'deep logic'}
    else:
        memo[net] = set()
        found = set()
        for pin, input_net in graph.inputs[driver[0]]:
            if pin != 'SE':
                found |= origins(graph, input_net, memo, depth + 1)
    memo[net] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='final netlist of the level')
    parser.add_argument('--lef', action='append', default=[], help='LEF of a hardened block it instantiates')
    parser.add_argument('--most', type=int, default=20)
    options = parser.parse_args()

    library = design_files.read_library(design_files.kit_lefs() + options.lef)
    netlist, _ = design_files.read_verilog(options.netlist)
    graph = design_files.Connectivity.from_netlist(netlist)
    graph.blocks = {name for name, macro in library.macros.items() if macro.kind == 'BLOCK'}
    graph.port_nets = {net for direction, net in graph.ports.values() if direction == 'input'}
    graph.drivers = {}
    graph.inputs = collections.defaultdict(list)
    graph.input_pins = set()
    for (instance, pin), net in graph.pin_net.items():
        master = graph.cells[instance]
        if master not in library.macros:
            raise CheckError(f'no LEF for {master} ({instance})')
        direction = library.macros[master].pins.get(pin.split('[')[0], (None,))[0]
        if direction is None:
            direction = library.macros[master].pins.get(pin, (None,))[0]
        if direction == 'OUTPUT':
            graph.drivers[net] = (instance, pin)
        elif direction == 'INPUT':
            graph.inputs[instance].append((pin, net))
            graph.input_pins.add((instance, pin))

    holds = {name for name in graph.cells if HOLD.match(name)}
    if not holds:
        raise CheckError(f'no hold buffers named hold* in {options.netlist}')

    # DELAY CHAINS
    paths = collections.Counter()
    memo = {}
    lengths = collections.Counter()
    for name in holds:
        (_, net_in), = graph.inputs[name]
        if graph.drivers.get(net_in, ('',))[0] in holds:
            continue
        count, sinks, frontier = 0, [], [name]
        while frontier:
            buffer = frontier.pop()
            count += 1
            output = graph.pin_net[(buffer, 'Y')]
            for instance, pin in graph.net_pins[output]:
                if (instance, pin) not in graph.input_pins:
                    continue
                if instance in holds:
                    frontier.append(instance)
                else:
                    sinks.append((instance, pin))
        lengths[count] += 1
        source = ' + '.join(sorted(origins(graph, net_in, memo)))
        sink = sorted({(group(graph, instance), pin if REGISTER.match(graph.cells[instance]) else 'logic')
                       for instance, pin in sinks})
        sink_text = ', '.join(f'{g}.{p}' for g, p in sink) or 'port'
        paths[(source, sink_text)] += count

    print(f'{len(holds)} hold buffers in {sum(lengths.values())} chains, '
          f'longest {max(lengths)} buffers, median {sorted(lengths.elements())[sum(lengths.values()) // 2]}')
    by_pin = collections.Counter()
    for (source, sink), count in paths.items():
        by_pin['several' if ', ' in sink else sink.split('.')[-1]] += count
    print('by sink pin: ' + ', '.join(f'{pin} {count}' for pin, count in by_pin.most_common()))
    print('buffers  source -> sink')
    for (source, sink), count in paths.most_common(options.most):
        print(f'{count:7d}  {source} -> {sink}')


if __name__ == '__main__':
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f'hold_report: FAIL, {error}')
        sys.exit(1)
