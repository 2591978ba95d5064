"""Rate matching with redundancy version 0 and the soft-buffer layout."""

import functools
import math

import numpy as np

COLUMN_PERMUTATION = (0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
                      1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31)

NULL = -1
BANKS = 4
BANK_WORDS = 512
LANES = 4
TAIL_WORD = 480
SOFT_LIMIT = 127


def rows(k):
    return math.ceil((k + 4) / 32)


# Forward bit selection, as TS 36.212 section 5.1.4.1 writes it

def _subblock_interleave(stream, second_parity):
    # stream: K + 4 entries of any integer type; NULL marks a dummy
    d = len(stream)
    r = math.ceil(d / 32)
    nd = 32 * r - d
    y = np.concatenate([np.full(nd, NULL, dtype=np.int64), np.asarray(stream, dtype=np.int64)])
    kpi = 32 * r
    v = np.empty(kpi, dtype=np.int64)
    for index in range(kpi):
        column = COLUMN_PERMUTATION[index // r]
        if second_parity:
            source = (column + 32 * (index % r) + 1) % kpi
        else:
            source = column + 32 * (index % r)
        v[index] = y[source]
    return v


def bit_selection(d0, d1, d2, e_length):
    """Codeword of e_length entries from the three streams, read from k0 = 2R.

    The streams may hold any non-negative labels, so the same function gives
    both bits and stream positions.
    """
    v0 = _subblock_interleave(d0, False)
    v1 = _subblock_interleave(d1, False)
    v2 = _subblock_interleave(d2, True)
    kpi = len(v0)
    w = np.empty(3 * kpi, dtype=np.int64)
    w[:kpi] = v0
    w[kpi::2] = v1
    w[kpi + 1::2] = v2
    ncb = 3 * kpi
    r = kpi // 32
    k0 = 2 * r
    e = np.empty(e_length, dtype=np.int64)
    count = 0
    j = 0
    while count < e_length:
        value = w[(k0 + j) % ncb]
        if value != NULL:
            e[count] = value
            count += 1
        j += 1
    return e


# Inverse position map

def buffer_position(k, p):
    """(stream, index) of circular-buffer position p, or None for a NULL."""
    r = rows(k)
    nd = 32 * r - (k + 4)
    if p < 32 * r:
        stream = 0
        c, row = p // r, p % r
        y = 32 * row + COLUMN_PERMUTATION[c]
    else:
        q = p - 32 * r
        stream = 1 + (q % 2)
        c, row = (q // 2) // r, (q // 2) % r
        if stream == 1:
            y = 32 * row + COLUMN_PERMUTATION[c]
        else:
            y = (COLUMN_PERMUTATION[c] + 32 * row + 1) % (32 * r)
    if y < nd:
        return None
    return stream, y - nd


@functools.lru_cache(maxsize=None)
def _position_map(k, e_length):
    r = rows(k)
    ncb = 96 * r
    stream = np.empty(e_length, dtype=np.int64)
    index = np.empty(e_length, dtype=np.int64)
    count = 0
    p = 2 * r
    while count < e_length:
        target = buffer_position(k, p)
        if target is not None:
            stream[count], index[count] = target
            count += 1
        p = (p + 1) % ncb
    stream.flags.writeable = False
    index.flags.writeable = False
    return stream, index


def position_map(k, e_length):
    """Stream and stream index of every codeword bit (read-only arrays)."""
    return _position_map(k, e_length)


def rate_match(d0, d1, d2, e_length):
    """Codeword bits e(0) to e(E-1) of one code block."""
    stream, index = position_map(len(d0) - 4, e_length)
    streams = np.stack([np.asarray(d0), np.asarray(d1), np.asarray(d2)])
    return streams[stream, index].astype(np.uint8)


# Soft-buffer layout

def soft_address(k, stream, index):
    """(bank, word, lane) of a value of stream 0, 1 or 2 at index 0 to K + 3."""
    stream = np.asarray(stream)
    index = np.asarray(index)
    q = k // 4
    words_per_stream = 32 * math.ceil(q / 128)
    tail = index >= k
    body_index = np.where(tail, 0, index)
    offset = body_index % q
    bank = np.where(tail, 3, body_index // q)
    word = np.where(tail, TAIL_WORD + 4 * stream + (index - k),
                    stream * words_per_stream + 32 * (offset // 128) + offset % 32)
    lane = np.where(tail, 0, (offset // 32) % 4)
    return bank, word, lane


@functools.lru_cache(maxsize=None)
def _codeword_addresses(k, e_length):
    stream, index = position_map(k, e_length)
    bank, word, lane = soft_address(k, stream, index)
    flat = (bank * BANK_WORDS + word) * LANES + lane
    flat.flags.writeable = False
    return flat


def codeword_addresses(k, e_length):
    """Flat soft-buffer address (bank*512 + word)*4 + lane of every codeword bit."""
    return _codeword_addresses(k, e_length)


def read_streams(buffer, k):
    """d0, d1, d2 (K + 4 values each) read out of one process's soft buffer.

    buffer is a (4, 512, 4) array of banks, words and lanes.
    """
    index = np.arange(k + 4)
    streams = []
    for stream in range(3):
        bank, word, lane = soft_address(k, np.full(k + 4, stream), index)
        streams.append(np.asarray(buffer)[bank, word, lane].astype(np.int32))
    return streams
