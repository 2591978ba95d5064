"""Test transmitter and channel, written apart from the model's from the same conventions."""

import numpy as np

SYMBOL_SECONDS = 1e-3 / 14


def gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[1600 + n] ^ x2[1600 + n] for n in range(length)]


def nrs_grid(cell_id, subframe):
    """{RE index: (port, complex value)} of both ports' NRS."""
    grid = {}
    for slot in (0, 1):
        for symbol_in_slot in (5, 6):
            ns = 2 * subframe + slot
            c_init = 2**10 * (7 * (ns + 1) + symbol_in_slot + 1) * (2 * cell_id + 1) + 2 * cell_id + 1
            c = gold(c_init, 222)
            for port in (0, 1):
                if symbol_in_slot == 5:
                    v = 0 if port == 0 else 3
                else:
                    v = 3 if port == 0 else 0
                for m in (0, 1):
                    k = 6 * m + (v + cell_id % 6) % 6
                    index = m + 109
                    value = ((1 - 2 * c[2 * index]) + 1j * (1 - 2 * c[2 * index + 1])) / np.sqrt(2)
                    grid[12 * (7 * slot + symbol_in_slot) + k] = (port, value)
    return grid


def subframe(bits, cell_id, subframe_number):
    """(2, 168) port signals carrying 304 bits with SFBC and the NRS."""
    nrs = nrs_grid(cell_id, subframe_number)
    data = [n for n in range(168) if n not in nrs]
    symbols = [((1 - 2 * bits[2 * i]) + 1j * (1 - 2 * bits[2 * i + 1])) / np.sqrt(2) for i in range(152)]
    ports = np.zeros((2, 168), dtype=complex)
    for pair in range(76):
        a, b = data[2 * pair], data[2 * pair + 1]
        if a // 12 != b // 12:
            raise AssertionError("pair across symbols")
        x0, x1 = symbols[2 * pair], symbols[2 * pair + 1]
        ports[0, a] = x0 / np.sqrt(2)
        ports[0, b] = x1 / np.sqrt(2)
        ports[1, a] = -np.conj(x1) / np.sqrt(2)
        ports[1, b] = np.conj(x0) / np.sqrt(2)
    for n, (port, value) in nrs.items():
        ports[port, n] = value
    return ports


def receive(ports, h0, h1, offset_hz, absolute, snr_db, scale, rng):
    """RE words of one subframe through a flat channel with drift and noise."""
    symbols = 14 * absolute + np.arange(168) // 12
    y = (h0 * ports[0] + h1 * ports[1]) * np.exp(2j * np.pi * offset_hz * SYMBOL_SECONDS * symbols)
    if snr_db is not None:
        sigma = np.sqrt(10 ** (-snr_db / 10) / 2)
        y = y + rng.normal(0, sigma, 168) + 1j * rng.normal(0, sigma, 168)
    i = np.clip(np.round(y.real * scale), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(y.imag * scale), -32768, 32767).astype(np.int64)
    return [int(((a & 0xFFFF) << 16) | (b & 0xFFFF)) for a, b in zip(i, q)]


def re_user(proc, subframe_number, frame_odd, new_block=0, restart=0):
    return proc | subframe_number << 1 | frame_odd << 5 | new_block << 6 | restart << 7


def stream(count, cell_id, rng, h0, h1, offset_hz=50.0, snr_db=30.0, scale=2048, skip=(0, 5, 9), start=1,
           period=1, absolutes=None):
    """count subframes on the NPDSCH subframes from absolute subframe start on.

    With a period, only every period-th subframe from start carries NPDSCH.
    Returns a list of (re_user, words, sent bits), and appends the absolute
    subframe number of each to absolutes if given.
    """
    out = []
    absolute = start
    while len(out) < count:
        if absolute % 10 not in skip and (absolute - start) % period == 0:
            if absolutes is not None:
                absolutes.append(absolute)
            bits = rng.integers(0, 2, 304)
            sub = absolute % 10
            user = re_user(0, sub, (absolute // 10) % 2, new_block=int(not out), restart=int(not out))
            words = receive(subframe(bits, cell_id, sub), h0, h1, offset_hz, absolute, snr_db, scale, rng)
            out.append((user, words, bits))
        absolute += 1
    return out
