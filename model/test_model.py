#!/usr/bin/env python3
"""Self-tests of the reference model."""

import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from iqc_model import averager, chain, compensator, detector, fft, packet, smoother, tones, vote
from iqc_model.top import Top, ltf_offset_accepted, sequence

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = Path(os.environ.get("IQC_PKG", ROOT / "rtl" / "iqc_pkg.sv"))


def package_constant(name):
    text = PACKAGE.read_text()
    match = re.search(rf"localparam\s+logic\s+\[(\d+):0\]\s+{name}\s*=\s*(\d+)'h([0-9a-fA-F_]+)\s*;", text)
    assert match, f"{name} not found in {PACKAGE}"
    width = int(match.group(1)) + 1
    assert int(match.group(2)) == width
    return int(match.group(3).replace("_", ""), 16)


def package_int(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    assert match, f"{name} not found in {PACKAGE}"
    return int(match.group(1))


# TONE TABLES
def test_sign_tables_match_package():
    assert package_constant("STF_SIGN") == tones.sign_bits(tones.STF_SIGN)
    assert package_constant("LTF_SIGN") == tones.sign_bits(tones.LTF_SIGN)
    assert package_constant("LTF_PRODUCT_SIGN") == tones.sign_bits(tones.LTF_PRODUCT)


def test_sizes_match_package():
    assert package_int("STF_TONES") == tones.STF_TONES
    assert package_int("LTF_TONES") == tones.LTF_TONES
    assert package_int("FFT_POINTS") == fft.POINTS


def test_tone_numbering():
    assert tones.STF_K[0] == -248 and tones.STF_K[95] == 248
    assert tones.LTF_K[0] == -250 and tones.LTF_K[415] == 250
    assert np.all(np.diff(tones.STF_K) > 0) and np.all(np.diff(tones.LTF_K) > 0)
    assert np.all(tones.STF_K == -tones.STF_K[::-1])
    assert np.all(tones.LTF_K == -tones.LTF_K[::-1])
    assert np.all(tones.LTF_K[tones.LTF_OF_STF] == tones.STF_K)
    for i in range(tones.LTF_TONES):
        t = tones.LTF_MASK_TONE[i]
        assert np.sign(tones.LTF_K[i] - tones.subchannel_offset(tones.LTF_K[i])[0]) == \
            np.sign(tones.STF_K[t] - tones.subchannel_offset(tones.STF_K[t])[0])
        assert abs(tones.LTF_K[i] - tones.STF_K[t]) <= 4


def test_known_values():
    # 20 MHz subchannel at +32 takes rotation +1, at +96 rotation -1
    t = 12 * 4 + 6
    assert tones.STF_K[t] == 36 and tones.STF_SIGN[t] == -1
    assert tones.STF_SIGN[t + 12] == 1
    i = 52 * 4 + 26
    assert tones.LTF_K[i] == 33 and tones.LTF_SIGN[i] == 1
    assert tones.LTF_PRODUCT[i] == tones.LTF_SIGN[i] * tones.LTF_SIGN[415 - i]


# FFT
def test_fft_against_numpy():
    rng = np.random.default_rng(1)
    for amplitude in (50, 2**12, 2**15, 2**18 - 1):
        x = rng.integers(-amplitude, amplitude + 1, 512) + 1j * rng.integers(-amplitude, amplitude + 1, 512)
        error = np.abs(fft.fft512_complex(x) - np.fft.fft(x) / 512)
        assert error.max() < 4.0, (amplitude, error.max())


def reference_fft(values):
    memory = [(int(v.real), int(v.imag)) for v in values]
    quarter = [int(np.floor(np.cos(2 * np.pi * n / 512) * 16384 + 0.5)) for n in range(129)]
    for stage in range(9):
        span = 256 >> stage
        for a in range(512):
            if a % (2 * span) >= span:
                continue
            e = (a % span) << stage
            c, s = (quarter[e], quarter[128 - e]) if e <= 128 else (-quarter[256 - e], quarter[e - 128])
            (xr, xi), (yr, yi) = memory[a], memory[a + span]
            dr, di = xr - yr, xi - yi
            memory[a] = ((xr + yr) >> 1, (xi + yi) >> 1)
            memory[a + span] = ((dr * c + di * s + 16384) >> 15, (di * c - dr * s + 16384) >> 15)
    order = [int(f"{b:09b}"[::-1], 2) for b in range(512)]
    return [memory[order[b]] for b in range(512)]


def test_fft_bit_exact_reference():
    rng = np.random.default_rng(6)
    x = rng.integers(-2**18 + 1, 2**18, 512) + 1j * rng.integers(-2**18 + 1, 2**18, 512)
    re, im = fft.fft512(x)
    assert list(zip(re.tolist(), im.tolist())) == reference_fft(x)


def test_fft_exact_values():
    constant = fft.fft512(np.full(512, 12345 - 678j))
    assert constant[0][0] == 12345 and constant[1][0] == -678
    assert not np.any(constant[0][1:]) and not np.any(constant[1][1:])

    impulse = np.zeros(512, dtype=complex)
    impulse[0] = 2**17
    re, im = fft.fft512(impulse)
    assert np.all(re == 256) and np.all(im == 0)


def test_fft_worst_case_input_fits():
    limit = 2**18 - 1
    for pattern in (np.full(512, limit * (1 + 1j)), np.where(np.arange(512) % 2, limit, -limit) * (1 - 1j)):
        fft.fft512(pattern)


def test_twiddle_table():
    assert fft.QUARTER[0] == 16384 and fft.QUARTER[128] == 0
    e = np.arange(256)
    cosine, sine = fft.twiddle(e)
    assert np.all(np.abs(cosine - 16384 * np.cos(2 * np.pi * e / 512)) <= 0.5)
    assert np.all(np.abs(sine - 16384 * np.sin(2 * np.pi * e / 512)) <= 0.5)


# AVERAGER
def test_averager_layout():
    n = np.arange(1024)
    samples = n + 1j * (-n)
    re, im = averager.stf_load(averager.average_stf(samples[:640]))
    expected = sum(samples[128 * p:128 * p + 128] for p in range(5))
    assert np.all(re[:128] == expected.real) and np.all(re[384:] == expected.real)
    assert np.all(im[256:384] == expected.imag)
    re, im = averager.ltf_load(samples)
    assert np.all(re == n[:512] + n[512:])


# DETECTOR
def test_tone_power_uses_floor():
    assert detector.tone_power(-1, 0) == 1
    assert detector.tone_power(255, 256) == 1
    assert detector.tone_power(-2**23, -2**23) == 2 * 2**30


def test_detector_threshold_is_strict():
    re = np.zeros(512, dtype=np.int64)
    im = np.zeros(512, dtype=np.int64)
    re[tones.STF_BIN[5]] = 256 * 10
    re[tones.STF_BIN[6]] = 256 * 11
    result = detector.detect((re, im), 100)
    assert result["peak_map"] == 1 << 6 and result["peak_any"] == 1


# SMOOTHER
def reference_smoother(x, masked, rounded=True):
    held = []
    for i in range(len(x)):
        held.append(x[i] if not masked[i] else (held[i - 1] if i > 0 else 0))

    def u(i):
        return held[min(max(i, 0), len(x) - 1)]

    total = [u(i - 2) + 4 * u(i - 1) + 6 * u(i) + 4 * u(i + 1) + u(i + 2) for i in range(len(x))]
    return [(v + 8) // 16 for v in total] if rounded else total


def test_smoother_hold_and_ends():
    rng = np.random.default_rng(2)
    bins_re = rng.integers(-3000, 3000, 512)
    bins_im = rng.integers(-3000, 3000, 512)
    for mask in (0, 1 | (1 << 95), (1 << 40) | (1 << 41) | (1 << 55)):
        y_re, y_im, mg = smoother.smooth((bins_re, bins_im), mask)
        masked = tones.ltf_mask(mask)
        x = bins_re[tones.LTF_BIN] * tones.LTF_SIGN
        assert list(y_re) == reference_smoother(list(x), masked)
        x = bins_im[tones.LTF_BIN] * tones.LTF_SIGN
        assert list(y_im) == reference_smoother(list(x), masked)
        assert list(mg) == reference_smoother(list(tones.LTF_PRODUCT), masked, rounded=False)


def test_smoother_masked_start_is_zero():
    bins = (np.full(512, 1000), np.full(512, -1000))
    y_re, y_im, mg = smoother.smooth(bins, 1)
    first_unmasked = int(np.argmin(tones.ltf_mask(1)))
    assert first_unmasked > 0
    assert np.all(mg[:first_unmasked - 2] == 0)
    assert y_re[0] == 0 and y_im[0] == 0


def test_smoother_saturates():
    bins = (np.full(512, 2**22), np.full(512, -2**22))
    y_re, y_im, mg = smoother.smooth(bins, 0)
    signs = tones.LTF_SIGN
    assert np.all(np.abs(y_re) <= 32768) and np.all(y_re <= 32767)
    assert y_re[np.argmax(signs)] == 32767 or y_re.max() == 32767
    assert y_im.min() == -32768


def test_smoother_image_factor_unmasked():
    p = tones.LTF_PRODUCT
    _, _, mg = smoother.smooth((np.zeros(512), np.zeros(512)), 0)
    i = 100
    assert mg[i] == p[i - 2] + 4 * p[i - 1] + 6 * p[i] + 4 * p[i + 1] + p[i + 2]
    assert mg[0] == 11 * p[0] + 4 * p[1] + p[2]


def test_memory_c_layout():
    y_re = np.arange(416) - 200
    y_im = -np.arange(416)
    mg = np.resize(np.arange(-16, 17), 416)
    words = smoother.memory_c(y_re, y_im, mg)
    assert len(words) == 256
    def half(i):
        return (int(y_re[i]) & 0xFFFF) << 16 | (int(y_im[i]) & 0xFFFF)
    assert words[3] == half(7) << 32 | half(6)
    t = 2 * 5
    assert words[208 + 5] & 0xFF == mg[tones.LTF_OF_STF[t]] & 0xFF
    assert (words[208 + 5] >> 32) & 0xFF == mg[tones.LTF_OF_STF[t + 1]] & 0xFF


# VOTE
def test_vote_mirror_and_threshold():
    maps = [1 << 3, 1 << 3] + [0] * 6
    assert vote.vote(maps, 2) == (1 << 3) | (1 << 92)
    assert vote.vote(maps, 3) == 0
    assert vote.vote([0] * 8, 0) == (1 << 96) - 1
    assert vote.vote([1 << 47] * 8, 8) == (1 << 47) | (1 << 48)


# COMPENSATOR
def reference_compensate(a, b, w_i, w_q):
    def sat(v):
        return max(-32768, min(32767, v))
    return sat(a - ((w_i * a + w_q * b + 16384) >> 15)), sat(b - ((w_q * a - w_i * b + 16384) >> 15))


def test_compensator_random():
    rng = np.random.default_rng(3)
    a, b, w_i, w_q = (rng.integers(-32768, 32768, 2000) for _ in range(4))
    z_i, z_q = compensator.compensate_iq(a, b, w_i, w_q)
    for n in range(2000):
        assert (z_i[n], z_q[n]) == reference_compensate(int(a[n]), int(b[n]), int(w_i[n]), int(w_q[n]))


def test_compensator_saturation():
    w = compensator.coefficient_word(-1.0)
    assert w == 0x80000000
    assert compensator.compensate(0x7FFF7FFF, w) == 0x7FFF0000
    assert compensator.compensate(0x80008000, w) == 0x80000000
    assert compensator.compensate(0x7FFF7FFF, compensator.coefficient_word(-1 - 1j)) == 0x7FFF7FFF
    assert compensator.compensate(0x12345678, 0) == 0x12345678


# WHOLE CHAIN
def test_clean_packet_estimate():
    rng = np.random.default_rng(4)
    impairment = packet.ChainImpairment(gain_db=1.0, phase_deg=-10.0, snr_db=35.0, level_dbfs=-15.0,
                                        channel=packet.random_channel(rng))
    samples, _ = packet.receive(packet.preamble(0, rng), impairment, 15e3, 100, rng)
    result = chain.train(samples, 100 + 256, 100 + 1536, 0x400, lambda peaks: vote.vote([peaks], 1))
    alpha, beta = packet.imbalance(1.0, -10.0)
    assert result["tones"] == 96
    assert packet.image_rejection(alpha, beta, result["w"]) > 40.0


def test_fixed_estimator_follows_float():
    assert chain.fixed_ratio is not None, "fixed-point ratio estimator missing"
    rng = np.random.default_rng(7)
    for _ in range(4):
        impairment = packet.ChainImpairment(gain_db=-1.2, phase_deg=9.0, snr_db=35.0, level_dbfs=-20.0,
                                            channel=packet.random_channel(rng))
        samples, _ = packet.receive(packet.preamble(0, rng), impairment, 0.0, 100, rng)
        results = [chain.train(samples, 100, 100 + 1536, 0x400, lambda peaks: 0, estimator=name)
                   for name in ("float", "fixed")]
        assert abs(results[0]["w_float"] - results[1]["w"]) * 2**15 < 3


def test_jammer_masked_by_vote():
    rng = np.random.default_rng(5)
    stream = packet.Stream()
    frequency = tones.STF_K[30] * packet.RATE / 512
    plans = [packet.ChainImpairment(gain_db=0.5, phase_deg=5.0, snr_db=30.0, level_dbfs=-15.0,
                                    channel=packet.random_channel(rng),
                                    jammers=[packet.Jammer(frequency, -10.0, c)] if c < 3 else [])
             for c in range(8)]
    stream.append(packet.PacketPlan(plans, detect_period=1, data_symbols=0), rng)
    stream.pad(64)
    outcome = Top(threshold=0x400, vote_threshold=2).run(stream)[0]
    assert outcome["flags"] == 0
    assert outcome["mask"] == (1 << 30) | (1 << 65)
    assert outcome["tones"] == [94] * 8


def test_gain_window_bounds():
    gain_outside = chain.fixed_ratio.gain_outside
    # One shift apart, |g| = 8 |n| / d, so n = 24 and 36 in units of 2^11 are |g| = 3.0 and 4.5.
    d = 1 << 17
    for top, outside in ((23, True), (24, False), (30, False), (36, False), (37, True)):
        assert gain_outside(top << 11, 0, d, 1, 0) == outside, top
        assert gain_outside(0, -(top << 11) - 1, d, 1, 0) == outside, top
    # equal shifts and two apart reach the window too, others never do
    assert not gain_outside(17 << 11, 0, d, 0, 0) and gain_outside(19 << 11, 0, d, 0, 0)
    assert not gain_outside(60 << 11, 0, d, 2, 0) and gain_outside(47 << 11, 0, d, 2, 0)
    for shifts in ((3, 0), (0, 1), (43, 39)):
        assert gain_outside(30 << 11, 0, d, *shifts)


def test_gain_window_keeps_coefficient():
    rng = np.random.default_rng(8)
    stream = packet.Stream()
    for cfo in (0.0, 156.25e3, -20e3):
        plans = [packet.ChainImpairment(gain_db=1.0, phase_deg=8.0, snr_db=40.0, level_dbfs=-15.0,
                                        channel=packet.random_channel(rng)) for _ in range(8)]
        stream.append(packet.PacketPlan(plans, cfo_hz=cfo, detect_period=2, data_symbols=0), rng)
    stream.pad(64)
    outcomes = Top(threshold=0x400, vote_threshold=2).run(stream)
    assert [outcome["flags"] for outcome in outcomes] == [0, 0xff00, 0]
    assert outcomes[1]["words"] == outcomes[0]["words"] and outcomes[1]["tones"] == outcomes[0]["tones"]
    assert all(not result["no_tone"] and result["gain_range"] for result in outcomes[1]["results"])
    assert outcomes[2]["words"] != outcomes[0]["words"]


# B0 FLOOR
def faded_packet(seed, faded=30):
    rng = np.random.default_rng(seed)
    impairment = packet.ChainImpairment(gain_db=1.0, phase_deg=-8.0, snr_db=40.0, level_dbfs=-15.0,
                                        channel=packet.notch_channel(tones.STF_K[faded], delay=3))
    samples, _ = packet.receive(packet.preamble(0, rng), impairment, 5e3, 100, rng)
    stf = chain.stf_stage(samples[100 + 256:100 + 896], 0x400)
    ltf = chain.ltf_stage(samples[100 + 1536:100 + 2560], 0)
    operands = chain.fixed_ratio.memory_operands(list(stf["s_words"]), list(ltf["c_words"]))
    return stf, ltf, operands


def test_floor_none_is_a0():
    ratio = chain.fixed_ratio
    assert ratio.REVISION_FLOOR["a0"] is None
    for seed in (21, 22):
        stf, ltf, operands = faded_packet(seed)
        a0 = ratio.estimate_trace(*operands, 0)
        assert max(norm for _, _, _, norm in a0["rho"]) >= ratio.REVISION_FLOOR["b0"]
        for floor in (None, 74):
            trace = ratio.estimate_trace(*operands, 0, norm_floor=floor)
            assert (trace["w"], trace["tones"], trace["total"]) == (a0["w"], a0["tones"], a0["total"])
            assert trace["left_out"] == []
        assert chain.estimate(stf, ltf, 0, norm_floor=None) == chain.estimate(stf, ltf, 0)


def test_floor_leaves_tones_out():
    ratio = chain.fixed_ratio
    stf, ltf, operands = faded_packet(23)
    a0 = ratio.estimate_trace(*operands, 0)
    floor = ratio.REVISION_FLOOR["b0"]
    below = [t for t, _, _, norm in a0["rho"] if norm >= floor]
    assert 0 < len(below) < 96
    b0 = ratio.estimate_trace(*operands, 0, norm_floor=floor)
    assert b0["rho"] == a0["rho"] and b0["left_out"] == below
    assert b0["tones"] == 96 - len(below) and not b0["no_tone"]
    kept = [(re, im) for t, re, im, _ in a0["rho"] if t not in below]
    assert b0["total"] == (sum(re for re, _ in kept), sum(im for _, im in kept))
    assert b0["w"] != a0["w"]

    # one tone exactly at the floor goes, one just above it stays
    norms = sorted({norm for _, _, _, norm in a0["rho"]})
    floor = norms[-1]
    trace = ratio.estimate_trace(*operands, 0, norm_floor=floor)
    assert trace["left_out"] == [t for t, _, _, norm in a0["rho"] if norm == floor]
    result = chain.estimate(stf, ltf, 0, norm_floor=ratio.REVISION_FLOOR["b0"])
    assert result["tones"] == b0["tones"] and not result["no_tone"]


def test_floor_below_every_tone_is_no_tone():
    ratio = chain.fixed_ratio
    stf, ltf, operands = faded_packet(24)
    least = min(norm for _, _, _, norm in ratio.estimate_trace(*operands, 0)["rho"])
    for floor in (0, least):
        trace = ratio.estimate_trace(*operands, 0, w_previous=123 - 45j, norm_floor=floor)
        assert trace["no_tone"] and trace["tones"] == 0 and not trace["gain_range"]
        assert trace["w"] == 123 - 45j and len(trace["left_out"]) == 96
        word, count, gain_range = ratio.estimate_words(stf["s_words"], ltf["c_words"], 0, 0x12345678, floor)
        assert (word, count, gain_range) == (0x12345678, 0, False)
        result = chain.estimate(stf, ltf, 0, norm_floor=floor)
        assert result["no_tone"] and result["word"] is None and result["tones"] == 0
    assert not ratio.estimate_trace(*operands, 0, norm_floor=least + 1)["no_tone"]


def test_floor_matches_b0_patch():
    patch = (ROOT / "eco" / "b0" / "rtl.patch").read_text()
    match = re.search(r"^\+\s*localparam\s+logic\s+\[6:0\]\s+NORM_FLOOR\s*=\s*7'd(\d+)\s*;", patch, re.M)
    assert match, "NORM_FLOOR not found in eco/b0/rtl.patch"
    assert int(match.group(1)) == chain.fixed_ratio.REVISION_FLOOR["b0"]


# SEQUENCER
def test_ltf_offsets():
    accepted = [n for n in range(3000) if ltf_offset_accepted(n)]
    assert accepted == [1024, 1152, 1280, 1408, 1536]


def test_sequencer_rules():
    def run(detects, ltfs, length=6000):
        detect = np.zeros(length, dtype=bool)
        ltf = np.zeros(length, dtype=bool)
        detect[detects] = True
        ltf[ltfs] = True
        return [(e["kind"], e.get("ltf", e.get("at"))) for e in sequence(detect, ltf)]

    assert run([100], [100 + 1280]) == [("done", 1380)]
    assert run([100], [100 + 1281]) == [("abort", 1381)]
    assert run([100], [100 + 900]) == [("abort", 1000)]
    assert run([100], []) == [("abort", 100 + 1536)]
    assert run([100, 300], [300 + 1024]) == [("done", 1324)]
    assert run([100], [1124, 1124 + 512]) == [("done", 1124)]
    assert run([100], [1000, 1124]) == [("abort", 1000)]


def test_sequencer_busy_window_in_cycles():
    def run(detects, ltfs, gaps=None, length=6000):
        detect = np.zeros(length, dtype=bool)
        ltf = np.zeros(length, dtype=bool)
        detect[detects] = True
        ltf[ltfs] = True
        return [(e["kind"], e.get("ltf", e.get("at"))) for e in sequence(detect, ltf, gaps)]

    # At seven cycles a sample the window in cycles is the window in samples:
    # marks are ignored up to the 576th sample after the last LTF sample.
    last = 1124 + 1023
    for offset in (576, 577):
        marks = ([100, last + offset], [1124, last + offset + 1024])
        assert run(*marks, gaps=(7,)) == run(*marks)
    assert run([100, last + 576], [1124, last + 576 + 1024]) == [("done", 1124)]
    assert run([100, last + 577], [1124, last + 577 + 1024]) == [("done", 1124), ("done", last + 1601)]
    # At 7 and 8 cycles 4,032 cycles hold 537 or 538 samples, so a mark 560
    # samples after the last LTF sample starts a packet there and not at 7.
    marks = ([100, last + 560], [1124, last + 560 + 1024])
    assert run(*marks) == [("done", 1124)]
    for gaps in ((7, 8), (8, 7)):
        assert run(*marks, gaps=gaps) == [("done", 1124), ("done", last + 1584)]


# VECTORS
def read_stimulus(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    stream = packet.Stream()
    flags = np.array([int(line[0], 16) for line in lines])
    stream.detect = (flags & 1).astype(bool)
    stream.ltf = (flags & 2).astype(bool)
    for c in range(8):
        start = 1 + 8 * (7 - c)
        words = np.array([int(line[start:start + 8], 16) for line in lines])
        i = np.where(words >> 31, (words >> 16) - 65536, words >> 16)
        q = np.where(words & 0x8000, (words & 0xFFFF) - 65536, words & 0xFFFF)
        stream.samples[c] = i + 1j * q
    return stream


def test_cases_match_model():
    cases = sorted((ROOT / "tests" / "cases").glob("*/stim.hex"))
    assert cases, "no generated cases"
    for stim in cases:
        params = (stim.parent / "params.txt").read_text()
        threshold = int(re.search(r"DET_THRESHOLD 0x([0-9a-f]+)", params).group(1), 16)
        vote_threshold = int(re.search(r"vote threshold (\d+)", params).group(1))
        outcomes = Top(threshold, vote_threshold).run(read_stimulus(stim))
        expected = [line for line in (stim.parent / "expect.hex").read_text().splitlines()
                    if line and not line.startswith("//")]
        assert len(expected) == 26 * len(outcomes), stim.parent.name
        for n, outcome in enumerate(outcomes):
            block = [int(v, 16) for v in expected[26 * n:26 * n + 26]]
            assert block[0:8] == outcome["words"], (stim.parent.name, n)
            assert block[8:16] == outcome["tones"], (stim.parent.name, n)
            assert block[16:24] == outcome["peak_maps"], (stim.parent.name, n)
            assert block[24:26] == [outcome["mask"], outcome["flags"]], (stim.parent.name, n)


def test_cases_do_not_depend_on_spacing():
    """Every case has the same outcomes at 7 cycles a sample and at 7 and 8 (1.2 GHz)."""
    cases = sorted((ROOT / "tests" / "cases").glob("*/stim.hex"))
    assert cases, "no generated cases"
    for stim in cases:
        stream = read_stimulus(stim)
        reference = sequence(stream.detect, stream.ltf)
        assert reference, stim.parent.name
        for gaps in ((7,), (7, 8), (8, 7), (8,)):
            assert sequence(stream.detect, stream.ltf, gaps) == reference, (stim.parent.name, gaps)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as error:   # report every failure, not just the first
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
