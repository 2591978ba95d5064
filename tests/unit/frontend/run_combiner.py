#!/usr/bin/env python3
"""Combiner and soft buffer RTL against the standard's bit selection and the model."""

import argparse
import math
import os
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from nrx_model import combiner as model_combiner  # noqa: E402
from nrx_model import sequences  # noqa: E402
import simulate  # noqa: E402

RTL = ["nrx_pkg.sv", "nrx_sram_512x32.sv", "nrx_clock_gate.sv", "nrx_fe_rmw.sv", "nrx_combiner.sv",
       "nrx_soft_buffer.sv"]
MACRO = ROOT / "tb" / "macros" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"

PERMUTATION = [0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
               1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31]


# Forward bit selection, from the standard's text

def selected_positions(k, e_length):
    """(stream, index) of codeword bits e = 0 .. E-1 for redundancy version 0."""
    d = k + 4
    rows = -(-d // 32)
    dummies = 32 * rows - d
    kpi = 32 * rows
    # Sub-block interleavers 0 and 1: row-wise write, column permutation, column-wise read
    matrix = [None] * dummies + list(range(d))
    v = [[], [], []]
    for column in range(32):
        for row in range(rows):
            v[0].append(matrix[row * 32 + PERMUTATION[column]])
    v[1] = list(v[0])
    # Sub-block interleaver 2: pi(k) = (P(k / R) + 32 * (k % R) + 1) % Kpi
    for index in range(kpi):
        source = (PERMUTATION[index // rows] + 32 * (index % rows) + 1) % kpi
        v[2].append(matrix[source])
    # Bit collection: w = v0, then v1 and v2 interlaced
    w = [(0, x) for x in v[0]]
    for index in range(kpi):
        w.append((1, v[1][index]))
        w.append((2, v[2][index]))
    ncb = 3 * kpi
    rv = 0
    k0 = rows * (2 * math.ceil(ncb / (8 * rows)) * rv + 2)
    out = []
    j = 0
    while len(out) < e_length:
        stream, index = w[(k0 + j) % ncb]
        if index is not None:
            out.append((stream, index))
        j += 1
    return out


def layout(k, stream, index):
    """(bank, word, lane) of a value, from the plan's soft-buffer layout."""
    if index >= k:
        return 3, 480 + 4 * stream + (index - k), 0
    q = k // 4
    bank = index // q
    offset = index % q
    word = stream * 32 * -(-q // 128) + 32 * (offset // 128) + offset % 32
    return bank, word, (offset // 32) % 4


# Case

class Process:
    def __init__(self, k, n_sf, m_rep, rnti):
        self.k, self.n_sf, self.m_rep, self.rnti = k, n_sf, m_rep, rnti
        self.buffer = None
        self.s = 0
        self.restart_s = 0
        self.c_init = None


def make_jobs(rng, processes, cell_id, plan):
    """plan: list of (proc, new_block, restart, absolute subframe)."""
    jobs = []
    for proc, new_block, restart, absolute in plan:
        values = rng.integers(-31, 32, 304)
        # Some subframes at full scale, so that sums saturate
        if rng.random() < 0.3:
            values = np.where(values >= 0, 31, -31)
        jobs.append((proc, new_block, restart, absolute % 10, (absolute // 10) % 2, cell_id, values))
    return jobs


def expected_buffers(processes, jobs):
    cycle_ends = []
    for proc, new_block, restart, subframe, frame_odd, cell_id, values in jobs:
        p = processes[proc]
        if new_block:
            p.buffer = model_combiner.empty_buffer()
            p.s = 0
        if new_block or restart:
            p.restart_s = p.s
            p.c_init = sequences.scrambling_init(p.rnti, frame_odd, subframe, cell_id)
        group = (p.s - p.restart_s) // p.m_rep
        index = (p.s // p.m_rep) % p.n_sf
        soft = model_combiner.descramble(values, p.c_init, group)
        model_combiner.accumulate(p.buffer, soft, p.k, 304 * p.n_sf, index)
        cycle_ends.append((proc, int((p.s + 1) % (p.n_sf * p.m_rep) == 0)))
        p.s += 1
    return cycle_ends


def sources():
    return [ROOT / "rtl" / name for name in RTL] + [MACRO, HERE / "clock_gate_cell.sv", HERE / "tb_combiner.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=0)
    parser.add_argument("--corrupt", action="store_true", help="change one expected value; the check must fail")
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--name", default="combiner")
    args = parser.parse_args()

    out = ROOT / "build" / "frontend" / args.name
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cell_id = 137
    processes = [Process(2560, 10, 2, 0x1D3A), Process(40, 1, 1, 0x0007)]

    # Process 0: two repetition cycles of 10 x 2 subframes, a scrambling
    # restart in the middle; process 1 interleaved, with a new block later.
    plan = []
    absolute = 1
    for s in range(40):
        plan.append((0, int(s == 0), int(s == 23), absolute))
        absolute += 1
        if s % 7 == 3:
            plan.append((1, int(s == 3 or s == 31), 0, absolute))
            absolute += 1
    jobs = make_jobs(rng, processes, cell_id, plan)
    cycle_ends = expected_buffers(processes, jobs)

    with open(out / "case.txt", "w") as handle:
        for p in processes:
            handle.write(f"{p.k} {p.n_sf} {p.m_rep} {p.rnti}\n")
        for proc, new_block, restart, subframe, frame_odd, cell, values in jobs:
            handle.write(f"{proc} {new_block} {restart} {subframe} {frame_odd} {cell}\n")
            handle.write("\n".join(str(int(v)) for v in values) + "\n")

    run = simulate.run("tb_combiner", sources(), [f"+case={os.path.realpath(out / 'case.txt')}",
                       f"+stall={args.stall}", f"+seed={args.seed}"], out, args.simulator)
    if run.returncode != 0 or "DONE" not in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: simulation did not finish")
        return 1

    positions = []
    done = []
    banks = {}
    hits = ""
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "POS":
            positions.append(tuple(int(v) for v in fields[1:4]))
        elif fields[0] == "SFDONE":
            done.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "BANK":
            banks[int(fields[1]), int(fields[2]), int(fields[3])] = (fields[4], fields[5])
        elif fields[0] == "HITS":
            hits = line
    failures = 0

    # Positions of every job against the forward bit selection
    selections = {id(p): selected_positions(p.k, 304 * p.n_sf) for p in processes}
    counters = [0, 0]
    position_errors = 0
    checked = 0
    for number, job in enumerate(jobs):
        proc, new_block = job[0], job[1]
        p = processes[proc]
        if new_block:
            counters[proc] = 0
        index = (counters[proc] // p.m_rep) % p.n_sf
        counters[proc] += 1
        expected = [layout(p.k, *pair) for pair in selections[id(p)][304 * index:304 * (index + 1)]]
        got = positions[304 * number:304 * (number + 1)]
        if got != expected:
            wrong = [n for n, (a, b) in enumerate(zip(got, expected)) if a != b]
            print(f"job {number}: {len(wrong)} positions differ from the bit selection, first {wrong[:3]}")
            position_errors += 1
        checked += len(expected)
    if position_errors:
        failures += 1

    if done != cycle_ends:
        print(f"sf_done and sf_cycle_end differ: {done[:8]} expected {cycle_ends[:8]}")
        failures += 1

    # Final bank contents against the model
    content_errors = 0
    for proc, p in enumerate(processes):
        expected = p.buffer.copy()
        if args.corrupt and proc == 0:
            expected[1, 17, 2] ^= 1
        for bank in range(4):
            for word in range(512):
                want = 0
                for lane in range(4):
                    want |= (int(expected[bank, word, lane]) & 0xFF) << (8 * lane)
                sys_word, par_word = banks.get((proc, bank, word), ("missing", "missing"))
                par_expected = expected[bank, 511 - word]
                par_want = sum((int(par_expected[lane]) & 0xFF) << (8 * lane) for lane in range(4))
                if sys_word != f"{want:08x}" or par_word != f"{par_want:08x}":
                    if content_errors < 5:
                        print(f"process {proc} bank {bank} word {word}: {sys_word} {par_word},"
                              f" expected {want:08x} {par_want:08x}")
                    content_errors += 1
    if content_errors:
        failures += 1

    print(f"{len(jobs)} subframes, {checked} positions checked, {position_errors} jobs with wrong positions,"
          f" {content_errors} bank words differ; {hits}")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
