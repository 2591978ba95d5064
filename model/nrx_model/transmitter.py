"""The model's transmitter: blocks, codewords and the subframes of a transmission."""

import dataclasses
import typing

import numpy as np

from . import coding, ratematch, sequences
from .config import SOFT_PER_SUBFRAME

SQRT_HALF = np.sqrt(0.5)
NPDSCH_SKIPPED = (0, 5, 9)


@dataclasses.dataclass
class Subframe:
    """One subframe on the RE stream.

    tx holds the two ports' complex REs before the channel; words holds the
    168 RE words after it (I in [31:16], Q in [15:0]). gap marks a subframe
    that follows a reception gap longer than GAP_LIMIT. arrival, if given,
    is the core_clk cycle in which its last RE is written into the RE
    buffer, and the receiver then finds gap from it.
    """
    re_user: int
    abs_subframe: int
    tx: typing.Optional[np.ndarray] = None
    words: typing.Optional[np.ndarray] = None
    gap: bool = False
    arrival: typing.Optional[int] = None

    @property
    def proc(self):
        return self.re_user & 1

    @property
    def subframe(self):
        return (self.re_user >> 1) & 0xF

    @property
    def frame_odd(self):
        return (self.re_user >> 5) & 1

    @property
    def new_block(self):
        return (self.re_user >> 6) & 1

    @property
    def scramble_restart(self):
        return (self.re_user >> 7) & 1


def re_user(proc, subframe, frame_odd, new_block=False, scramble_restart=False):
    return ((proc & 1) | (subframe & 0xF) << 1 | (frame_odd & 1) << 5
            | int(bool(new_block)) << 6 | int(bool(scramble_restart)) << 7)


def make_block(k, rng):
    """K bits: K - 24 random payload bits followed by their CRC-24A."""
    payload = rng.integers(0, 2, k - 24, dtype=np.uint8)
    return coding.crc24a_attach(payload)


def encode_block(bits, pset):
    """Codeword of E = 304 * n_sf bits: turbo code, then bit selection from k0."""
    d0, d1, d2 = coding.turbo_encode(bits, pset.f1, pset.f2)
    return ratematch.rate_match(d0, d1, d2, pset.e_length)


def qpsk(bits):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 2)
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) * SQRT_HALF


def subframe_grid(bits, cell_id, subframe):
    """(2, 168) complex REs of both ports for 304 scrambled codeword bits."""
    symbols = qpsk(bits)
    grid = np.zeros((2, sequences.RE_PER_SUBFRAME), dtype=np.complex128)
    positions = sequences.data_positions(cell_id)
    symbol_of = positions // sequences.SUBCARRIERS

    # Transmit diversity pairs within each OFDM symbol
    first = positions[0::2]
    second = positions[1::2]
    if not (symbol_of[0::2] == symbol_of[1::2]).all():
        raise AssertionError("an SFBC pair spans two OFDM symbols")
    x0 = symbols[0::2]
    x1 = symbols[1::2]
    grid[0, first] = x0 * SQRT_HALF
    grid[0, second] = x1 * SQRT_HALF
    grid[1, first] = -np.conj(x1) * SQRT_HALF
    grid[1, second] = np.conj(x0) * SQRT_HALF

    # Reference signals of both ports
    layout = sequences.nrs_layout(cell_id)
    values = sequences.nrs_values(cell_id, subframe)
    for port in (0, 1):
        grid[port, layout[port]] = values[port]
    return grid


def npdsch_slots(start=0, skip=NPDSCH_SKIPPED):
    """Absolute subframe numbers from start on, leaving out the skipped subframes."""
    absolute = start
    while True:
        if absolute % 10 not in skip:
            yield absolute
        absolute += 1


def transmission(codeword, proc, pset, cell_id, slots, cycles=1, restarts=(), first_new_block=True):
    """Subframes of cycles repetition cycles of one codeword.

    slots gives the absolute subframe numbers (frame * 10 + subframe) to use,
    for example npdsch_slots(). The transmission's subframe s carries codeword
    subframe (s / m_rep) % n_sf, scrambled with group (s - s_restart) / m_rep
    of the sequence started at the last restart; restarts lists further s at
    which the sequence restarts (s = 0 always does).
    """
    codeword = np.asarray(codeword, dtype=np.uint8)
    if len(codeword) != pset.e_length:
        raise ValueError("codeword length is not 304 * n_sf")
    slots = iter(slots)
    restarts = set(restarts) | {0}
    subframes = []
    c_init = None
    restart_at = 0
    for s in range(cycles * pset.cycle_length):
        absolute = next(slots)
        subframe = absolute % 10
        frame_odd = (absolute // 10) % 2
        restart = s in restarts
        if restart:
            restart_at = s
            c_init = sequences.scrambling_init(pset.rnti, frame_odd, subframe, cell_id)
        group = (s - restart_at) // pset.m_rep
        index = (s // pset.m_rep) % pset.n_sf
        bits = codeword[SOFT_PER_SUBFRAME * index:SOFT_PER_SUBFRAME * (index + 1)]
        bits = bits ^ sequences.scrambling_bits(c_init, group)
        user = re_user(proc, subframe, frame_odd, new_block=(s == 0 and first_new_block),
                       scramble_restart=restart)
        subframes.append(Subframe(re_user=user, abs_subframe=absolute,
                                  tx=subframe_grid(bits, cell_id, subframe)))
    return subframes


def merge(*transmissions):
    """One stream of subframes from several transmissions, in time order."""
    merged = sorted((sf for tx in transmissions for sf in tx), key=lambda sf: sf.abs_subframe)
    for before, after in zip(merged, merged[1:]):
        if before.abs_subframe == after.abs_subframe:
            raise ValueError(f"two subframes at {before.abs_subframe}")
    return merged
