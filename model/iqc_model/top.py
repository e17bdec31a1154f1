"""Eight chains under the sequencer and the vote, packet by packet."""

import numpy as np

from . import chain
from .vote import vote

CHAINS = 8
STF_SAMPLES = 640
LTF_SAMPLES = 1024
FIRST_LTF = 1024
LAST_LTF = 1536
# Core cycles from the last LTF sample until every chain is done, at most, and
# the least spacing of valid samples in core cycles.
BUSY_CYCLES = 4032
SAMPLE_CYCLES = 7
# Samples from the LTF mark until every chain is done, at most: 1,024 LTF samples
# and 4,032 cycles at the least spacing. Marks in that window are ignored. At a
# wider spacing the window ends earlier, which sequence() models when given the
# spacing.
BUSY_SAMPLES = LTF_SAMPLES + BUSY_CYCLES // SAMPLE_CYCLES


def ltf_offset_accepted(offset):
    """True when an LTF mark this many samples after the detect mark is accepted."""
    return FIRST_LTF <= offset <= LAST_LTF and (offset - FIRST_LTF) % 128 == 0


def busy_ends(length, gaps):
    """First sample after each LTF mark at which marks are taken again, by cycles.

    gaps is the repeating pattern of core cycles from one valid sample to the
    next, starting at sample 0. Returns a function of the LTF mark's sample
    that gives the first sample more than BUSY_CYCLES cycles after the last
    LTF sample.
    """
    if not gaps or min(gaps) < 1:
        raise ValueError(f"gaps {gaps}: every spacing must be at least one cycle")
    spacing = np.resize(np.asarray(gaps, dtype=np.int64), length + LTF_SAMPLES)
    edges = np.concatenate([[0], np.cumsum(spacing)])

    def busy_until(ltf_at):
        last = ltf_at + LTF_SAMPLES - 1
        return int(np.searchsorted(edges, edges[last] + BUSY_CYCLES, side="right"))
    return busy_until


def sequence(detect, ltf, gaps=None):
    """Walk the timing flags sample by sample.

    Returns the packet outcomes in order, each a dict with `kind` ("done" or
    "abort"), `detect` (sample of the detect mark in force), `ltf` (sample of
    the accepted LTF mark) or `at` (sample where the abort happens) and
    `reason`. Restarts by a new detect mark are listed in `restarts`.

    Without gaps the busy window after an accepted LTF mark is BUSY_SAMPLES,
    its length at the least spacing. With gaps, the repeating pattern of core
    cycles between valid samples, it ends at the first sample more than
    BUSY_CYCLES cycles after the last LTF sample, as a sequencer that waits
    for the chains sees it.
    """
    busy_until_of = busy_ends(len(detect), gaps) if gaps is not None else None
    events = []
    state = "idle"
    detect_at = None
    restarts = []
    busy_until = -1
    for n in range(len(detect)):
        if state == "busy" and n >= busy_until:
            state = "idle"

        if state == "idle":
            if detect[n]:
                state = "training"
                detect_at = n
            continue

        if state == "busy":
            continue

        offset = n - detect_at
        if ltf[n]:
            if ltf_offset_accepted(offset):
                events.append({"kind": "done", "detect": detect_at, "ltf": n, "restarts": restarts})
                state = "busy"
                busy_until = busy_until_of(n) if busy_until_of else n + BUSY_SAMPLES
            else:
                reason = "early" if offset < FIRST_LTF else "misplaced"
                events.append({"kind": "abort", "detect": detect_at, "at": n, "reason": reason,
                               "restarts": restarts})
                state = "idle"
            restarts = []
        elif detect[n]:
            restarts.append(detect_at)
            detect_at = n
        elif offset >= LAST_LTF:
            events.append({"kind": "abort", "detect": detect_at, "at": n, "reason": "timeout",
                           "restarts": restarts})
            state = "idle"
            restarts = []
    return events


class Top:
    """Register state of the top and its chains across packets."""

    def __init__(self, threshold=0x400, vote_threshold=2, estimator=None, refit=False, norm_floor=None):
        self.threshold = threshold
        self.vote_threshold = vote_threshold
        self.estimator = estimator
        self.refit = refit
        self.norm_floor = norm_floor
        self.words = [0] * CHAINS
        self.tones = [0] * CHAINS
        self.peak_maps = [0] * CHAINS
        self.mask = 0

    def packet(self, samples, detect_at, ltf_at):
        """Train all chains on one accepted packet and update the registers."""
        stf = [chain.stf_stage(samples[c][detect_at:detect_at + STF_SAMPLES], self.threshold)
               for c in range(CHAINS)]
        self.peak_maps = [result["peak_map"] for result in stf]
        self.mask = vote(self.peak_maps, self.vote_threshold)

        results = []
        for c in range(CHAINS):
            ltf = chain.ltf_stage(samples[c][ltf_at:ltf_at + LTF_SAMPLES], self.mask)
            result = chain.estimate(stf[c], ltf, self.mask, self.estimator, self.refit,
                                    norm_floor=self.norm_floor)
            result.update({"stf": stf[c], "ltf": ltf})
            if not result["no_tone"] and not result["gain_range"]:
                self.words[c] = result["word"]
                self.tones[c] = result["tones"]
            results.append(result)
        return results

    def state(self):
        return {"words": list(self.words), "tones": list(self.tones),
                "peak_maps": list(self.peak_maps), "mask": self.mask}

    def run(self, stream):
        """Process a whole stream; returns one outcome per packet with the state after it.

        flags holds bit 0 for no tone used, bit 1 for an aborted packet, and
        bit 8 + c for chain c's gain window.
        """
        samples = [np.asarray(s) for s in stream.samples]
        outcomes = []
        for event in sequence(stream.detect, stream.ltf):
            if event["kind"] == "done":
                results = self.packet(samples, event["detect"], event["ltf"])
                no_tone = any(result["no_tone"] for result in results)
                flags = 1 if no_tone else 0
                for c, result in enumerate(results):
                    flags |= int(result["gain_range"]) << (8 + c)
            else:
                results = None
                flags = 2
            outcomes.append({"event": event, "results": results, "flags": flags, **self.state()})
        return outcomes
