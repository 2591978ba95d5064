"""CRC-24A, the QPP interleaver and the LTE turbo encoder."""

import functools

import numpy as np

CRC24A_POLY = 0x864CFB

# TS 36.212 table 5.1.3-3, sizes 40 to 2560: (K, f1, f2)
QPP_TABLE = (
    (40, 3, 10), (48, 7, 12), (56, 19, 42), (64, 7, 16), (72, 7, 18),
    (80, 11, 20), (88, 5, 22), (96, 11, 24), (104, 7, 26), (112, 41, 84),
    (120, 103, 90), (128, 15, 32), (136, 9, 34), (144, 17, 108), (152, 9, 38),
    (160, 21, 120), (168, 101, 84), (176, 21, 44), (184, 57, 46), (192, 23, 48),
    (200, 13, 50), (208, 27, 52), (216, 11, 36), (224, 27, 56), (232, 85, 58),
    (240, 29, 60), (248, 33, 62), (256, 15, 32), (264, 17, 198), (272, 33, 68),
    (280, 103, 210), (288, 19, 36), (296, 19, 74), (304, 37, 76), (312, 19, 78),
    (320, 21, 120), (328, 21, 82), (336, 115, 84), (344, 193, 86), (352, 21, 44),
    (360, 133, 90), (368, 81, 46), (376, 45, 94), (384, 23, 48), (392, 243, 98),
    (400, 151, 40), (408, 155, 102), (416, 25, 52), (424, 51, 106), (432, 47, 72),
    (440, 91, 110), (448, 29, 168), (456, 29, 114), (464, 247, 58), (472, 29, 118),
    (480, 89, 180), (488, 91, 122), (496, 157, 62), (504, 55, 84), (512, 31, 64),
    (528, 17, 66), (544, 35, 68), (560, 227, 420), (576, 65, 96), (592, 19, 74),
    (608, 37, 76), (624, 41, 234), (640, 39, 80), (656, 185, 82), (672, 43, 252),
    (688, 21, 86), (704, 155, 44), (720, 79, 120), (736, 139, 92), (752, 23, 94),
    (768, 217, 48), (784, 25, 98), (800, 17, 80), (816, 127, 102), (832, 25, 52),
    (848, 239, 106), (864, 17, 48), (880, 137, 110), (896, 215, 112), (912, 29, 114),
    (928, 15, 58), (944, 147, 118), (960, 29, 60), (976, 59, 122), (992, 65, 124),
    (1008, 55, 84), (1024, 31, 64), (1056, 17, 66), (1088, 171, 204), (1120, 67, 140),
    (1152, 35, 72), (1184, 19, 74), (1216, 39, 76), (1248, 19, 78), (1280, 199, 240),
    (1312, 21, 82), (1344, 211, 252), (1376, 21, 86), (1408, 43, 88), (1440, 149, 60),
    (1472, 45, 92), (1504, 49, 846), (1536, 71, 48), (1568, 13, 28), (1600, 17, 80),
    (1632, 25, 102), (1664, 183, 104), (1696, 55, 954), (1728, 127, 96), (1760, 27, 110),
    (1792, 29, 112), (1824, 29, 114), (1856, 57, 116), (1888, 45, 354), (1920, 31, 120),
    (1952, 59, 610), (1984, 185, 124), (2016, 113, 420), (2048, 31, 64), (2112, 17, 66),
    (2176, 171, 136), (2240, 209, 420), (2304, 253, 216), (2368, 367, 444), (2432, 265, 456),
    (2496, 181, 468), (2560, 39, 80),
)

QPP_PARAMETERS = {k: (f1, f2) for k, f1, f2 in QPP_TABLE}


def qpp_parameters(k):
    """(f1, f2) of the standard's table for code block size k."""
    if k not in QPP_PARAMETERS:
        raise ValueError(f"{k} is not a QPP size from 40 to 2560")
    return QPP_PARAMETERS[k]


@functools.lru_cache(maxsize=None)
def _qpp(k, f1, f2):
    i = np.arange(k, dtype=np.int64)
    table = (f1 * i + f2 * i * i) % k
    table.flags.writeable = False
    return table


def qpp_interleaver(k, f1=None, f2=None):
    """Pi(i) = (f1*i + f2*i*i) % k for i below k, as a read-only array."""
    if f1 is None or f2 is None:
        f1, f2 = qpp_parameters(k)
    return _qpp(k, f1, f2)


# CRC-24A

def crc24a_bitwise(bits):
    """Remainder of one bit sequence, one bit at a time (register starts at 0)."""
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24A_POLY & 0xFFFFFF
    return register


@functools.lru_cache(maxsize=None)
def _crc_matrix(length):
    # Row i is the remainder of a sequence with a single 1 at position i. The
    # CRC is linear with a zero start, so a remainder is the XOR of the rows of
    # its set bits, which lets a batch of blocks be checked with one product.
    rows = np.zeros((length, 24), dtype=np.uint8)
    remainder = crc24a_bitwise([1])
    for position in range(length - 1, -1, -1):
        rows[position] = [(remainder >> (23 - b)) & 1 for b in range(24)]
        carry = (remainder >> 23) & 1
        remainder = (remainder << 1) & 0xFFFFFF
        if carry:
            remainder ^= CRC24A_POLY & 0xFFFFFF
    rows.flags.writeable = False
    return rows


def crc24a(bits):
    """CRC-24A remainder of the last axis of bits, as integers (0 means pass)."""
    bits = np.asarray(bits, dtype=np.uint8)
    rows = _crc_matrix(bits.shape[-1])
    parity = (bits.astype(np.int64) @ rows.astype(np.int64)) & 1
    weights = 1 << np.arange(23, -1, -1, dtype=np.int64)
    return parity @ weights


def crc24a_attach(payload):
    """Payload bits followed by their 24 parity bits, most significant first."""
    payload = np.asarray(payload, dtype=np.uint8)
    remainder = np.asarray(crc24a(payload))[..., None]
    parity = ((remainder >> np.arange(23, -1, -1)) & 1).astype(np.uint8)
    return np.concatenate([payload, parity], axis=-1)


def bytes_to_bits(data):
    """Bits of a byte string, most significant bit of each byte first."""
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))


# Turbo encoder

def _constituent(bits):
    # bits (..., K); returns parity (..., K) and the three tail pairs (x, z)
    shape = bits.shape[:-1]
    k = bits.shape[-1]
    r1 = np.zeros(shape, np.uint8)
    r2 = np.zeros(shape, np.uint8)
    r3 = np.zeros(shape, np.uint8)
    parity = np.zeros(bits.shape, np.uint8)
    for i in range(k):
        a = bits[..., i] ^ r2 ^ r3
        parity[..., i] = a ^ r1 ^ r3
        r1, r2, r3 = a, r1, r2
    tail_x = np.zeros(shape + (3,), np.uint8)
    tail_z = np.zeros(shape + (3,), np.uint8)
    for t in range(3):
        u = r2 ^ r3
        tail_x[..., t] = u
        tail_z[..., t] = r1 ^ r3
        r1, r2, r3 = np.zeros(shape, np.uint8), r1, r2
    return parity, tail_x, tail_z


def turbo_encode(bits, f1=None, f2=None):
    """Streams d0, d1, d2 (each K + 4 bits on the last axis) of a code block.

    The tail is laid out as TS 36.212, section 5.1.3.2.2, writes it.
    """
    bits = np.asarray(bits, dtype=np.uint8)
    k = bits.shape[-1]
    pi = qpp_interleaver(k, f1, f2)
    z, x_tail, z_tail = _constituent(bits)
    z2, x2_tail, z2_tail = _constituent(bits[..., pi])
    shape = bits.shape[:-1]
    d0 = np.zeros(shape + (k + 4,), np.uint8)
    d1 = np.zeros(shape + (k + 4,), np.uint8)
    d2 = np.zeros(shape + (k + 4,), np.uint8)
    d0[..., :k] = bits
    d1[..., :k] = z
    d2[..., :k] = z2
    d0[..., k:] = np.stack([x_tail[..., 0], z_tail[..., 1], x2_tail[..., 0], z2_tail[..., 1]], axis=-1)
    d1[..., k:] = np.stack([z_tail[..., 0], x_tail[..., 2], z2_tail[..., 0], x2_tail[..., 2]], axis=-1)
    d2[..., k:] = np.stack([x_tail[..., 1], z_tail[..., 2], x2_tail[..., 1], z2_tail[..., 2]], axis=-1)
    return d0, d1, d2
