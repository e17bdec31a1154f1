#!/usr/bin/env python3
"""Load sequences, expected bins and the bank trace for the FFT unit bench."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fft_schedule                        # noqa: E402
from iqc_model.fft import fft512           # noqa: E402
from iqc_model.words import memory_word    # noqa: E402

EXTREME = 2**18 - 1
SEED = 20240


def plain(words):
    return [(index, word, 0, 0) for index, word in enumerate(words)]


def case_random(rng):
    words = rng.integers(-EXTREME, EXTREME + 1, size=(512, 2))
    return "random", plain(words), words


def case_stf(rng):
    # five periods of 16-bit samples summed, four copies of 128 words
    period = rng.integers(-5 * 32768, 5 * 32767 + 1, size=(128, 2))
    loads = [(index, word, 1, 0) for index, word in enumerate(period)]
    return "replicated STF", loads, np.tile(period, (4, 1))


def case_ltf(rng):
    first = rng.integers(-32768, 32768, size=(512, 2))
    second = rng.integers(-32768, 32768, size=(512, 2))
    loads = plain(first) + [(index, word, 0, 1) for index, word in enumerate(second)]
    return "LTF accumulate", loads, first + second


def case_positive(rng):
    words = np.full((512, 2), EXTREME)
    return "extreme, positive constant", plain(words), words


def case_negative(rng):
    words = np.full((512, 2), -EXTREME)
    return "extreme, negative constant", plain(words), words


def case_tone(rng):
    phase = 2 * np.pi * 37 * np.arange(512) / 512
    words = np.stack([np.where(np.cos(phase) >= 0, EXTREME, -EXTREME),
                      np.where(np.sin(phase) >= 0, EXTREME, -EXTREME)], axis=1)
    return "extreme, square tone at bin 37", plain(words), words


def case_alternating(rng):
    sign = np.where(np.arange(512) % 2 == 0, 1, -1)
    words = np.stack([EXTREME * sign, -EXTREME * sign], axis=1)
    return "extreme, alternating", plain(words), words


def case_signs(rng):
    words = EXTREME * rng.choice([-1, 1], size=(512, 2))
    return "extreme, random signs", plain(words), words


CASES = [case_random, case_stf, case_ltf, case_positive, case_negative,
         case_tone, case_alternating, case_signs]


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)

    counts = []
    operations = []
    expected = []
    names = []
    for case in CASES:
        name, loads, words = case(rng)
        real, imag = fft512(words)
        names.append(name)
        counts.append(len(loads))
        for index, (load_i, load_q), replicate, accumulate in loads:
            data = memory_word(load_i, load_q)
            operations.append((replicate << 77) | (accumulate << 76) | (index << 64) | data)
        expected.extend(memory_word(i, q) for i, q in zip(real, imag))

    (out / "counts.hex").write_text("".join(f"{count:04x}\n" for count in counts))
    (out / "loads.hex").write_text("".join(f"{value:020x}\n" for value in operations))
    (out / "bins.hex").write_text("".join(f"{value:016x}\n" for value in expected))
    (out / "names.txt").write_text("".join(name + "\n" for name in names))

    accesses = fft_schedule.transform_accesses()
    cycles = fft_schedule.done_cycle()
    trace = fft_schedule.port_trace(accesses, cycles + 1)
    (out / "trace.hex").write_text("".join(f"{value:09x}\n" for value in trace))
    print(f"{len(CASES)} cases, {len(operations)} loads, trace of {cycles + 1} cycles in {out}")


if __name__ == "__main__":
    main()
