"""Jammer vote over the eight committed peak maps."""

from .tones import STF_TONES


def mirror(mask):
    """Mask with tone t moved to tone 95 - t."""
    return sum(1 << (STF_TONES - 1 - t) for t in range(STF_TONES) if (mask >> t) & 1)


def vote(peak_maps, threshold):
    """Avoid mask: tones counted at least `threshold` times, plus their mirrors.

    A threshold of 0 masks every tone.
    """
    counted = 0
    for t in range(STF_TONES):
        count = sum((peak_map >> t) & 1 for peak_map in peak_maps)
        if count >= threshold:
            counted |= 1 << t
    return counted | mirror(counted)
