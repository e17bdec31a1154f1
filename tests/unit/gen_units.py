#!/usr/bin/env python3
"""Averager, detector, smoother and compensator bench vectors from the reference model."""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from iqc_model import averager, compensator, detector, packet, smoother  # noqa: E402
from iqc_model.fft import fft512  # noqa: E402
from iqc_model.tones import STF_BIN, STF_TONES  # noqa: E402
from iqc_model.words import memory_word, sample_word  # noqa: E402

SEED = 20251
UNITS = ["averager", "detector", "smoother", "compensator"]
WORD_LIMIT = (1 << 23) - 1


def hex_word(value, bits):
    return f"{int(value) & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def write_file(path, tokens):
    with open(path, "w") as handle:
        for token in tokens:
            handle.write(token)
            handle.write("\n")


def spectrum_words(bins):
    return [hex_word(memory_word(i, q), 64) for i, q in zip(bins[0], bins[1])]


# AVERAGER

def averager_case(kind, samples):
    words = sample_word(samples[:, 0], samples[:, 1])
    tokens = [str(kind), str(len(samples))]
    tokens += [hex_word(w, 32) for w in words]
    if kind == 0:
        expected = averager.stf_words(samples)
    else:
        expected = averager.ltf_words(samples)
    tokens += [hex_word(memory_word(i, q), 64) for i, q in expected]
    if kind == 0:
        four = samples[:512].reshape(4, 128, 2).sum(axis=0)
        tokens += [hex_word(w, 64) for w in averager.memory_a((four[:, 0], four[:, 1]))]
    return tokens


def averager_vectors(rng):
    def full(count):
        return rng.integers(-32768, 32768, size=(count, 2))

    cases = []
    cases.append((0, full(640)))
    cases.append((1, full(1024)))
    cases.append((0, np.full((640, 2), 32767)))
    cases.append((1, np.full((1024, 2), -32768)))
    cases.append((0, np.full((640, 2), -32768)))
    cases.append((0, full(640)))
    cases.append((1, full(1024)))
    cases.append((0, rng.choice([-32768, -1, 0, 1, 32767], size=(640, 2))))
    cases.append((1, full(1024)))
    tokens = [str(len(cases))]
    for kind, samples in cases:
        tokens += averager_case(kind, samples)
    return tokens


# DETECTOR

def detector_case(threshold, bins):
    result = detector.detect(bins, threshold)
    tokens = [hex_word(threshold, 32)]
    tokens += spectrum_words(bins)
    tokens += [hex_word(w, 64) for w in result["s_words"]]
    tokens.append(hex_word(result["peak_map"], 96))
    return tokens


def random_bins(rng, limit):
    return (rng.integers(-limit, limit + 1, size=512), rng.integers(-limit, limit + 1, size=512))


def packet_spectra(rng, jammers):
    """STF and LTF spectra of one received packet, in bin order."""
    impairment = packet.ChainImpairment(gain_db=0.8, phase_deg=3.0, snr_db=25.0,
                                        channel=packet.random_channel(rng), jammers=jammers)
    tx = packet.preamble(1, rng)
    samples, _ = packet.receive(tx, impairment, 5e3, 0, rng)
    pairs = np.stack([samples.real, samples.imag], axis=1).astype(np.int64)
    stf = fft512(averager.stf_words(pairs[256:256 + 640]))
    ltf = fft512(averager.ltf_words(pairs[packet.LTF_START:packet.LTF_START + 1024]))
    return stf, ltf


def detector_vectors(rng, spectra):
    cases = []
    cases.append((0x4000, random_bins(rng, 1 << 16)))

    # jammer-size tones at both ends and in the middle of the range
    re, im = random_bins(rng, 1 << 12)
    for t, (i, q) in {0: (WORD_LIMIT, -WORD_LIMIT), 95: (-(1 << 23), -(1 << 23)),
                      47: (-(1 << 23), WORD_LIMIT), 48: (1 << 22, 0), 12: (0, -(1 << 21))}.items():
        re[STF_BIN[t]] = i
        im[STF_BIN[t]] = q
    cases.append((0x4000, (re, im)))
    cases.append((0x7FFFFFFF, (re.copy(), im.copy())))
    cases.append((0x80000000, (re.copy(), im.copy())))
    cases.append((0xFFFFFFFF, (re.copy(), im.copy())))
    cases.append((0, (re.copy(), im.copy())))

    # threshold on a tone's power exactly, and one below
    re, im = random_bins(rng, WORD_LIMIT)
    power = detector.detect((re, im), 0)["power"]
    cases.append((int(power[30]), (re, im)))
    cases.append((int(power[30]) - 1, (re.copy(), im.copy())))
    cases.append((int(np.median(power)), (re.copy(), im.copy())))

    # received packets, with and without jammers on STF tones
    for stf, _ in spectra:
        cases.append((0x4000, stf))
        cases.append((0x1000, stf))

    tokens = [str(len(cases))]
    for threshold, bins in cases:
        tokens += detector_case(threshold, bins)
    return tokens


# SMOOTHER

def smoother_case(mask, bins):
    y_re, y_im, mg = smoother.smooth(bins, mask)
    words = smoother.memory_c(y_re, y_im, mg)
    tokens = [hex_word(mask, 96)]
    tokens += spectrum_words(bins)
    tokens += [hex_word(w, 64) for w in words]
    return tokens


def smoother_vectors(rng, spectra):
    all_tones = (1 << STF_TONES) - 1
    ends = (1 << 0) | (1 << 1) | (1 << 94) | (1 << 95)
    cases = []
    cases.append((0, random_bins(rng, 1 << 16)))
    cases.append((ends, random_bins(rng, 1 << 16)))
    cases.append((1 << 0, random_bins(rng, 1 << 18)))
    cases.append((1 << 95, random_bins(rng, 1 << 18)))
    cases.append((all_tones, random_bins(rng, 1 << 16)))
    cases.append((all_tones & ~(1 << 50), random_bins(rng, 1 << 16)))
    cases.append((int(rng.integers(0, 1 << 48)) | int(rng.integers(0, 1 << 48)) << 48,
                  random_bins(rng, 1 << 17)))
    cases.append((0x5555_5555_5555_5555_5555_5555, random_bins(rng, 1 << 17)))
    cases.append((0, random_bins(rng, WORD_LIMIT)))
    cases.append((ends | (1 << 40), (np.full(512, WORD_LIMIT), np.full(512, -WORD_LIMIT))))
    cases.append((0, (np.full(512, 1 << 19), np.full(512, -(1 << 19)))))
    for _, ltf in spectra:
        cases.append((0, ltf))
        cases.append(((1 << 20) | (1 << 75) | (1 << 6) | (1 << 89), ltf))
    tokens = [str(len(cases))]
    for mask, bins in cases:
        tokens += smoother_case(mask, bins)
    return tokens


# COMPENSATOR

def compensator_stimulus(rng):
    """Cycle-by-cycle inputs: (rst, valid, sample, coefficient)."""
    records = [(1, 0, 0, 0)] * 4
    extremes = [-32768, -32767, -1, 0, 1, 16384, 32767]

    def random_word():
        return int(rng.integers(0, 1 << 32))

    def add(valid, sample, coefficient, rst=0):
        records.append((rst, valid, sample, coefficient))

    # one sample in seven
    for _ in range(600):
        for slot in range(7):
            add(int(slot == 0), random_word(), random_word())

    # corner values, every cycle valid, the coefficient changing every cycle
    for a in extremes:
        for b in extremes:
            for w_i in extremes:
                for w_q in extremes:
                    add(1, int(sample_word(a, b)), int(sample_word(w_i, w_q)))

    # random valid pattern
    for _ in range(3000):
        add(int(rng.random() < 0.4), random_word(), random_word())

    # reset in mid-stream, samples entering around it
    for cycle in range(40):
        add(int(cycle % 2 == 0), random_word(), random_word(), rst=int(cycle in (11, 12, 13)))
    for cycle in range(40):
        add(1, random_word(), random_word(), rst=int(cycle == 20))
    for _ in range(200):
        add(int(rng.random() < 0.5), random_word(), random_word())
    return records


def compensator_vectors(rng):
    """Stimulus with the outputs expected in each cycle, from a cycle model of three stages."""
    records = compensator_stimulus(rng)
    tokens = [str(len(records))]
    known = False
    valid_1 = valid_2 = out_valid = 0
    z_1 = z_2 = out = 0
    for rst, valid, sample, coefficient in records:
        check = 1 if known else 0
        tokens.append(f"{rst} {valid} {hex_word(sample, 32)} {hex_word(coefficient, 32)} "
                      f"{check} {out_valid} {hex_word(out, 32)}")
        if rst:
            valid_1 = valid_2 = out_valid = 0
            out = 0
            known = True
            continue
        out_valid = valid_2
        if valid_2:
            out = z_2
        if valid_1:
            z_2 = z_1
        valid_2 = valid_1
        if valid:
            z_1 = compensator.compensate(sample, coefficient)
        valid_1 = valid
    return tokens


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gen_units.py OUTDIR [unit ...]")
    out = sys.argv[1]
    units = sys.argv[2:] or UNITS
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(SEED)
    spectra = [packet_spectra(rng, []),
               packet_spectra(rng, [packet.Jammer(frequency=36 * 312.5e3, sjr_db=-15.0),
                                    packet.Jammer(frequency=-200 * 312.5e3, sjr_db=-15.0)])]
    for unit in units:
        if unit not in UNITS:
            sys.exit(f"unknown unit {unit}")
        unit_rng = np.random.default_rng([SEED, UNITS.index(unit)])
        if unit == "averager":
            tokens = averager_vectors(unit_rng)
        elif unit == "detector":
            tokens = detector_vectors(unit_rng, spectra)
        elif unit == "smoother":
            tokens = smoother_vectors(unit_rng, spectra)
        else:
            tokens = compensator_vectors(unit_rng)
        write_file(os.path.join(out, f"{unit}.txt"), tokens)


if __name__ == "__main__":
    main()
