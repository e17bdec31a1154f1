#!/usr/bin/env python3
"""Memory images, masks and expected results for the ratio estimator unit bench."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from iqc_model import ratio                        # noqa: E402
from iqc_model.tones import LTF_OF_STF, STF_SIGN   # noqa: E402

SEED = 7411
BLOCK = 388                  # 64-bit words a case
GAP = 100
THRESHOLD = 0x400

try:
    from iqc_model import chain, packet
    from iqc_model.vote import vote
except ImportError:
    chain = None


# MEMORY IMAGES
def s_image(r_re, r_im, rng):
    """S: the 96 tones sign-extended from 24 bits, words 96 to 127 random."""
    words = [((int(i) & 0xFFFFFFFF) << 32) | (int(q) & 0xFFFFFFFF) for i, q in zip(r_re, r_im)]
    words += [int(w) for w in rng.integers(0, 1 << 63, size=32)]
    return words


def c_image(h_re, h_im, mg):
    words = []
    half = (np.asarray(h_re, dtype=np.int64) & 0xFFFF) << 16 | (np.asarray(h_im, dtype=np.int64) & 0xFFFF)
    for j in range(208):
        words.append((int(half[2 * j + 1]) << 32) | int(half[2 * j]))
    for j in range(48):
        words.append(((int(mg[2 * j + 1]) & 0xFF) << 32) | (int(mg[2 * j]) & 0xFF))
    return words


def random_mask(rng, count):
    mask = 0
    for t in rng.choice(96, size=count, replace=False):
        mask |= 1 << int(t)
    return mask


# SYNTHETIC PACKETS
def synthetic(rng, channel_bits, gain_bits, w, noise=0.01, mg=None, gain_phase=None):
    """R = g S H + w conj(g S(-k) H(-k)) + noise at chosen scales."""
    scale = 2.0 ** channel_bits
    h = scale * (rng.standard_normal(416) + 1j * rng.standard_normal(416)) / np.sqrt(2)
    h_re = np.clip(np.rint(h.real), -32768, 32767).astype(np.int64)
    h_im = np.clip(np.rint(h.imag), -32768, 32767).astype(np.int64)
    if mg is None:
        mg = rng.choice([-16, -12, -8, -4, 0, 4, 8, 12, 16], size=96)
    g = 2.0 ** gain_bits * np.exp(2j * np.pi * (rng.uniform() if gain_phase is None else gain_phase))
    s = STF_SIGN * (1 + 1j)
    hk = (h_re + 1j * h_im)[LTF_OF_STF]
    r = g * s * hk + w * np.conj(g * s[::-1] * hk[::-1])
    r += noise * np.abs(g) * scale * (rng.standard_normal(96) + 1j * rng.standard_normal(96))
    r_re = np.clip(np.rint(r.real), -2 ** 23, 2 ** 23 - 1)
    r_im = np.clip(np.rint(r.imag), -2 ** 23, 2 ** 23 - 1)
    return r_re, r_im, h_re, h_im, mg


def case_synthetic(rng, name, mask, **options):
    r_re, r_im, h_re, h_im, mg = synthetic(rng, **options)
    return name, s_image(r_re, r_im, rng), c_image(h_re, h_im, mg), mask


def case_extreme(rng):
    r_re = rng.choice([-2 ** 23, 2 ** 23 - 1], size=96)
    r_im = rng.choice([-2 ** 23, 2 ** 23 - 1], size=96)
    h_re = rng.choice([-32768, 32767], size=416)
    h_im = rng.choice([-32768, 32767], size=416)
    mg = rng.choice([-16, 16], size=96)
    return "extreme magnitudes", s_image(r_re, r_im, rng), c_image(h_re, h_im, mg), 0


def case_tiny(rng):
    r_re = rng.integers(-3, 4, size=96)
    r_im = rng.integers(-3, 4, size=96)
    h_re = rng.integers(-2, 3, size=416)
    h_im = rng.integers(-2, 3, size=416)
    mg = rng.integers(-16, 17, size=96)
    return "tiny values", s_image(r_re, r_im, rng), c_image(h_re, h_im, mg), 0


def case_fade(rng):
    """Channel near zero at a few mirrors, and exactly zero at one."""
    r_re, r_im, h_re, h_im, mg = synthetic(rng, channel_bits=12, gain_bits=1, w=0.1 + 0.05j)
    for t in rng.choice(96, size=6, replace=False):
        i = int(LTF_OF_STF[95 - t])
        h_re[i] = rng.integers(-2, 3)
        h_im[i] = rng.integers(-2, 3)
    i = int(LTF_OF_STF[40])
    h_re[i] = 0
    h_im[i] = 0
    return "deep fade", s_image(r_re, r_im, rng), c_image(h_re, h_im, mg), 0


def case_zero(rng):
    r_re = np.zeros(96)
    r_im = np.zeros(96)
    _, _, h_re, h_im, mg = synthetic(rng, channel_bits=10, gain_bits=0, w=0)
    return "zero tones", s_image(r_re, r_im, rng), c_image(h_re, h_im, mg), 0


def case_random_words(rng):
    """Every bit of S and C random, including bits the estimator ignores."""
    s_words = [int(w) for w in rng.integers(0, 1 << 63, size=128, dtype=np.int64)]
    c_words = [int(w) | (int(rng.integers(0, 2)) << 63)
               for w in rng.integers(0, 1 << 63, size=256, dtype=np.int64)]
    return "random words", s_words, c_words, random_mask(rng, 10)


# PACKETS FROM THE CHAIN MODEL
def case_packet(rng, name, **options):
    jammers = options.pop("jammers", ())
    cfo = options.pop("cfo_hz", rng.uniform(-20e3, 20e3))
    impairment = packet.ChainImpairment(channel=packet.random_channel(rng), jammers=list(jammers),
                                        **options)
    samples, _ = packet.receive(packet.preamble(0, rng), impairment, cfo, GAP, rng)
    result = chain.train(samples, GAP + 256, GAP + packet.LTF_START, THRESHOLD,
                         lambda peaks: vote([peaks], 1), estimator="float")
    s_words = list(result["stf"]["s_words"]) + [int(w) for w in rng.integers(0, 1 << 63, size=32)]
    return name, s_words, list(result["ltf"]["c_words"]), result["mask"]


def cases(rng):
    found = []
    if chain is not None:
        found += [
            case_packet(rng, "packet, -15 dBFS", gain_db=1.0, phase_deg=5.0, level_dbfs=-15.0),
            case_packet(rng, "packet, -30 dBFS", gain_db=0.5, phase_deg=-8.0, level_dbfs=-30.0),
            case_packet(rng, "packet, -6 dBFS", gain_db=1.5, phase_deg=10.0, level_dbfs=-6.0),
            case_packet(rng, "packet, 10 kHz offset", gain_db=1.0, phase_deg=3.0, cfo_hz=10e3),
            case_packet(rng, "packet with jammer", gain_db=1.0, phase_deg=5.0,
                        jammers=[packet.Jammer(rng.uniform(-70e6, 70e6), -10.0)]),
        ]
    else:
        for n in range(5):
            found.append(case_synthetic(rng, f"synthetic packet {n}", 0, channel_bits=9, gain_bits=2,
                                        w=0.05 * np.exp(2j * np.pi * rng.uniform())))
    found += [
        case_synthetic(rng, "all tones used", 0, channel_bits=13, gain_bits=3, w=0.12 - 0.07j),
        case_synthetic(rng, "some tones masked", random_mask(rng, 12), channel_bits=11, gain_bits=-2,
                       w=-0.2 + 0.1j),
        case_synthetic(rng, "one mask bit a side", (1 << 3) | (1 << 50) | (1 << 77), channel_bits=8,
                       gain_bits=5, w=0.03j),
        case_synthetic(rng, "all masked", (1 << 96) - 1, channel_bits=10, gain_bits=0, w=0.1),
        case_synthetic(rng, "one pair used", ((1 << 96) - 1) & ~((1 << 17) | (1 << 78)), channel_bits=12,
                       gain_bits=1, w=0.15),
        case_synthetic(rng, "half masked", (1 << 24) - 1, channel_bits=10, gain_bits=0, w=0.1 + 0.1j),
        case_extreme(rng),
        case_tiny(rng),
        case_fade(rng),
        case_zero(rng),
        case_random_words(rng),
        case_synthetic(rng, "large gain", 0, channel_bits=4, gain_bits=14, w=0.2),
        case_synthetic(rng, "small gain", 0, channel_bits=14, gain_bits=-9, w=-0.1),
        case_synthetic(rng, "large image", 0, channel_bits=12, gain_bits=0, w=0.6 + 0.5j),
    ]
    for n in range(6):
        found.append(case_synthetic(rng, f"random {n}", random_mask(rng, int(rng.integers(0, 30))),
                                    channel_bits=rng.uniform(5, 14), gain_bits=rng.uniform(-6, 8),
                                    w=0.3 * rng.uniform() * np.exp(2j * np.pi * rng.uniform()),
                                    mg=rng.integers(-16, 17, size=96)))
    # |g| within 5% of either edge of the window, at channel scales that give
    # every exponent difference that can pass
    for n in range(16):
        edge = (3.0, 4.5)[n % 2] * (1 + rng.uniform(-0.05, 0.05))
        found.append(case_synthetic(rng, f"gain window {n}", 0, channel_bits=rng.uniform(6, 14),
                                    gain_bits=np.log2(edge), w=0.1 * np.exp(2j * np.pi * rng.uniform()),
                                    noise=0.001))
    found += gain_window_unshifted()
    return found


def gain_window_unshifted():
    """Cases inside the window with equal normalization shifts of NG and DG.

    That takes |g| above 4 with g near an axis and DG's mantissa near its
    top, so the channel scale is searched for with a generator of its own.
    """
    found = []
    for target in (4.25, 4.45):
        for step in range(400):
            rng = np.random.default_rng(step)
            name, s_words, c_words, mask = case_synthetic(
                rng, f"gain window, |g| {target}", 0, channel_bits=6 + step / 50, gain_bits=np.log2(target),
                w=0.05, noise=0.001, gain_phase=0.25)
            R, H, mg = ratio.memory_operands(s_words, c_words)
            trace = ratio.estimate_trace(R, H, mg, mask)
            if trace["g_shift"] == trace["d_shift"] and not trace["gain_range"]:
                found.append((name, s_words, c_words, mask))
                break
        else:
            sys.exit(f"no case inside the gain window with equal shifts at |g| {target}")
    return found


def main():
    out = Path(sys.argv[1])
    out.parent.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)
    found = cases(rng)

    # The estimate of a case with no used tone is the one before it. The
    # bench aborts each random case once with clear, at a different point of
    # the run, before it runs the case to the end.
    words = [len(found)]
    previous = 0
    names = []
    worst = 0.0
    flagged = {False: 0, True: 0}
    aborts = iter(range(20, 480, 65))
    for index, (name, s_words, c_words, mask) in enumerate(found):
        estimate, tones, gain_range = ratio.estimate_words(s_words, c_words, mask, previous)
        abort = next(aborts) if name.startswith("random") else 0
        words.append((abort << 32) | index)
        words.append(mask & ((1 << 64) - 1))
        words.append(mask >> 64)
        words += [w & ((1 << 64) - 1) for w in s_words]
        words += [w & ((1 << 64) - 1) for w in c_words]
        words.append((int(gain_range) << 41) | ((1 if tones == 0 else 0) << 40) | (tones << 32) | estimate)
        previous = estimate
        names.append(name)
        flagged[gain_range] += 1

        R, H, mg = ratio.memory_operands(s_words, c_words)
        reference, g = ratio.reference(R, H, mg, mask)
        fixed = complex(ratio.wrap(estimate >> 16, 16), ratio.wrap(estimate, 16)) / 32768
        error = abs(fixed - reference) if reference is not None else 0.0
        if name.startswith("packet"):
            worst = max(worst, error)
            if gain_range:
                sys.exit(f"case {index}: a packet of the chain model left the gain window")
        trace = ratio.estimate_trace(R, H, mg, mask)
        print(f"case {index:2d} {name:24s} tones {tones:2d} estimate {estimate:08x}"
              + (f" |g| {abs(g):8.3f} shifts {trace['g_shift'] - trace['d_shift']:+3d}" if g is not None else "")
              + (" gain range" if gain_range else "")
              + (f" float error {error:.2e}" if reference is not None and np.isfinite(error) else ""))
    assert len(words) == 1 + BLOCK * len(found)
    print(f"{flagged[True]} cases outside the gain window, {flagged[False]} inside")
    if not flagged[True] or not flagged[False]:
        sys.exit("the gain window needs cases on both sides")
    out.write_text("\n".join(f"{w:016x}" for w in words) + "\n")

    # every normalized divisor of the reciprocal, 2^17 to 2^18 - 1
    results = [ratio.reciprocal(d) for d in range(1 << 17, 1 << 18)]
    (out.parent / "reciprocals").write_text("\n".join(f"{r:04x}" for r in results) + "\n")
    (out.parent / "names").write_text("\n".join(names) + "\n")
    print(f"largest error from floating point on packets: {worst:.2e} (limit 2^-12 = {2 ** -12:.2e})")
    if worst > 2 ** -12:
        sys.exit("fixed-point estimate too far from floating point")


if __name__ == "__main__":
    main()
