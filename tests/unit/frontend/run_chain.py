#!/usr/bin/env python3
"""The front-end chain, RE stream to soft banks, against the model."""

import argparse
import os
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from nrx_model import frontend  # noqa: E402
import run_combiner  # noqa: E402
import simulate  # noqa: E402
import transmitter  # noqa: E402

RTL = ["nrx_pkg.sv", "nrx_sram_512x32.sv", "nrx_clock_gate.sv", "nrx_fe_multiply.sv", "nrx_fe_cordic.sv",
       "nrx_fe_rmw.sv", "nrx_re_input.sv", "nrx_chest.sv", "nrx_equalizer.sv", "nrx_combiner.sv",
       "nrx_soft_buffer.sv", "nrx_scheduler.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--subframes", type=int, default=16)
    parser.add_argument("--snr", type=float, default=12.0)
    parser.add_argument("--seed", type=int, default=4)
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--corrupt", action="store_true", help="change one expected value; the check must fail")
    parser.add_argument("--name", default="chain")
    args = parser.parse_args()

    out = ROOT / "build" / "frontend" / args.name
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cell_id = 77
    process = run_combiner.Process(2560, 4, 2, 0x2B1F)
    subframes = transmitter.stream(args.subframes, cell_id, rng, 0.9 * np.exp(-1.1j), 0.6 * np.exp(2.5j), 50.0,
                                   args.snr)

    with open(out / "case.txt", "w") as handle:
        handle.write(f"{cell_id} {process.k} {process.n_sf} {process.m_rep} {process.rnti}\n")
        for user, words, _ in subframes:
            for n, word in enumerate(words):
                handle.write(f"{int(n == 0)} {user if n == 0 else 0} {word:08x}\n")

    # Model: front end, then descrambling and accumulation
    state = None
    jobs = []
    for user, words, _ in subframes:
        soft, state = frontend.equalize(state, words, user, {"cell_id": cell_id, "soft_shift": 0})
        jobs.append((0, (user >> 6) & 1, (user >> 7) & 1, (user >> 1) & 0xF, (user >> 5) & 1, cell_id,
                     np.array(soft)))
    cycle_ends = run_combiner.expected_buffers([process, run_combiner.Process(40, 1, 1, 0)], jobs)
    expected = process.buffer.copy()
    if args.corrupt:
        expected[2, 40, 1] += 1

    sources = [ROOT / "rtl" / name for name in RTL] + [
        ROOT / "tb" / "macros" / "sky130_sram_2kbyte_1rw1r_32x512_8.v", HERE / "clock_gate_cell.sv",
        HERE / "tb_chain.sv"]
    run = simulate.run("tb_chain", sources, [f"+case={os.path.realpath(out / 'case.txt')}"], out, args.simulator)
    if run.returncode != 0 or "DONE" not in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: simulation did not finish")
        return 1

    banks = {}
    done = []
    figures = []
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["BANK"]:
            banks[int(fields[2]), int(fields[3])] = fields[4]
        elif fields[:1] == ["SFDONE"]:
            done.append((int(fields[1]), int(fields[2])))
        elif fields[:1] == ["FIGURE"]:
            figures.append(f"{fields[1]} {fields[2]}")
    errors = 0
    for bank in range(4):
        for word in range(512):
            want = sum((int(expected[bank, word, lane]) & 0xFF) << (8 * lane) for lane in range(4))
            got = banks.get((bank, word), "missing")
            if got != f"{want:08x}":
                if errors < 5:
                    print(f"bank {bank} word {word}: {got}, expected {want:08x}")
                errors += 1
    failures = int(errors > 0) + int(done != cycle_ends)
    if done != cycle_ends:
        print(f"sf_done events {done} expected {cycle_ends}")
    print(f"{len(subframes)} subframes, {errors} bank words differ; {', '.join(figures)}")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
