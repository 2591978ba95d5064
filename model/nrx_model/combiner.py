"""Descrambling and accumulation into the 8-bit soft buffer."""

import numpy as np

from . import ratematch, sequences
from .config import SOFT_PER_SUBFRAME
from .ratematch import BANKS, BANK_WORDS, LANES, SOFT_LIMIT


def empty_buffer():
    """One process's four banks of 512 words of four 8-bit lanes, cleared."""
    return np.zeros((BANKS, BANK_WORDS, LANES), dtype=np.int32)


def descramble(soft, c_init, group):
    """Invert every soft value whose sequence bit c(304*g + j) is set."""
    soft = np.asarray(soft, dtype=np.int32)
    return np.where(sequences.scrambling_bits(c_init, group) == 1, -soft, soft)


def accumulate(buffer, soft, k, e_length, index):
    """Add 304 descrambled values of codeword subframe index into buffer, in order.

    Each sum saturates to [-127, 127] before the next value for the same
    position is added, as the read-modify-write does, so the order matters
    when a subframe hits a position twice (E above 3*(K + 4) at short K).
    """
    addresses = ratematch.codeword_addresses(k, e_length)[SOFT_PER_SUBFRAME * index:SOFT_PER_SUBFRAME * (index + 1)]
    flat = buffer.reshape(-1)
    soft = np.asarray(soft, dtype=np.int32)
    if len(np.unique(addresses)) == len(addresses):
        flat[addresses] = np.clip(flat[addresses] + soft, -SOFT_LIMIT, SOFT_LIMIT)
    else:
        for address, value in zip(addresses.tolist(), soft.tolist()):
            flat[address] = min(max(flat[address] + value, -SOFT_LIMIT), SOFT_LIMIT)
    return buffer
