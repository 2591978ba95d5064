#!/usr/bin/env python3
"""Vectors for the turbo decoder's unit testbench, from the reference model.

    python3 tests/unit/turbo/gen_vectors.py OUT_DIR [--engines 1 2 4] [--only NAME ...] [--corrupt]
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import nrx_model as nm  # noqa: E402
from nrx_model import ratematch  # noqa: E402

BANK_WORDS = 512


def soft_banks(d0, d1, d2, k):
    """Four banks of 512 words with four 8-bit lanes each, as the decoder reads them."""
    banks = np.zeros((4, BANK_WORDS, 4), dtype=np.int64)
    index = np.arange(k + 4)
    for stream, values in enumerate((d0, d1, d2)):
        bank, word, lane = ratematch.soft_address(k, np.full(k + 4, stream), index)
        banks[bank, word, lane] = values
    words = np.zeros((4, BANK_WORDS), dtype=np.int64)
    for lane in range(4):
        words |= (banks[:, :, lane] & 0xFF) << (8 * lane)
    return words


def channel_values(bits, k, f1, f2, rng, snr_db):
    d0, d1, d2 = nm.turbo_encode(bits, f1, f2)
    streams = []
    for stream in (d0, d1, d2):
        signs = 1 - 2 * stream.astype(np.int64)
        if snr_db == "erased":
            streams.append(np.zeros_like(signs))
            continue
        if snr_db == "saturated":
            streams.append(127 * signs)
            continue
        rate = 1 / 3
        sigma = np.sqrt(1 / (2 * rate * 10 ** (snr_db / 10)))
        received = signs + sigma * rng.standard_normal(signs.shape)
        # LLR scale 2/sigma^2, in units of 1/4
        soft = np.round(received * (2 / sigma ** 2) * 4)
        streams.append(np.clip(soft, -127, 127).astype(np.int64))
    return streams


CASES = {
    # name: (K, SNR in dB or a kind of block, max_iterations, early_stop, seed)
    "short_noisy": (40, 0.5, 8, True, 11),
    "short_saturated": (40, "saturated", 8, True, 12),
    "short_erased": (40, "erased", 8, True, 18),
    "short_no_limit": (40, 0.5, 0, False, 19),
    "short_high_limit": (40, 0.5, 12, False, 20),
    "small_rotation": (88, 0.5, 8, True, 21),
    "middle_noisy": (1008, 0.6, 8, True, 13),
    "middle_limit": (1008, 0.2, 3, False, 14),
    "long_noisy": (2560, 0.55, 8, True, 15),
    "long_saturated": (2560, "saturated", 8, False, 16),
    "long_budget": (2560, 0.55, 8, False, 17),
    "long_rotation": (2496, 0.55, 8, True, 22),
    # Segments of 34 and 66 steps at P = 4 end in a window of two steps
    "last_window_136": (136, 0.5, 8, False, 23),
    "last_window_264": (264, 0.5, 8, True, 24),
}


def case_settings(name):
    """A named case, or size_K: a noisy block of size K with early stop."""
    if name.startswith("size_"):
        k = int(name[5:])
        return k, 0.6, 8, True, k
    return CASES[name]


def write_case(folder, name, engines, corrupt=False):
    k, snr_db, max_iterations, early_stop, seed = case_settings(name)
    f1, f2 = nm.qpp_parameters(k)
    rng = np.random.default_rng(seed)
    bits = nm.make_block(k, rng)
    d0, d1, d2 = channel_values(bits, k, f1, f2, rng, snr_db)
    result = nm.decode(d0, d1, d2, f1, f2, engines=engines, max_iterations=max_iterations,
                       early_stop=early_stop, trace=True)

    folder.mkdir(parents=True, exist_ok=True)
    words = soft_banks(d0, d1, d2, k)
    for bank in range(4):
        with open(folder / f"soft{bank}.hex", "w") as out:
            out.writelines(f"{int(w):08x}\n" for w in words[bank])

    decisions = np.zeros(80 * 32, dtype=np.int64)
    decisions[:k] = result.decisions
    if corrupt:
        # A wrong expectation that the testbench must report
        decisions[k - 1] ^= 1
        result.extrinsic[0][0] ^= 1
    hd = decisions.reshape(80, 32) << np.arange(32)
    with open(folder / "hd.hex", "w") as out:
        out.writelines(f"{int(w):08x}\n" for w in hd.sum(axis=1))

    # The attempt ends once the check of its last first half is known, so
    # the store after the last second half is not compared.
    halves = len(result.extrinsic) - 1
    with open(folder / "extrinsic.hex", "w") as out:
        for store in result.extrinsic[:halves]:
            out.writelines(f"{int(v) & 0xFF:02x}\n" for v in store)

    settings = [k, f1, f2, max_iterations, int(early_stop), int(result.crc_ok),
                result.iterations, halves]
    with open(folder / "settings.hex", "w") as out:
        out.writelines(f"{v:x}\n" for v in settings)
    print(f"{folder.name}: K={k} P={engines} crc_ok={int(result.crc_ok)} "
          f"iterations={result.iterations} halves_checked={halves}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--engines", type=int, nargs="+", default=[1, 2, 4])
    parser.add_argument("--only", nargs="+", default=sorted(CASES))
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected decision and one extrinsic value")
    args = parser.parse_args()
    for engines in args.engines:
        for name in args.only:
            write_case(args.out / f"{name}_p{engines}", name, engines, args.corrupt)


if __name__ == "__main__":
    main()
