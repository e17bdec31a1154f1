"""One chain's training: averaging, both transforms, detector, smoother and ratio."""

import numpy as np

from . import averager, detector, smoother
from .compensator import coefficient_value, coefficient_word
from .fft import fft512
from .tones import LTF_OF_STF, STF_VALUE, mask_bits

try:
    from . import ratio as fixed_ratio
except ImportError:
    fixed_ratio = None

# Estimator used when none is named: the fixed-point one once it exists
DEFAULT_ESTIMATOR = "fixed" if fixed_ratio is not None else "float"


def stf_stage(samples, threshold):
    """Detector results for the 640 samples from the STF mark."""
    spectrum = fft512(averager.stf_words(samples))
    result = detector.detect(spectrum, threshold)
    result["spectrum"] = spectrum
    return result


def ltf_stage(samples, mask):
    """Smoother results for the 1,024 samples from the LTF mark."""
    spectrum = fft512(averager.ltf_words(samples))
    y_re, y_im, mg = smoother.smooth(spectrum, mask)
    return {"spectrum": spectrum, "y": y_re + 1j * y_im, "y_re": y_re, "y_im": y_im, "mg": mg,
            "c_words": smoother.memory_c(y_re, y_im, mg)}


def used_tones(mask):
    """Boolean array of the STF tones used for a mask: neither the tone nor its mirror masked."""
    masked = mask_bits(mask)
    return ~masked & ~masked[::-1]


def tone_terms(stf, ltf):
    """R, S, H(k), H(-k), m and S(-k) at the 96 STF tones."""
    r = stf["re"] + 1j * stf["im"]
    h = ltf["y"][LTF_OF_STF]
    return {
        "R": r.astype(complex),
        "S": STF_VALUE,
        "S_mirror": STF_VALUE[::-1],
        "H": h,
        "H_mirror": h[::-1],
        "m": ltf["mg"][LTF_OF_STF] / 16.0,
    }


def ratio_float(terms, used, refit=False, limit=None):
    """Floating-point ratio estimator.

    Returns (w, g, rho) with rho over the used tones. With refit, g is fitted
    again after removing the image of the first estimate, and w recomputed.
    With a limit, tones whose |rho| exceeds it are left out of the mean (a
    candidate change, not in the A0 arithmetic).
    """
    # A tone with H(-k) exactly zero has no ratio, so it is left out here
    used = used & (terms["H_mirror"] != 0)
    R, S, H = terms["R"][used], terms["S"][used], terms["H"][used]
    S_m, H_m, m = terms["S_mirror"][used], terms["H_mirror"][used], terms["m"][used]
    model = S * H
    g = np.sum(R * np.conj(model)) / np.sum(np.abs(model) ** 2)
    rho = (R - g * model) / ((np.conj(g) * np.conj(S_m) - g * m * S) * np.conj(H_m))
    w = mean_ratio(rho, limit)
    if refit:
        image = w * np.conj(g) * np.conj(S_m) * np.conj(H_m)
        g = np.sum((R - image) * np.conj(model)) / np.sum(np.abs(model) ** 2)
        rho = (R - g * model) / ((np.conj(g) * np.conj(S_m) - g * m * S) * np.conj(H_m))
        w = mean_ratio(rho, limit)
    return w, g, rho


def mean_ratio(rho, limit):
    if limit is None:
        return np.mean(rho)
    kept = rho[np.abs(rho) <= limit]
    return np.mean(kept) if len(kept) else 0j


def estimate(stf, ltf, mask, estimator=None, refit=False, limit=None, norm_floor=None):
    """Coefficient the chain writes for one packet.

    Returns a dict with `word` (32-bit, None when no tone is used), `w`
    (its value), `tones`, `no_tone` and `gain_range`. With `gain_range` the
    fixed-point estimator found |g| outside its window, and the chain keeps
    its coefficient instead of `word`. The floating-point estimator has no
    such check. norm_floor is the B0 floor of the fixed-point estimator
    (None for A0); a packet whose tones all lie below it counts as one with
    no tone used.
    """
    estimator = estimator or DEFAULT_ESTIMATOR
    if norm_floor is not None and estimator != "fixed":
        raise ValueError("the normalization floor needs the fixed-point estimator")
    used = used_tones(mask)
    tones = int(np.count_nonzero(used))
    if tones == 0:
        return {"word": None, "w": None, "tones": 0, "no_tone": True, "gain_range": False,
                "estimator": estimator}

    if estimator == "fixed":
        if fixed_ratio is None:
            raise RuntimeError("fixed-point ratio estimator not available")
        word, tones, gain_range = fixed_ratio.estimate_words(stf["s_words"], ltf["c_words"], mask,
                                                             norm_floor=norm_floor)
        if tones == 0:
            return {"word": None, "w": None, "tones": 0, "no_tone": True, "gain_range": False,
                    "estimator": estimator}
        return {"word": word, "w": coefficient_value(word), "tones": tones, "no_tone": False,
                "gain_range": gain_range, "estimator": estimator}

    w, g, rho = ratio_float(tone_terms(stf, ltf), used, refit=refit, limit=limit)
    word = coefficient_word(w)
    return {"word": word, "w": coefficient_value(word), "w_float": w, "g": g, "tones": tones,
            "no_tone": False, "gain_range": False, "estimator": estimator}


def train(samples, detect_index, ltf_index, threshold, mask_of, estimator=None, refit=False,
          limit=None, norm_floor=None):
    """Whole training of one chain on its own stream.

    mask_of is called with this chain's pending peak map and returns the
    avoid mask, so that a single chain can be run without the top.
    """
    stf = stf_stage(samples[detect_index:detect_index + 640], threshold)
    mask = mask_of(stf["peak_map"])
    ltf = ltf_stage(samples[ltf_index:ltf_index + 1024], mask)
    result = estimate(stf, ltf, mask, estimator, refit, limit, norm_floor)
    result.update({"stf": stf, "ltf": ltf, "mask": mask})
    return result
