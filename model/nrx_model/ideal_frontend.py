"""A floating-point front end for the model's own tests.

It is not the hardware's arithmetic (that is frontend.py): it estimates each
port per slot from the NRS, interpolates across the subframe, combines the
SFBC pairs and scales true LLRs to 6-bit soft values with a known noise
variance.
"""

import numpy as np

from . import channel, sequences

SLOT_CENTRES = (5.5, 12.5)


class IdealFrontEnd:

    def __init__(self, noise_variance, lsb_per_llr=2.0, limit=31):
        self.noise_variance = max(float(noise_variance), 1.0)
        self.lsb_per_llr = lsb_per_llr
        self.limit = limit

    def equalize(self, state, words, re_user, global_set, gap=False):
        cell_id = global_set.cell_id
        subframe = (re_user >> 1) & 0xF
        i, q = channel.unpack_words(words)
        y = i + 1j * q

        # Per-slot estimates, linear across the symbols
        layout = sequences.nrs_layout(cell_id)
        values = sequences.nrs_values(cell_id, subframe)
        estimates = np.empty((2, sequences.SYMBOLS), dtype=np.complex128)
        symbols = np.arange(sequences.SYMBOLS)
        for port in (0, 1):
            ls = y[layout[port]] * np.conj(values[port])
            slots = [ls[:4].mean(), ls[4:].mean()]
            slope = (slots[1] - slots[0]) / (SLOT_CENTRES[1] - SLOT_CENTRES[0])
            estimates[port] = slots[0] + slope * (symbols - SLOT_CENTRES[0])

        # SFBC combining
        positions = sequences.data_positions(cell_id)
        first = positions[0::2]
        second = positions[1::2]
        symbol = first // sequences.SUBCARRIERS
        h0 = estimates[0, symbol]
        h1 = estimates[1, symbol]
        x0 = np.conj(h0) * y[first] + h1 * np.conj(y[second])
        x1 = np.conj(h0) * y[second] - h1 * np.conj(y[first])
        combined = np.empty(len(positions), dtype=np.complex128)
        combined[0::2] = x0
        combined[1::2] = x1

        # Both bits of every data symbol
        llr = 2 * np.stack([combined.real, combined.imag], axis=1).ravel() / self.noise_variance
        soft = np.clip(np.round(llr * self.lsb_per_llr), -self.limit, self.limit).astype(np.int32)
        return soft, state
