"""Gold sequence, scrambling initialization and narrowband reference signals."""

import functools

import numpy as np

GOLD_OFFSET = 1600
SYMBOLS = 14
SUBCARRIERS = 12
RE_PER_SUBFRAME = SYMBOLS * SUBCARRIERS
NRS_SYMBOLS = (5, 6, 12, 13)
NRS_SEQUENCE_OFFSET = 109


@functools.lru_cache(maxsize=256)
def _gold(c_init, length):
    total = GOLD_OFFSET + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    x2[:31] = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    sequence = x1[GOLD_OFFSET:GOLD_OFFSET + length] ^ x2[GOLD_OFFSET:GOLD_OFFSET + length]
    sequence.flags.writeable = False
    return sequence


def gold_sequence(c_init, length):
    """c(0) to c(length - 1) of TS 36.211 section 7.2, as a read-only array."""
    return _gold(int(c_init), int(length))


def scrambling_init(rnti, frame_odd, subframe, cell_id):
    return rnti * 2**14 + frame_odd * 2**13 + subframe * 2**9 + cell_id


def scrambling_bits(c_init, group):
    """The 304 sequence bits of group g counted from a restart."""
    length = 304 * (group + 1)
    # Round the length up so that the cache serves a whole run of groups
    return gold_sequence(c_init, 304 * 8 * (group // 8 + 1))[304 * group:length]


def nrs_init(cell_id, subframe, slot, symbol_in_slot):
    ns = 2 * subframe + slot
    return 2**10 * (7 * (ns + 1) + symbol_in_slot + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def nrs_layout(cell_id):
    """RE indices of the NRS of each port: an (2, 8) array, symbol-major."""
    positions = [[], []]
    for symbol in NRS_SYMBOLS:
        first = symbol in (5, 12)
        for port in (0, 1):
            v = (0 if port == 0 else 3) if first else (3 if port == 0 else 0)
            for m in (0, 1):
                subcarrier = 6 * m + (v + cell_id % 6) % 6
                positions[port].append(symbol * SUBCARRIERS + subcarrier)
    return np.array(positions, dtype=np.int64)


def nrs_values(cell_id, subframe):
    """Complex NRS values at the positions of nrs_layout, (2, 8)."""
    values = np.empty((2, 8), dtype=np.complex128)
    for port in (0, 1):
        column = 0
        for symbol in NRS_SYMBOLS:
            slot, symbol_in_slot = divmod(symbol, 7)
            c = gold_sequence(nrs_init(cell_id, subframe, slot, symbol_in_slot), 2 * (NRS_SEQUENCE_OFFSET + 2))
            for m in (0, 1):
                index = m + NRS_SEQUENCE_OFFSET
                values[port, column] = ((1 - 2 * int(c[2 * index])) + 1j * (1 - 2 * int(c[2 * index + 1]))) / np.sqrt(2)
                column += 1
    return values


@functools.lru_cache(maxsize=None)
def _data_positions(cell_id):
    reserved = set(nrs_layout(cell_id).ravel().tolist())
    positions = np.array([n for n in range(RE_PER_SUBFRAME) if n not in reserved], dtype=np.int64)
    positions.flags.writeable = False
    return positions


def data_positions(cell_id):
    """RE indices of the 152 data REs in RE order."""
    return _data_positions(cell_id % 6)
