"""Legacy preamble at 160 MS/s through a channel with IQ imbalance, noise and CW jammers."""

from dataclasses import dataclass, field

import numpy as np

from .tones import LTF_K, LTF_SIGN, STF_K, STF_VALUE

RATE = 160e6
FULL_SCALE = 32768.0
STF_LENGTH = 1280
LTF_START = 1536           # first sample of LTF symbol 1
SYMBOL = 512
SIGNAL_START = LTF_START + 2 * SYMBOL
SIGNAL_LENGTH = 640


def imbalance(gain_db, phase_deg):
    """alpha and beta of a receiver with gain error g (dB) and phase error theta."""
    g = 10 ** (gain_db / 20)
    theta = np.radians(phase_deg)
    alpha = (1 + g * np.exp(-1j * theta)) / 2
    beta = (1 - g * np.exp(1j * theta)) / 2
    return alpha, beta


def true_coefficient(gain_db, phase_deg):
    """The image coefficient w = beta / conj(alpha) that removes the imbalance."""
    alpha, beta = imbalance(gain_db, phase_deg)
    return beta / np.conj(alpha)


def image_rejection(alpha, beta, w):
    """Image rejection in dB after z = r - w conj(r) for r = alpha x + beta conj(x)."""
    direct = alpha - w * np.conj(beta)
    image = beta - w * np.conj(alpha)
    return 10 * np.log10(np.abs(direct) ** 2 / max(np.abs(image) ** 2, 1e-30))


def symbol_from_tones(ks, values):
    """One 512-sample symbol with the given tone values."""
    spectrum = np.zeros(SYMBOL, dtype=complex)
    spectrum[np.asarray(ks) % SYMBOL] = values
    return np.fft.ifft(spectrum) * SYMBOL


def preamble(data_symbols, rng):
    """Non-HT duplicate legacy preamble, L-SIG and data symbols at 160 MS/s.

    The STF carries the factor sqrt(13/6), so STF and LTF have equal power.
    """
    stf_symbol = symbol_from_tones(STF_K, STF_VALUE * np.sqrt(13 / 6))
    stf = np.tile(stf_symbol, 3)[:STF_LENGTH]
    ltf_symbol = symbol_from_tones(LTF_K, LTF_SIGN.astype(complex))
    ltf = np.concatenate([ltf_symbol[-256:], ltf_symbol, ltf_symbol])
    parts = [stf, ltf]

    for index in range(1 + data_symbols):
        if index == 0:
            values = rng.choice([-1.0, 1.0], size=len(LTF_K)) * LTF_SIGN
        else:
            values = (rng.choice([-1.0, 1.0], size=len(LTF_K))
                      + 1j * rng.choice([-1.0, 1.0], size=len(LTF_K))) / np.sqrt(2)
        symbol = symbol_from_tones(LTF_K, values)
        parts.append(np.concatenate([symbol[-128:], symbol]))
    return np.concatenate(parts)


def random_channel(rng, taps=4, spread=6.0):
    """Tap gains of a multipath channel with an exponential delay profile (unit power)."""
    delays = np.concatenate([[0], np.sort(rng.choice(np.arange(1, 25), taps - 1, replace=False))])
    power = np.exp(-delays / spread)
    gains = np.sqrt(power / 2) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
    response = np.zeros(delays[-1] + 1, dtype=complex)
    response[delays] = gains
    return response


def notch_channel(k, delay):
    """Channel whose response is zero at frequency indices k and -k."""
    first = np.zeros(delay + 1, dtype=complex)
    first[0] = 1
    first[delay] = -np.exp(2j * np.pi * k * delay / 512)
    second = first.copy()
    second[delay] = -np.exp(-2j * np.pi * k * delay / 512)
    response = np.convolve(first, second)
    return response / np.sqrt(np.sum(np.abs(response) ** 2))


@dataclass
class Jammer:
    frequency: float          # Hz from the channel centre
    sjr_db: float             # signal power over jammer power at the antenna
    phase: float = 0.0


@dataclass
class ChainImpairment:
    gain_db: float = 0.0
    phase_deg: float = 0.0
    snr_db: float = 30.0
    level_dbfs: float = -15.0
    channel: np.ndarray = field(default_factory=lambda: np.ones(1, dtype=complex))
    jammers: list = field(default_factory=list)

    @property
    def coefficient(self):
        return true_coefficient(self.gain_db, self.phase_deg)


def quantize(x):
    """16-bit I and Q with clipping, as complex integers."""
    i = np.clip(np.rint(x.real), -32768, 32767)
    q = np.clip(np.rint(x.imag), -32768, 32767)
    return i + 1j * q


def receive(tx, impairment, cfo_hz, lead, rng, start_index=0):
    """One chain's received stream: `lead` idle samples, then the packet.

    Returns the quantized complex integer samples and the rms scale used.
    start_index is the absolute sample number of the first sample, so that
    jammers stay continuous across packets.
    """
    total = lead + len(tx)
    n = np.arange(total)
    signal = np.concatenate([np.zeros(lead, dtype=complex), tx])
    signal = np.convolve(signal, impairment.channel)[:total]
    signal *= np.exp(2j * np.pi * cfo_hz * (n + start_index) / RATE)

    packet = slice(lead, total)
    signal_power = np.mean(np.abs(signal[packet]) ** 2)
    x = signal.copy()
    for jammer in impairment.jammers:
        amplitude = np.sqrt(signal_power * 10 ** (-jammer.sjr_db / 10))
        x += amplitude * np.exp(1j * (2 * np.pi * jammer.frequency * (n + start_index) / RATE
                                      + jammer.phase))
    noise_power = signal_power * 10 ** (-impairment.snr_db / 10)
    x += np.sqrt(noise_power / 2) * (rng.standard_normal(total) + 1j * rng.standard_normal(total))

    alpha, beta = imbalance(impairment.gain_db, impairment.phase_deg)
    r = alpha * x + beta * np.conj(x)
    scale = 10 ** (impairment.level_dbfs / 20) * FULL_SCALE / np.sqrt(np.mean(np.abs(r[packet]) ** 2))
    return quantize(r * scale), scale


@dataclass
class PacketPlan:
    """One packet of a stream and the marks that go with it."""
    chains: list                       # eight ChainImpairment
    cfo_hz: float = 0.0
    detect_period: int = 0
    ltf_marks: list = None             # offsets from the true LTF start; None means [0]
    extra_detects: list = field(default_factory=list)   # more detect offsets from packet start
    data_symbols: int = 1
    gap: int = 200                     # idle samples before the packet
    length: int = None                 # cut the packet after this many samples
    name: str = ""


class Stream:
    """Eight chains of samples with the two timing flags."""

    def __init__(self, chains=8):
        self.samples = [np.zeros(0, dtype=complex) for _ in range(chains)]
        self.detect = np.zeros(0, dtype=bool)
        self.ltf = np.zeros(0, dtype=bool)
        self.packets = []

    def __len__(self):
        return len(self.detect)

    def append(self, plan, rng):
        start = len(self)
        tx = preamble(plan.data_symbols, rng)[:plan.length]
        scales = []
        for chain, impairment in enumerate(plan.chains):
            samples, scale = receive(tx, impairment, plan.cfo_hz, plan.gap, rng, start)
            self.samples[chain] = np.concatenate([self.samples[chain], samples])
            scales.append(scale)

        length = plan.gap + len(tx)
        detect = np.zeros(length, dtype=bool)
        ltf = np.zeros(length, dtype=bool)
        packet_start = plan.gap
        detect[packet_start + 128 * plan.detect_period] = True
        for offset in plan.extra_detects:
            detect[packet_start + offset] = True
        for offset in (plan.ltf_marks if plan.ltf_marks is not None else [0]):
            ltf[packet_start + LTF_START + offset] = True
        self.detect = np.concatenate([self.detect, detect])
        self.ltf = np.concatenate([self.ltf, ltf])
        self.packets.append({"plan": plan, "start": start + packet_start, "scales": scales})

    def pad(self, length):
        """Zero samples after the last packet, so that the last results can finish."""
        for chain in range(len(self.samples)):
            self.samples[chain] = np.concatenate([self.samples[chain], np.zeros(length, dtype=complex)])
        self.detect = np.concatenate([self.detect, np.zeros(length, dtype=bool)])
        self.ltf = np.concatenate([self.ltf, np.zeros(length, dtype=bool)])
