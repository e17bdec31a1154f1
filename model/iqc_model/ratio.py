"""Ratio estimator: the fixed-point arithmetic of iqc_ratio, bit for bit, and its floating-point formula."""

import numpy as np

from .tones import LTF_OF_STF, STF_SIGN, STF_TONES

# SELECTION CONSTANTS
# Radix-4 digit selection, in units of 1/16, indexed by the three divisor
# bits after the leading one.
SELECT_TWO = (12, 14, 15, 16, 18, 20, 20, 24)
SELECT_ONE = (4, 4, 4, 4, 6, 6, 8, 8)
SELECT_ZERO = (-4, -6, -6, -6, -6, -6, -8, -8)
SELECT_MINUS_ONE = (-13, -15, -16, -18, -20, -20, -22, -24)

RECIP_DIGITS = 8
RESIDUAL_BITS = 21
SHIFT_LIMIT = 20

# NORMALIZATION FLOOR
# B0 sums a tone only while its norm_shift is below the floor, that is with
# |D|^2 >= 2^(72 - floor). A0 has no floor.
REVISION_FLOOR = {"a0": None, "b0": 16}


# INTEGER HELPERS
def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """Clip to the signed range of `bits` bits."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sign_bits(value, bits):
    """Redundant sign bits of a signed `bits`-bit value, at most bits - 1."""
    count = 0
    while count < bits - 1 and (value >> (bits - 2 - count)) & 1 == (value >> (bits - 1)) & 1:
        count += 1
    return count


def pair_sign_bits(re, im, bits):
    """Shift that normalizes a complex pair: the smaller count of the two."""
    return min(sign_bits(re, bits), sign_bits(im, bits))


def leading_zeros(value, bits):
    """Leading zeros of an unsigned `bits`-bit value, at most bits - 1."""
    count = 0
    while count < bits - 1 and not (value >> (bits - 1 - count)) & 1:
        count += 1
    return count


def scale(value, shift, bits):
    """floor(value * 2^shift) saturated to `bits` bits."""
    shifted = value << shift if shift >= 0 else value >> -shift
    return saturate(shifted, bits)


# RECIPROCAL
def reciprocal(divisor):
    """Radix-4 digit recurrence for 2^32 / divisor, divisor 18 bits in [2^17, 2^18).

    The residual is kept in carry-save form exactly as in iqc_recip, because
    the selected digits depend on its top seven bits. Returns the 16-bit
    result of the on-the-fly conversion.
    """
    mask = (1 << RESIDUAL_BITS) - 1
    row = (divisor >> 14) & 7
    total = 1 << 16
    carry = 0
    quotient = 0
    for _ in range(RECIP_DIGITS):
        total4 = (total << 2) & mask
        carry4 = (carry << 2) & mask
        estimate = wrap((total4 >> 14) + (carry4 >> 14), 7)
        if estimate >= SELECT_TWO[row]:
            digit = 2
        elif estimate >= SELECT_ONE[row]:
            digit = 1
        elif estimate >= SELECT_ZERO[row]:
            digit = 0
        elif estimate >= SELECT_MINUS_ONE[row]:
            digit = -1
        else:
            digit = -2
        if digit > 0:
            multiple = ~(digit * divisor) & mask
            carry_in = 1
        else:
            multiple = (-digit * divisor) & mask
            carry_in = 0
        total, carry = (total4 ^ carry4 ^ multiple,
                        (((total4 & carry4) | (total4 & multiple) | (carry4 & multiple)) << 1
                         | carry_in) & mask)
        quotient = 4 * quotient + digit
    return quotient & 0xFFFF


# TONE CORE
def tone_core(n_re, n_im, d_re, d_im):
    """rho = N / D for a 22-bit numerator and a 36-bit denominator.

    Returns (rho_re, rho_im, norm_shift) with rho in 21 bits,
    rho = 2^28 N / D within the arithmetic's error.
    """
    shift = pair_sign_bits(d_re, d_im, 36)
    dn_re = (d_re << shift) >> 18
    dn_im = (d_im << shift) >> 18

    power = dn_re * dn_re + dn_im * dn_im
    if power >> 35:
        low = 0
    elif power >> 34:
        low = 1
    elif power >> 33:
        low = 2
    else:
        low = 3
    divisor = ((power << low) >> 18) & ((1 << 18) - 1)
    r = reciprocal(divisor)

    m_re = n_re * dn_re + n_im * dn_im
    m_im = n_im * dn_re - n_re * dn_im
    amount = shift + low - 24
    mt_re = scale(m_re, amount, 22)
    mt_im = scale(m_im, amount, 22)
    return (mt_re * r) >> 16, (mt_im * r) >> 16, 2 * shift + low


# GAIN WINDOW
def gain_outside(n_re, n_im, d_mant, g_shift, d_shift):
    """True when |g| = |NG| / DG lies outside 3.0 to 4.5, from the normalized gain sums.

    A packet without carrier offset has |g| = 2.5 sqrt(13/6), about 3.68.
    The magnitude of n is taken as max + 3/8 min of the ones' complement
    magnitudes of its components, top six bits each, which reads 2.8% low
    to 6.8% high, and d is cut to its top six bits. |NG| / DG is
    |n| / d 2^(4 - g_shift + d_shift), so only g_shift - d_shift from 0 to 2
    can reach the window, and scaled / e is |g| / 2.
    """
    a = ((n_re ^ (n_re >> 17)) & 0x1FFFF) >> 11
    b = ((n_im ^ (n_im >> 17)) & 0x1FFFF) >> 11
    magnitude = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)
    exponent = g_shift - d_shift
    if not 0 <= exponent <= 2:
        return True
    scaled = magnitude << (2 - exponent)
    e = d_mant >> 12
    low = e + (e >> 1)
    high = (e << 1) + (e >> 2)
    return scaled < low or scaled > high


# MEMORY READS
def tone_operands(R, H, mg):
    """Per STF tone: R, H(k), H(-k), mg, sigma(k), sigma(-k) as integers."""
    r_re, r_im = _parts(R)
    h_re, h_im = _parts(H)
    mg = [wrap(int(v), 6) for v in mg]
    tones = []
    for t in range(STF_TONES):
        i = int(LTF_OF_STF[t])
        mirror = 415 - i
        tones.append({
            "r": (wrap(r_re[t], 24), wrap(r_im[t], 24)),
            "h": (wrap(h_re[i], 16), wrap(h_im[i], 16)),
            "hm": (wrap(h_re[mirror], 16), wrap(h_im[mirror], 16)),
            "mg": mg[t],
            "s1": int(STF_SIGN[t]),
            "s2": int(STF_SIGN[STF_TONES - 1 - t]),
        })
    return tones


def _parts(values):
    if isinstance(values, np.ndarray) and not np.iscomplexobj(values) and values.ndim == 2:
        return [int(v) for v in values[:, 0]], [int(v) for v in values[:, 1]]
    re, im = [], []
    for v in values:
        if isinstance(v, (tuple, list)):
            re.append(int(v[0]))
            im.append(int(v[1]))
        else:
            re.append(int(round(complex(v).real)))
            im.append(int(round(complex(v).imag)))
    return re, im


def used_tones(mask):
    """Tones used by the estimator: neither the tone nor its mirror masked."""
    return [t for t in range(STF_TONES)
            if not (mask >> t) & 1 and not (mask >> (STF_TONES - 1 - t)) & 1]


def gain_product(tone, h):
    """P = S(k) H(k) from a tone's sign and a channel value."""
    s1 = tone["s1"]
    return s1 * (h[0] - h[1]), s1 * (h[0] + h[1])


# FIXED-POINT ESTIMATOR
def estimate_trace(R, H, mg, mask, w_previous=0j, norm_floor=None):
    """The fixed-point estimator with its intermediate values, for benches.

    With norm_floor, a tone whose norm_shift is not below it is left out of
    the ratio sums and the count, as in B0.
    """
    tones = tone_operands(R, H, mg)
    used = used_tones(mask)
    trace = {"used": used}

    # GAIN PASS
    ng_re = ng_im = dg = 0
    magnitude = 0
    for t in used:
        tone = tones[t]
        r_re, r_im = (saturate(v, 20) for v in tone["r"])
        p_re, p_im = gain_product(tone, tone["h"])
        ng_re += r_re * p_re + r_im * p_im
        ng_im += r_im * p_re - r_re * p_im
        dg += p_re * p_re + p_im * p_im
        for v in tone["h"]:
            magnitude |= (v ^ (v >> 15)) & 0x7FFF
    h_shift = leading_zeros(magnitude, 16) - 1 if magnitude else 15
    trace.update(ng=(ng_re, ng_im), dg=dg, h_shift=h_shift)

    # GAIN SETUP
    g_shift = pair_sign_bits(ng_re, ng_im, 44)
    n_re = (ng_re << g_shift) >> 26
    n_im = (ng_im << g_shift) >> 26
    d_shift = leading_zeros(dg, 40)
    d_mant = (dg << d_shift) >> 22
    phi_re, phi_im, _ = tone_core(n_re, -n_im, n_re << 12, n_im << 12)
    phi_re = saturate(phi_re, 18)
    phi_im = saturate(phi_im, 18)
    gq_re, gq_im, _ = tone_core(d_mant, 0, n_re << 12, n_im << 12)
    q_shift = pair_sign_bits(gq_re, gq_im, 21)
    q_re = (gq_re << q_shift) >> 4
    q_im = (gq_im << q_shift) >> 4
    r_shift = max(-SHIFT_LIMIT, min(SHIFT_LIMIT, h_shift + g_shift - d_shift - q_shift + 2))
    phi_sum = phi_re + phi_im
    phi_dif = phi_im - phi_re
    outside = gain_outside(n_re, n_im, d_mant, g_shift, d_shift)
    trace.update(g_shift=g_shift, n=(n_re, n_im), d_shift=d_shift, d_mant=d_mant,
                 phi=(phi_re, phi_im), q_fix=(gq_re, gq_im), q_shift=q_shift,
                 q=(q_re, q_im), r_shift=r_shift, gain_outside=outside)

    # RATIO PASS
    total_re = total_im = 0
    count = 0
    rho = []
    left_out = []
    for t in used:
        tone = tones[t]
        s1, s2 = tone["s1"], tone["s2"]
        rs_re = scale(saturate(tone["r"][0], 20), r_shift, 21)
        rs_im = scale(saturate(tone["r"][1], 20), r_shift, 21)
        h = (tone["h"][0] << h_shift, tone["h"][1] << h_shift)
        hm_re, hm_im = tone["hm"][0] << h_shift, tone["hm"][1] << h_shift
        p_re, p_im = gain_product(tone, h)
        a_re = s2 * phi_sum - s1 * (tone["mg"] << 12)
        a_im = s2 * phi_dif - s1 * (tone["mg"] << 12)
        d_re = a_re * hm_re + a_im * hm_im
        d_im = a_im * hm_re - a_re * hm_im
        n_re_t = saturate(((rs_re * q_re - rs_im * q_im) >> 14) - (p_re << 4), 22)
        n_im_t = saturate(((rs_re * q_im + rs_im * q_re) >> 14) - (p_im << 4), 22)
        rho_re, rho_im, norm = tone_core(n_re_t, n_im_t, d_re, d_im)
        rho.append((t, rho_re, rho_im, norm))
        if norm_floor is not None and norm >= norm_floor:
            left_out.append(t)
            continue
        total_re += rho_re
        total_im += rho_im
        count += 1
    trace.update(rho=rho, total=(total_re, total_im), left_out=left_out)

    # MEAN
    if count == 0:
        trace.update(w=complex(w_previous), tones=0, no_tone=True, gain_range=False)
        return trace
    mean_re, mean_im, _ = tone_core(saturate(total_re >> 2, 22), saturate(total_im >> 2, 22), count << 26, 0)
    w_re = saturate((mean_re + 1) >> 1, 16)
    w_im = saturate((mean_im + 1) >> 1, 16)
    trace.update(mean=(mean_re, mean_im), w=complex(w_re, w_im), tones=count, no_tone=False,
                 gain_range=outside)
    return trace


def estimate(R, H, mg, mask, w_previous=0j, norm_floor=None):
    """Fixed-point coefficient estimate of one packet.

    R: the 96 STF tones read from S, complex integers (24-bit I and Q).
    H: the 416 smoothed LTF tones read from C, complex integers (16-bit).
    mg: the 96 image factors at the STF tones, integers -16 to 16.
    mask: the 96-bit avoid mask, bit t for tone t.
    w_previous: the coefficient before the packet, as a complex integer in
    units of 2^-15 (I and Q of the estimate word).
    Returns (w, tones_used, no_tone, gain_range), w in the units of
    w_previous. With no tone used, w is w_previous and no_tone is True. With
    gain_range True the estimate is formed as usual, and the chain discards it.
    norm_floor is the B0 floor on norm_shift, None for A0. A packet whose
    tones all lie below the floor ends as one with no tone used.
    """
    trace = estimate_trace(R, H, mg, mask, w_previous, norm_floor)
    return trace["w"], trace["tones"], trace["no_tone"], trace["gain_range"]


def memory_operands(s_words, c_words):
    """R, H and mg from the 96 words of S and the 256 words of C."""
    R = [complex(wrap(int(w) >> 32, 24), wrap(int(w), 24)) for w in s_words[:STF_TONES]]
    H = []
    for word in c_words[:208]:
        for half in (int(word) & 0xFFFFFFFF, int(word) >> 32):
            H.append(complex(wrap(half >> 16, 16), wrap(half, 16)))
    mg = []
    for word in c_words[208:256]:
        mg.append(wrap(int(word), 8))
        mg.append(wrap(int(word) >> 32, 8))
    return R, H, mg


def estimate_words(s_words, c_words, mask, previous=0, norm_floor=None):
    """Estimate from memory images: returns (estimate word, tones used, gain_range).

    previous is the 32-bit estimate word before the packet, which is
    returned unchanged when no tone is used.
    """
    R, H, mg = memory_operands(s_words, c_words)
    w_previous = complex(wrap(previous >> 16, 16), wrap(previous, 16))
    w, tones, _, gain_range = estimate(R, H, mg, mask, w_previous, norm_floor)
    word = ((int(w.real) & 0xFFFF) << 16) | (int(w.imag) & 0xFFFF)
    return word, tones, gain_range


# FLOATING-POINT REFERENCE
def reference(R, H, mg, mask):
    """The same formula in floating point: returns (w, g), w None with no tone."""
    tones = tone_operands(R, H, mg)
    used = used_tones(mask)
    if not used:
        return None, None
    r = np.array([complex(*tones[t]["r"]) for t in used])
    h = np.array([complex(*tones[t]["h"]) for t in used])
    hm = np.array([complex(*tones[t]["hm"]) for t in used])
    s = np.array([tones[t]["s1"] for t in used]) * (1 + 1j)
    sm = np.array([tones[t]["s2"] for t in used]) * (1 + 1j)
    m = np.array([tones[t]["mg"] for t in used]) / 16.0
    model = s * h
    g = np.sum(r * np.conj(model)) / np.sum(np.abs(model) ** 2)
    with np.errstate(divide="ignore", invalid="ignore"):
        rho = (r - g * model) / ((np.conj(g) * np.conj(sm) - g * m * s) * np.conj(hm))
        w = complex(np.mean(rho))
    return w, complex(g)
