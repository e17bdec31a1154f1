"""Image compensator z = r - w conj(r) in the RTL arithmetic."""

import numpy as np

from .words import sample_parts, sample_word, saturate


def compensate_iq(a, b, w_i, w_q):
    """Corrected (I, Q) for sample components a, b and coefficient parts w_i, w_q."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    w_i = np.asarray(w_i, dtype=np.int64)
    w_q = np.asarray(w_q, dtype=np.int64)
    image_i = (w_i * a + w_q * b + 2**14) >> 15
    image_q = (w_q * a - w_i * b + 2**14) >> 15
    return saturate(a - image_i, 16), saturate(b - image_q, 16)


def compensate(r, w):
    """Corrected 32-bit sample word(s) z for sample word(s) r and coefficient word w."""
    a, b = sample_parts(r)
    w_i, w_q = sample_parts(w)
    z_i, z_q = compensate_iq(a, b, w_i, w_q)
    result = sample_word(z_i, z_q)
    return int(result) if np.ndim(result) == 0 else result


def coefficient_word(w):
    """32-bit coefficient word of complex w, rounded to 15 fractional bits and saturated."""
    i = int(saturate(np.rint(w.real * 2**15), 16))
    q = int(saturate(np.rint(w.imag * 2**15), 16))
    return int(sample_word(i, q))


def coefficient_value(word):
    """Complex value of a 32-bit coefficient word."""
    i, q = sample_parts(word)
    return complex(int(i), int(q)) / 2**15
