"""Short-training averager and the FFT load of both training fields."""

import numpy as np

from .words import split, wrap

PERIOD = 128
PERIODS = 5
SUM_BITS = 19


def average_stf(samples):
    """Sum STF samples n = 0..639 by n mod 128.

    samples: 640 complex integer samples (or (I, Q) pairs) from the STF mark.
    Returns (re, im) int64 arrays of the 128 sums, as memory A holds them.
    """
    re, im = split(samples)
    if re.shape[0] != PERIOD * PERIODS:
        raise ValueError("average_stf takes 640 samples")
    return re.reshape(PERIODS, PERIOD).sum(axis=0), im.reshape(PERIODS, PERIOD).sum(axis=0)


def stf_load(sums):
    """The 512 FFT input words from the 128 sums, each repeated at +128, +256, +384."""
    re, im = sums
    return np.tile(re, 4), np.tile(im, 4)


def ltf_load(samples):
    """The 512 FFT input words from LTF samples n = 0..1023 (symbol 1 plus symbol 2)."""
    re, im = split(samples)
    if re.shape[0] != 1024:
        raise ValueError("ltf_load takes 1024 samples")
    return re[:512] + re[512:], im[:512] + im[512:]


def stf_words(samples):
    """FFT input words as (512, 2) array for an STF capture of 640 samples."""
    re, im = stf_load(average_stf(samples))
    return np.stack([re, im], axis=1)


def ltf_words(samples):
    """FFT input words as (512, 2) array for an LTF capture of 1024 samples."""
    re, im = ltf_load(samples)
    return np.stack([re, im], axis=1)


def memory_a(sums):
    """Memory A words after period 3 or 4: I sum in [63:32], Q sum in [31:0]."""
    re, im = sums
    return [((int(i) & 0xFFFFFFFF) << 32) | (int(q) & 0xFFFFFFFF)
            for i, q in zip(wrap(re, 32), wrap(im, 32))]
