#!/usr/bin/env python3
"""Residual image of the estimator over imbalance, noise, level, jammers and carrier offset."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from iqc_model import chain, packet, ratio
from iqc_model.packet import ChainImpairment, Jammer
from iqc_model.tones import STF_K
from iqc_model.vote import vote

THRESHOLD = 0x400
GAP = 100
RANGE_HZ = 20e3


def estimators():
    return ["float", "fixed"] if chain.fixed_ratio is not None else ["float"]


def table(headers, rows):
    """reStructuredText simple table."""
    cells = [[str(h) for h in headers]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


class Trial:
    """One chain, one packet, every estimator on the same samples."""

    def __init__(self, rng, gain_db=1.0, phase_deg=10.0, snr_db=30.0, level_dbfs=-15.0,
                 cfo_hz=None, jammers=(), taps=4, channel=None):
        self.rng = rng
        self.gain_db, self.phase_deg, self.snr_db = gain_db, phase_deg, snr_db
        if channel is None:
            channel = packet.random_channel(rng, taps=taps) if taps > 1 else np.ones(1, dtype=complex)
        self.impairment = ChainImpairment(
            gain_db=gain_db, phase_deg=phase_deg, snr_db=snr_db, level_dbfs=level_dbfs,
            channel=channel, jammers=list(jammers))
        self.cfo_hz = rng.uniform(-RANGE_HZ, RANGE_HZ) if cfo_hz is None else cfo_hz
        self.samples, _ = packet.receive(packet.preamble(0, rng), self.impairment, self.cfo_hz, GAP, rng)
        self.alpha, self.beta = packet.imbalance(gain_db, phase_deg)

    def run(self, estimator="float", threshold=THRESHOLD, avoid=True, refit=False, limit=None):
        def mask_of(peaks):
            return vote([peaks], 1) if avoid else 0
        result = chain.train(self.samples, GAP + 256, GAP + packet.LTF_START, threshold, mask_of,
                             estimator=estimator, refit=refit, limit=limit)
        w = result["w_float"] if estimator == "float" and result["w"] is not None else result["w"]
        result["irr"] = -np.inf if w is None else packet.image_rejection(self.alpha, self.beta, w)
        result["error"] = None if w is None else w - self.beta / np.conj(self.alpha)
        return result

    def before(self):
        return packet.image_rejection(self.alpha, self.beta, 0)


def summary(values):
    values = np.asarray(values)
    return f"{np.median(values):.1f}", f"{np.percentile(values, 10):.1f}"


def irr_columns(trials, **options):
    columns = []
    for estimator in estimators():
        columns += summary([trial.run(estimator, **options)["irr"] for trial in trials])
    return columns


def irr_headers():
    headers = []
    for estimator in estimators():
        headers += [f"{estimator} median", f"{estimator} 10%"]
    return headers


# SWEEPS
def sweep_imbalance(rng, count):
    rows = []
    for gain in (0.25, 0.75, 1.5):
        for phase in (1.0, 5.0, 15.0):
            trials = [Trial(rng, gain_db=gain, phase_deg=phase) for _ in range(count)]
            rows.append([gain, phase, f"{trials[0].before():.1f}"] + irr_columns(trials))
    return table(["gain dB", "phase deg", "before dB"] + irr_headers(), rows)


def sweep_snr(rng, count):
    rows = []
    for snr in (15, 20, 25, 30, 35, 40):
        trials = [Trial(rng, snr_db=snr) for _ in range(count)]
        rows.append([snr] + irr_columns(trials))
    return table(["SNR dB"] + irr_headers(), rows)


def sweep_level(rng, count):
    rows = []
    for level in (-25, -20, -15, -10):
        trials = [Trial(rng, level_dbfs=level, snr_db=35) for _ in range(count)]
        results = [trial.run() for trial in trials]
        r_max = max(np.abs(np.concatenate([r["stf"]["re"], r["stf"]["im"]])).max() for r in results)
        h_max = max(np.abs(np.concatenate([r["ltf"]["y_re"], r["ltf"]["y_im"]])).max() for r in results)
        h_rms = np.sqrt(np.mean([np.mean(np.abs(r["ltf"]["y"]) ** 2) for r in results]))
        rows.append([level, r_max, h_max, f"{h_rms:.0f}"] + irr_columns(trials))
    return table(["level dBFS", "max R part", "max H part", "rms H"] + irr_headers(), rows)


def sweep_cfo(rng, count):
    rows = []
    for cfo in (0, 5e3, 10e3, 20e3, 50e3, 100e3, 200e3):
        trials = [Trial(rng, cfo_hz=cfo * rng.choice([-1, 1])) for _ in range(count)]
        rows.append([f"{cfo / 1e3:.0f}"] + irr_columns(trials))
    return table(["offset kHz"] + irr_headers(), rows)


def sweep_refit(rng, count):
    rows = []
    for label, taps, snr, cfo in (("flat, 40 dB", 1, 40, 0.0), ("multipath, 40 dB", 4, 40, 0.0),
                                  ("multipath, 40 dB, 20 kHz", 4, 40, 20e3),
                                  ("multipath, 25 dB", 4, 25, None)):
        trials = [Trial(rng, gain_db=1.5, phase_deg=15.0, snr_db=snr, taps=taps, cfo_hz=cfo)
                  for _ in range(count)]
        row = [label]
        for refit in (False, True):
            errors = np.array([trial.run(refit=refit)["error"] for trial in trials])
            w = trials[0].beta / np.conj(trials[0].alpha)
            bias = np.abs(np.mean(errors)) / np.abs(w)
            irr = np.array([trial.run(refit=refit)["irr"] for trial in trials])
            row += [f"{20 * np.log10(bias):.1f}", f"{np.median(irr):.1f}"]
        rows.append(row)
    return table(["channel", "bias dB", "median dB", "bias dB refit", "median dB refit"], rows)


def jammer_frequency(rng, on_tone):
    t = rng.integers(0, 96)
    if on_tone:
        return STF_K[t] * packet.RATE / 512
    return rng.uniform(-75e6, 75e6)


def sweep_jammer(rng, count):
    rows = []
    for on_tone in (True, False):
        for sjr in (0, -5, -10, -15):
            trials = [Trial(rng, jammers=[Jammer(jammer_frequency(rng, on_tone), sjr, rng.uniform(0, 6.3))])
                      for _ in range(count)]
            avoided = [trial.run() for trial in trials]
            plain = [trial.run(avoid=False)["irr"] for trial in trials]
            masked = np.mean([96 - r["tones"] for r in avoided])
            rows.append(["tone" if on_tone else "any", sjr, f"{masked:.1f}",
                         *summary(plain), *summary([r["irr"] for r in avoided])])
    return table(["jammer", "SJR dB", "masked", "no avoid median", "no avoid 10%",
                  "avoid median", "avoid 10%"], rows)


def sweep_detector(rng, count):
    """Signal tones and on-tone jammers over DET_THRESHOLD, in percent."""
    thresholds = (0x200, 0x300, 0x400, 0x600, 0x800)
    rows = []
    for level in (-25, -20, -15, -10):
        signal = np.array([Trial(rng, level_dbfs=level, snr_db=25).run()["stf"]["power"]
                           for _ in range(count)])
        jammed = {}
        for sjr in (0, -15):
            jammed[sjr] = np.array([
                Trial(rng, level_dbfs=level, jammers=[Jammer(jammer_frequency(rng, True), sjr, rng.uniform(0, 6.3))])
                .run(threshold=2**32)["stf"]["power"].max() for _ in range(count)])
        for threshold in thresholds:
            rows.append([level, f"0x{threshold:x}", f"{np.max(signal):.0f}",
                         f"{np.mean(signal > threshold) * 100:.2f}",
                         f"{np.mean(jammed[0] > threshold) * 100:.0f}",
                         f"{np.mean(jammed[-15] > threshold) * 100:.0f}"])
    return table(["level dBFS", "threshold", "signal max", "signal tones over %",
                  "jammer SJR 0 found %", "jammer SJR -15 found %"], rows)


def sweep_offset(rng, count):
    """Jammer at SJR -10 dB moved off the STF tone grid."""
    rows = []
    for delta in (0.0, 0.05, 0.1, 0.2, 0.3, 0.4, 0.5):
        trials = []
        for _ in range(count):
            k = STF_K[rng.integers(0, 96)] + 4 * delta
            trials.append(Trial(rng, jammers=[Jammer(k * packet.RATE / 512, -10, rng.uniform(0, 6.3))]))
        avoided = [trial.run() for trial in trials]
        masked = np.mean([96 - r["tones"] for r in avoided])
        rows.append([delta, f"{masked:.1f}", *summary([trial.run(avoid=False)["irr"] for trial in trials]),
                     *summary([r["irr"] for r in avoided]),
                     *summary([trial.run(limit=0.5)["irr"] for trial in trials])])
    return table(["offset", "masked", "no avoid median", "no avoid 10%", "avoid median", "avoid 10%",
                  "limit median", "limit 10%"], rows)


def gain_magnitude(result):
    """|g| = |NG| / DG of the fixed-point gain pass."""
    R, H, mg = ratio.memory_operands(list(result["stf"]["s_words"]), list(result["ltf"]["c_words"]))
    trace = ratio.estimate_trace(R, H, mg, result["mask"])
    return abs(complex(*trace["ng"])) / trace["dg"] if trace["dg"] else 0.0


def kept_rejection(rng, trial, count):
    """Rejection with the gain window: a flagged packet keeps the coefficient of a packet in range."""
    previous = Trial(rng, gain_db=trial.gain_db, phase_deg=trial.phase_deg, snr_db=trial.snr_db).run("fixed")
    result = trial.run("fixed")
    count["flagged"] += result["gain_range"]
    count["previous"] += previous["gain_range"]
    w = result["w"]
    if result["gain_range"]:
        w = previous["w"] if not previous["gain_range"] else 0j
    return result["irr"], packet.image_rejection(trial.alpha, trial.beta, w)


def sweep_range(rng, count):
    """Carrier offset over the 802.11 tolerance, with and without the gain window."""
    rows = []
    for cfo in (0, 10, 20, 30, 40, 50, 60, 75, 100, 125, 140, 150, 156.25, 160, 170, 180, 185, 190,
                195, 200, 210, 225, 250, 275, 300):
        tally = {"flagged": 0, "previous": 0}
        pairs = [kept_rejection(rng, Trial(rng, cfo_hz=cfo * 1e3 * rng.choice([-1, 1])), tally)
                 for _ in range(count)]
        if tally["previous"]:
            raise RuntimeError(f"a packet within 20 kHz left the gain window at {cfo} kHz")
        rows.append([f"{cfo:g}", *summary([p[0] for p in pairs]), *summary([p[1] for p in pairs]),
                     f"{100 * tally['flagged'] / count:.0f}"])
    return table(["offset kHz", "without median", "without 10%", "with median", "with 10%", "flagged %"], rows)


def sweep_cancel(rng, count):
    """Offsets around the cancellation of the LTF sum, over noise."""
    rows = []
    for snr in (15, 20, 25, 30, 40):
        for cfo in (150, 153, 156.25, 159.5, 162.5):
            tally = {"flagged": 0, "previous": 0}
            pairs = [kept_rejection(rng, Trial(rng, snr_db=snr, cfo_hz=cfo * 1e3 * rng.choice([-1, 1])), tally)
                     for _ in range(count)]
            rows.append([snr, f"{cfo:g}", *summary([p[0] for p in pairs]), *summary([p[1] for p in pairs]),
                         f"{100 * tally['flagged'] / count:.0f}"])
    return table(["SNR dB", "offset kHz", "without median", "without 10%", "with median", "with 10%",
                  "flagged %"], rows)


def sweep_window(rng, count):
    """|g| over the ranges of the specification, where the gain window must never flag."""
    def spec_trial(**fixed):
        options = {"gain_db": rng.uniform(-1.5, 1.5), "phase_deg": rng.uniform(-15, 15),
                   "snr_db": rng.uniform(15, 40), "level_dbfs": rng.uniform(-25, -10),
                   "cfo_hz": rng.uniform(-RANGE_HZ, RANGE_HZ), "taps": int(rng.integers(1, 7))}
        options.update(fixed)
        return Trial(rng, **options)

    def jammers(sjr):
        return [Jammer(STF_K[rng.integers(0, 96)] * packet.RATE / 512, sjr, rng.uniform(0, 6.3))
                for _ in range(int(rng.integers(1, 3)))]

    rows = []
    for label, make in (
            ("all ranges at random", lambda: spec_trial()),
            ("20 kHz, SNR 15 dB", lambda: spec_trial(cfo_hz=RANGE_HZ * rng.choice([-1, 1]), snr_db=15.0)),
            ("-25 dBFS, SNR 15 dB", lambda: spec_trial(level_dbfs=-25.0, snr_db=15.0)),
            ("1.5 dB, 15 degrees", lambda: spec_trial(gain_db=1.5 * rng.choice([-1, 1]),
                                                      phase_deg=15.0 * rng.choice([-1, 1]))),
            ("jammers, SJR 0 dB", lambda: spec_trial(jammers=jammers(0.0), level_dbfs=rng.uniform(-18, -10))),
            ("jammers, SJR -15 dB", lambda: spec_trial(jammers=jammers(-15.0)))):
        gains = []
        flagged = unmasked = 0
        while len(gains) < count:
            trial = make()
            result = trial.run("fixed")
            tones = [int(np.argmin(np.abs(STF_K * packet.RATE / 512 - j.frequency)))
                     for j in trial.impairment.jammers]
            if any(not (result["mask"] >> t) & 1 for t in tones):
                unmasked += 1
                continue
            gains.append(gain_magnitude(result))
            flagged += result["gain_range"]
        rows.append([label, count, unmasked, f"{min(gains):.2f}", f"{np.median(gains):.2f}",
                     f"{max(gains):.2f}", flagged])
    return table(["range", "packets", "jammers missed", "least", "median", "most", "flagged"], rows)


def gain_phase(result):
    """Phase in degrees of g from the fixed-point gain pass."""
    R, H, mg = ratio.memory_operands(list(result["stf"]["s_words"]), list(result["ltf"]["c_words"]))
    trace = ratio.estimate_trace(R, H, mg, result["mask"])
    return np.degrees(np.angle(complex(*trace["ng"])))


# The carrier offset turns g by about -3.3 degrees a kHz between the STF and
# the LTF, so a phase of g is reached by an offset near phase / -3.3 kHz.
DEGREES_PER_HZ = -3.3e-3


def sweep_floor(rng, count):
    """B0 floor on norm_shift over ordinary packets, near-zero denominators and deep fades."""
    floors = (None, 48, 32, 24, 20, 16, 12)

    def packet_of(trial):
        return trial, trial.run("fixed")

    def spec_trial():
        return packet_of(Trial(rng, gain_db=rng.uniform(-1.5, 1.5), phase_deg=rng.uniform(-15, 15),
                               snr_db=rng.uniform(15, 40), level_dbfs=rng.uniform(-25, -10),
                               cfo_hz=rng.uniform(-RANGE_HZ, RANGE_HZ), taps=int(rng.integers(1, 7))))

    def phase_trial(degrees):
        while True:
            target = degrees * rng.choice([-1, 1])
            trial = Trial(rng, cfo_hz=target / DEGREES_PER_HZ + rng.uniform(-1e3, 1e3))
            result = trial.run("fixed")
            if abs(gain_phase(result) - target) < 2.0:
                return trial, result

    def fade_trial():
        channel = packet.notch_channel(STF_K[rng.integers(0, 96)], delay=3)
        return packet_of(Trial(rng, channel=channel))

    rows = []
    for label, make in (("default", lambda: packet_of(Trial(rng))),
                        ("all ranges at random", spec_trial),
                        ("flat, SNR 40 dB", lambda: packet_of(Trial(rng, snr_db=40.0, taps=1))),
                        ("g near +-45 deg", lambda: phase_trial(45.0)),
                        ("g near +-135 deg", lambda: phase_trial(135.0)),
                        ("deep fade", fade_trial)):
        packets = [make() for _ in range(count)]
        for floor in floors:
            rejection, left_out, no_tone = [], [], 0
            for trial, result in packets:
                kept = chain.estimate(result["stf"], result["ltf"], result["mask"], "fixed", norm_floor=floor)
                w = kept["w"] if kept["w"] is not None else 0j
                rejection.append(packet.image_rejection(trial.alpha, trial.beta, w))
                left_out.append(result["tones"] - kept["tones"])
                no_tone += kept["no_tone"]
            rows.append([label, "none" if floor is None else floor, *summary(rejection),
                         f"{min(rejection):.1f}", f"{np.mean(left_out):.2f}", max(left_out), no_tone])
    return table(["packets", "floor", "median", "10%", "least", "left out", "most", "no tone"], rows)


SWEEPS = {
    "imbalance": sweep_imbalance,
    "snr": sweep_snr,
    "level": sweep_level,
    "cfo": sweep_cfo,
    "refit": sweep_refit,
    "jammer": sweep_jammer,
    "offset": sweep_offset,
    "detector": sweep_detector,
    "range": sweep_range,
    "cancel": sweep_cancel,
    "window": sweep_window,
    "floor": sweep_floor,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sweeps", nargs="*", default=list(SWEEPS))
    parser.add_argument("--packets", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name in args.sweeps:
        rng = np.random.default_rng(args.seed)
        print(f"{name} ({args.packets} packets a row)\n")
        print(SWEEPS[name](rng, args.packets))
        print()


if __name__ == "__main__":
    main()
