"""Packing of complex integers into sample and memory words."""

import numpy as np


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def saturate(value, bits):
    """Clip to the signed range of `bits` bits."""
    return np.clip(np.asarray(value, dtype=np.int64), -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def split(words):
    """I and Q arrays from complex values, (I, Q) pairs or an (N, 2) array."""
    array = np.asarray(words)
    if np.iscomplexobj(array):
        return np.rint(array.real).astype(np.int64), np.rint(array.imag).astype(np.int64)
    array = array.astype(np.int64)
    return array[..., 0], array[..., 1]


def sample_word(i, q):
    """32-bit sample word, I in [31:16] and Q in [15:0]."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def sample_parts(word):
    """I and Q of a 32-bit sample word."""
    word = np.asarray(word, dtype=np.int64)
    return wrap(word >> 16, 16), wrap(word, 16)


def memory_word(i, q):
    """64-bit memory word, I sign-extended in [63:32] and Q in [31:0]."""
    return ((int(i) & 0xFFFFFFFF) << 32) | (int(q) & 0xFFFFFFFF)


def memory_parts(word):
    """I and Q of a 64-bit memory word."""
    i = (word >> 32) & 0xFFFFFFFF
    q = word & 0xFFFFFFFF
    return int(wrap(i, 32)), int(wrap(q, 32))
