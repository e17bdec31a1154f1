#!/usr/bin/env python3
"""Bank schedule of the training FFT, enumerated cycle by cycle and checked."""

import argparse
import sys

POINTS = 512
STAGES = 9
BUTTERFLIES = 256
BANKS = 4

DEPTH = 7
STAGE_CYCLES = BUTTERFLIES + DEPTH
START_TO_FIRST_READ = 4
LOAD_READ_DELAY = 1
LOAD_WRITE_DELAY = 6
LOAD_SPACING = 7
READ_LATENCY = 4


def bank_of(address):
    even = (address ^ (address >> 2) ^ (address >> 4) ^ (address >> 6) ^ (address >> 8)) & 1
    odd = ((address >> 1) ^ (address >> 3) ^ (address >> 5) ^ (address >> 7)) & 1
    return 2 * odd + even


def row_of(address):
    return address >> 2


def parity(value):
    return bin(value).count("1") & 1


def butterfly_address(stage, count, order="parity"):
    """Address X of butterfly number count (0 to 255) in a stage."""
    span = 256 >> stage
    if order == "natural":
        index = count
    elif stage % 2 == 1 or stage == 8:
        index = count & 0xFE
    else:
        index = (count & 0xFC) | ((count >> 1) & 1)
    address = ((index << 1) & ~(2 * span - 1)) | (index & (span - 1))
    if order == "natural":
        return address
    if stage % 2 == 1:
        other, fix = parity(address & 0x155), 1
    else:
        other, fix = parity(address & 0x0AA), 2
    if other != count & 1:
        address |= fix
    return address


def transform_accesses(depth=DEPTH, gap=DEPTH, order="parity"):
    """Bank accesses of one transform as (cycle, kind, stage, address).

    Cycle 0 is the cycle in which start is high. A butterfly's reads reach
    the bank ports in one cycle and its writes depth cycles later.
    """
    period = BUTTERFLIES + gap
    accesses = []
    for stage in range(STAGES):
        span = 256 >> stage
        for count in range(BUTTERFLIES):
            read_cycle = START_TO_FIRST_READ + stage * period + count
            top = butterfly_address(stage, count, order)
            for address in (top, top + span):
                accesses.append((read_cycle, "read", stage, address))
                accesses.append((read_cycle + depth, "write", stage, address))
    return accesses


def done_cycle(depth=DEPTH, gap=DEPTH):
    last_write = START_TO_FIRST_READ + (STAGES - 1) * (BUTTERFLIES + gap) + BUTTERFLIES - 1 + depth
    return last_write + 1


def load_accesses(indices, replicate, accumulate, spacing=LOAD_SPACING):
    """Bank accesses of a sequence of loads, one every spacing cycles."""
    accesses = []
    for number, index in enumerate(indices):
        cycle = number * spacing
        if accumulate:
            accesses.append((cycle + LOAD_READ_DELAY, "read", number, index))
        copies = 4 if replicate else 1
        for copy in range(copies):
            accesses.append((cycle + LOAD_WRITE_DELAY, "write", number, (index + 128 * copy) % POINTS))
    return accesses


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        if len(self.failures) < 20:
            print("FAIL " + text)
        self.failures.append(text)

    def one_access_per_bank(self, accesses, name):
        used = {}
        for cycle, kind, tag, address in accesses:
            key = (cycle, bank_of(address))
            if key in used:
                other = used[key]
                self.fail(f"{name}: cycle {cycle} bank {key[1]}: {kind} of {address} "
                          f"and {other[0]} of {other[1]}")
            else:
                used[key] = (kind, address)


def check_bank_map(checker):
    places = {(bank_of(a), row_of(a)) for a in range(POINTS)}
    if len(places) != POINTS:
        checker.fail("bank map does not place 512 words in 512 places")


def check_transform(checker, depth, gap, order):
    accesses = transform_accesses(depth, gap, order)

    # every pair of a stage once
    for stage in range(STAGES):
        span = 256 >> stage
        tops = sorted(butterfly_address(stage, count, order) for count in range(BUTTERFLIES))
        expected = [a for a in range(POINTS) if a % (2 * span) < span]
        if tops != expected:
            checker.fail(f"stage {stage}: butterflies do not cover the stage once each")

    # rule 1: reads of butterfly n and writes of butterfly n - D on four banks
    checker.one_access_per_bank(accesses, "transform")

    # rule 3: stage s + 1 reads a word only after stage s wrote it
    written = {}
    for cycle, kind, stage, address in accesses:
        if kind == "write":
            written[(stage, address)] = cycle
    for cycle, kind, stage, address in accesses:
        if kind == "read" and stage > 0 and cycle <= written[(stage - 1, address)]:
            checker.fail(f"stage {stage} reads {address} in cycle {cycle}, "
                         f"written by stage {stage - 1} in cycle {written[(stage - 1, address)]}")

    last = max(cycle for cycle, kind, stage, address in accesses)
    if last >= done_cycle(depth, gap):
        checker.fail("a write comes after done")
    return accesses


def check_loads(checker):
    # rule 2: the four replicated writes on four banks
    for index in range(128):
        banks = {bank_of(index + 128 * copy) for copy in range(4)}
        if len(banks) != 4:
            checker.fail(f"replicated load of {index} uses banks {sorted(banks)}")
    replicated = load_accesses(range(128), replicate=True, accumulate=False)
    checker.one_access_per_bank(replicated, "replicated load")

    # accumulate: the read and the write of one word, nothing in between
    plain = load_accesses(range(512), replicate=False, accumulate=False)
    added = load_accesses(range(512), replicate=False, accumulate=True)
    offset = max(cycle for cycle, *rest in plain) + 1
    sequence = plain + [(cycle + offset, kind, number + 512, address)
                        for cycle, kind, number, address in added]
    checker.one_access_per_bank(sequence, "accumulate load")
    touches = {}
    for cycle, kind, number, address in sorted(sequence):
        touches.setdefault(address, []).append((cycle, kind, number))
    for address, events in touches.items():
        for position, (cycle, kind, number) in enumerate(events):
            if kind == "read":
                following = events[position + 1] if position + 1 < len(events) else None
                if following is None or following[1:] != ("write", number):
                    checker.fail(f"accumulate of {address} is not followed by its own write")
    return sequence


def port_trace(accesses, cycles):
    """Bank port value per cycle: nine bits a bank, {ce, we, row}, bank 0 lowest."""
    trace = [0] * cycles
    for cycle, kind, tag, address in accesses:
        field = (1 << 8) | ((kind == "write") << 7) | row_of(address)
        trace[cycle] |= field << (9 * bank_of(address))
    return trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=DEPTH, help="butterfly pipeline depth")
    parser.add_argument("--gap", type=int, default=DEPTH, help="idle read cycles between stages")
    parser.add_argument("--order", choices=["parity", "natural"], default="parity")
    parser.add_argument("--trace", help="write the transform's bank port trace here")
    options = parser.parse_args()

    checker = Checker()
    check_bank_map(checker)
    accesses = check_transform(checker, options.depth, options.gap, options.order)
    check_loads(checker)

    cycles = done_cycle(options.depth, options.gap)
    if options.trace:
        with open(options.trace, "w") as trace_file:
            for value in port_trace(accesses, cycles + 1):
                trace_file.write(f"{value:09x}\n")

    print(f"depth {options.depth}, stage gap {options.gap}, order {options.order}")
    print(f"start to done: {cycles} cycles")
    if checker.failures:
        print(f"{len(checker.failures)} violations")
        return 1
    print("bank map, transform, replicated and accumulate loads: no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
