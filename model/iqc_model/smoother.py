"""Channel smoother over the 416 LTF tones, with the image factor mg."""

import numpy as np

from .tones import LTF_BIN, LTF_OF_STF, LTF_PRODUCT, LTF_SIGN, LTF_TONES, ltf_mask
from .words import saturate, wrap

TAPS = (1, 4, 6, 4, 1)


def hold(values, masked):
    """Held input: a masked tone repeats the tone before it, zero before tone 0."""
    held = np.empty_like(values)
    previous = 0
    for i, value in enumerate(values):
        if not masked[i]:
            previous = value
        held[i] = previous
    return held


def five_taps(held):
    """Weighted sum u(i-2) + 4u(i-1) + 6u(i) + 4u(i+1) + u(i+2) with repeated ends."""
    padded = np.concatenate([[held[0]] * 2, held, [held[-1]] * 2]).astype(np.int64)
    count = len(held)
    return sum(tap * padded[offset:offset + count] for offset, tap in enumerate(TAPS))


def smooth(bins, mask):
    """Smoothed channel and image factor.

    bins: (re, im) LTF spectrum in bin order, as fft512 returns it.
    mask: the 96-bit avoid mask (int).
    Returns (y_re, y_im, mg), each an int64 array over the 416 LTF tones.
    """
    masked = ltf_mask(mask)
    x_re = np.asarray(bins[0], dtype=np.int64)[LTF_BIN] * LTF_SIGN
    x_im = np.asarray(bins[1], dtype=np.int64)[LTF_BIN] * LTF_SIGN
    y_re = saturate((five_taps(hold(x_re, masked)) + 8) >> 4, 16)
    y_im = saturate((five_taps(hold(x_im, masked)) + 8) >> 4, 16)
    mg = five_taps(hold(LTF_PRODUCT.astype(np.int64), masked))
    return y_re, y_im, mg


def memory_c(y_re, y_im, mg):
    """The 256 words of memory C."""
    half = (np.asarray(wrap(y_re, 16)) & 0xFFFF) << 16 | (np.asarray(wrap(y_im, 16)) & 0xFFFF)
    words = []
    for j in range(LTF_TONES // 2):
        words.append((int(half[2 * j + 1]) << 32) | int(half[2 * j]))
    stf_mg = np.asarray(mg)[LTF_OF_STF]
    for j in range(48):
        words.append(((int(stf_mg[2 * j + 1]) & 0xFF) << 32) | (int(stf_mg[2 * j]) & 0xFF))
    return words
