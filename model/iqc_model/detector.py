"""Jammer detector: STF tones into S, tone power and peak map."""

import numpy as np

from .tones import STF_BIN, mask_int
from .words import memory_word


def tone_power(re, im):
    """pow(t) from the top 16 bits of each 24-bit component."""
    re = np.asarray(re, dtype=np.int64) >> 8
    im = np.asarray(im, dtype=np.int64) >> 8
    return re * re + im * im


def detect(bins, threshold):
    """Detector results for an STF spectrum.

    bins: (re, im) arrays in bin order, as fft512 returns them.
    threshold: DET_THRESHOLD.
    Returns a dict with the 96 tones (re, im), their power, the 64-bit
    S words, the pending peak map (int, bit t = tone t) and peak_any.
    """
    re = np.asarray(bins[0], dtype=np.int64)[STF_BIN]
    im = np.asarray(bins[1], dtype=np.int64)[STF_BIN]
    power = tone_power(re, im)
    peaks = power > threshold
    peak_map = mask_int(peaks)
    return {
        "re": re,
        "im": im,
        "power": power,
        "s_words": [memory_word(i, q) for i, q in zip(re, im)],
        "peak_map": peak_map,
        "peak_any": int(peak_map != 0),
    }
