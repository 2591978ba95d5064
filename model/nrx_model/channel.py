"""Flat two-port channel with residual frequency offset, noise and 16-bit quantization."""

import dataclasses

import numpy as np

from . import sequences

SYMBOL_SECONDS = 1e-3 / sequences.SYMBOLS


@dataclasses.dataclass
class Channel:
    """Channel of both ports.

    The phase of the residual frequency offset advances by
    2*pi*offset*SYMBOL_SECONDS per OFDM symbol, counted in absolute time
    (14 symbols per subframe, skipped subframes included). snr_db is Es/N0
    for unit port coefficients: the complex noise variance is 10^(-snr_db/10)
    against a transmitted energy of 1 per RE. scale is the RE word value of a
    unit amplitude, and words saturate at 16 bits. None disables the noise.
    """
    h0: complex = 1.0
    h1: complex = 1.0
    frequency_offset_hz: float = 0.0
    initial_phase: float = 0.0
    snr_db: float = None
    scale: float = 2048.0

    def symbol_phase(self, abs_subframe):
        symbols = abs_subframe * sequences.SYMBOLS + np.arange(sequences.SYMBOLS)
        return self.initial_phase + 2 * np.pi * self.frequency_offset_hz * SYMBOL_SECONDS * symbols

    def received(self, subframe, rng=None):
        """Complex received REs of one subframe before quantization."""
        y = self.h0 * subframe.tx[0] + self.h1 * subframe.tx[1]
        phase = np.repeat(self.symbol_phase(subframe.abs_subframe), sequences.SUBCARRIERS)
        y = y * np.exp(1j * phase)
        if self.snr_db is not None:
            variance = 10 ** (-self.snr_db / 10)
            noise = rng.normal(0, np.sqrt(variance / 2), (2, y.size))
            y = y + noise[0] + 1j * noise[1]
        return y

    def noise_variance_words(self):
        """Complex noise variance in RE word units squared."""
        if self.snr_db is None:
            return 0.0
        return 10 ** (-self.snr_db / 10) * self.scale**2


def quantize(values, scale):
    """RE words of complex values: round to nearest, saturate to 16 bits."""
    i = np.clip(np.round(values.real * scale), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(values.imag * scale), -32768, 32767).astype(np.int64)
    return ((i & 0xFFFF) << 16 | (q & 0xFFFF)).astype(np.uint32)


def unpack_words(words):
    """Signed I and Q of RE words."""
    words = np.asarray(words, dtype=np.int64)
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    return np.where(i >= 32768, i - 65536, i), np.where(q >= 32768, q - 65536, q)


def apply(subframes, channel, rng=None):
    """Fill in the RE words of every subframe (in place) and return the list."""
    if channel.snr_db is not None and rng is None:
        raise ValueError("a noisy channel needs a random generator")
    for subframe in subframes:
        subframe.words = quantize(channel.received(subframe, rng), channel.scale)
    return subframes
