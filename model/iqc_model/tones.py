"""Tone numbering and known training values of the 160 MHz legacy preamble."""

import numpy as np

CENTRES = (-224, -160, -96, -32, 32, 96, 160, 224)
STF_TONES = 96
LTF_TONES = 416
POINTS = 512

# 20 MHz legacy sequences, common factor sqrt(13/6) dropped
STF_20 = {-6: 1, -5: -1, -4: 1, -3: -1, -2: -1, -1: 1,
          1: -1, 2: -1, 3: 1, 4: 1, 5: 1, 6: 1}
LTF_20 = dict(zip(
    [l for l in range(-26, 27) if l != 0],
    [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
     1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]))


def rotation(k):
    """Duplicate rotation gamma(k) of the 160 MHz channel."""
    if k < -192:
        return 1
    if k < 0:
        return -1
    if k < 64:
        return 1
    return -1


def stf_k(t):
    """Frequency index of STF tone t."""
    subchannel, position = divmod(t, 12)
    offset = 4 * (position - 6) if position < 6 else 4 * (position - 5)
    return CENTRES[subchannel] + offset


def ltf_k(i):
    """Frequency index of LTF tone i."""
    subchannel, position = divmod(i, 52)
    offset = position - 26 if position < 26 else position - 25
    return CENTRES[subchannel] + offset


def ltf_mask_tone(i):
    """STF tone whose mask bit also masks LTF tone i."""
    subchannel, position = divmod(i, 52)
    offset = position - 26 if position < 26 else position - 25
    step = min(6, max(1, (abs(offset) + 2) // 4))
    if offset < 0:
        return 12 * subchannel + 6 - step
    return 12 * subchannel + 5 + step


def subchannel_offset(k):
    """Subchannel centre and offset of frequency index k."""
    centre = min(CENTRES, key=lambda c: abs(k - c))
    return centre, k - centre


def bin_of(k):
    """FFT bin of frequency index k."""
    return k % POINTS


# TABLES
STF_K = np.array([stf_k(t) for t in range(STF_TONES)])
LTF_K = np.array([ltf_k(i) for i in range(LTF_TONES)])
STF_BIN = STF_K % POINTS
LTF_BIN = LTF_K % POINTS
LTF_MASK_TONE = np.array([ltf_mask_tone(i) for i in range(LTF_TONES)])
LTF_OF_STF = np.array([int(np.nonzero(LTF_K == k)[0][0]) for k in STF_K])

STF_SIGN = np.array([rotation(k) * STF_20[subchannel_offset(k)[1] // 4] for k in STF_K])
LTF_SIGN = np.array([rotation(k) * LTF_20[subchannel_offset(k)[1]] for k in LTF_K])
LTF_PRODUCT = LTF_SIGN * LTF_SIGN[::-1]

STF_VALUE = STF_SIGN * (1 + 1j)   # S(k)
LTF_VALUE = LTF_SIGN.astype(float)  # Lt(k)


def sign_bits(values):
    """Integer with bit n set where values[n] is negative."""
    return sum(1 << n for n, v in enumerate(values) if v < 0)


def ltf_mask(stf_mask):
    """Expand a 96-bit STF mask (int) to a boolean array over the LTF tones."""
    bits = np.array([(stf_mask >> t) & 1 for t in range(STF_TONES)], dtype=bool)
    return bits[LTF_MASK_TONE]


def mask_bits(mask):
    """Boolean array over the 96 STF tones from an int mask."""
    return np.array([(mask >> t) & 1 for t in range(STF_TONES)], dtype=bool)


def mask_int(bits):
    """Int mask from a boolean array."""
    return sum(1 << n for n, b in enumerate(bits) if b)


def package_constants():
    """The sign-table localparams as they stand in iqc_pkg."""
    tables = [("STF_SIGN", 96, STF_SIGN),
              ("LTF_SIGN", 416, LTF_SIGN),
              ("LTF_PRODUCT_SIGN", 416, LTF_PRODUCT)]
    lines = []
    for name, width, values in tables:
        digits = (width + 3) // 4
        lines.append(f"  localparam logic [{width - 1}:0] {name} = "
                     f"{width}'h{sign_bits(values):0{digits}x};")
    return "\n".join(lines)


if __name__ == "__main__":
    print(package_constants())
