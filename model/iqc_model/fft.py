"""Bit-exact 512-point training FFT (radix-2 DIF, in place, 24-bit words)."""

import math

import numpy as np

from .words import split

POINTS = 512
STAGES = 9
WORD_BITS = 24

QUARTER = np.array([math.floor(math.cos(2 * math.pi * n / POINTS) * 2**14 + 0.5)
                    for n in range(129)], dtype=np.int64)


def twiddle(e):
    """C(e) and Sn(e) for twiddle exponents e in 0..255 (scalar or array)."""
    e = np.asarray(e, dtype=np.int64)
    low = e <= 128
    cosine = np.where(low, QUARTER[np.minimum(e, 128)], -QUARTER[np.clip(256 - e, 0, 128)])
    sine = np.where(low, QUARTER[np.clip(128 - e, 0, 128)], QUARTER[np.clip(e - 128, 0, 128)])
    return cosine, sine


def bitrev9(value):
    """Reverse the nine low bits."""
    return int(f"{value & 0x1FF:09b}"[::-1], 2)


BITREV = np.array([bitrev9(a) for a in range(POINTS)])


def butterfly_stage(re, im, stage):
    """Run one stage in place on address-ordered arrays."""
    span = 256 >> stage
    address = np.arange(POINTS)
    top = address[(address % (2 * span)) < span]
    bottom = top + span
    cosine, sine = twiddle((top % span) << stage)

    x_re, x_im = re[top], im[top]
    y_re, y_im = re[bottom], im[bottom]
    d_re = x_re - y_re
    d_im = x_im - y_im

    re[top] = (x_re + y_re) >> 1
    im[top] = (x_im + y_im) >> 1
    re[bottom] = (d_re * cosine + d_im * sine + 2**14) >> 15
    im[bottom] = (d_im * cosine - d_re * sine + 2**14) >> 15

    limit = 1 << (WORD_BITS - 1)
    if np.any(np.abs(re) >= limit) or np.any(np.abs(im) >= limit):
        raise OverflowError(f"24-bit word overflow after stage {stage}")


def fft512_memory(words, stages=STAGES):
    """Memory contents by address after the given number of stages.

    words: 512 input words in time order (complex, (I, Q) pairs or (512, 2)).
    Returns (re, im) int64 arrays indexed by address.
    """
    re, im = split(words)
    re = re.astype(np.int64).copy()
    im = im.astype(np.int64).copy()
    if re.shape != (POINTS,):
        raise ValueError("fft512 takes 512 words")
    limit = 1 << (WORD_BITS - 1)
    if np.any(np.abs(re) >= limit) or np.any(np.abs(im) >= limit):
        raise ValueError("input word exceeds 24 bits")
    for stage in range(stages):
        butterfly_stage(re, im, stage)
    return re, im


def fft512(words):
    """Transform 512 time-ordered words and return (re, im) arrays in bin order.

    The result approximates numpy.fft.fft(x) / 512 within rounding.
    """
    re, im = fft512_memory(words)
    return re[BITREV], im[BITREV]


def fft512_complex(words):
    """fft512 as a complex array in bin order."""
    re, im = fft512(words)
    return re + 1j * im
