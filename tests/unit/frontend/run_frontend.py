#!/usr/bin/env python3
"""Estimator and equalizer RTL against the model, bit for bit."""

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

from nrx_model import frontend  # noqa: E402
import simulate  # noqa: E402
import transmitter  # noqa: E402

RTL = ["nrx_pkg.sv", "nrx_sram_512x32.sv", "nrx_fe_multiply.sv", "nrx_fe_cordic.sv",
       "nrx_re_input.sv", "nrx_chest.sv", "nrx_equalizer.sv"]
MACRO = ROOT / "tb" / "macros" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"


def sources():
    return [ROOT / "rtl" / name for name in RTL] + [MACRO, HERE / "tb_frontend.sv"]


def write_case(path, subframes, junk, rng, extras, reset_in=-1, gap_in=-1):
    """RE lines of the stream; with extras, subframes the receiver must drop go in between.

    Returns the line at which a core reset goes in (RE 100 of subframe
    reset_in) and the line before which the stream pauses (RE 0 of subframe
    gap_in).
    """
    lines = 0
    reset_line = -1
    pause_line = -1
    with open(path, "w") as handle:
        def put(words, user):
            nonlocal lines
            for n, word in enumerate(words):
                handle.write(f"{int(n == 0)} {user if n == 0 else 0} {word:08x}\n")
                lines += 1

        # REs before the first re_first are dropped after reset
        for n in range(junk):
            handle.write(f"0 0 {0x12345678 + n:08x}\n")
            lines += 1
        for number, (user, words, _) in enumerate(subframes):
            if number == reset_in:
                reset_line = lines + 100
            if number == gap_in:
                pause_line = lines
            if extras and number % 5 == 2:
                # Process 1 has had no new block: its subframe is dropped
                put(rng.integers(0, 2**32, 168).tolist(), transmitter.re_user(1, 3, 0))
            if extras and number % 7 == 4:
                # Cut short by the next re_first
                put(rng.integers(0, 2**32, 100).tolist(), user)
            put(words, user)
            if extras and number % 6 == 1:
                # REs after RE 167 without re_first
                for word in rng.integers(0, 2**32, 9).tolist():
                    handle.write(f"0 0 {word:08x}\n")
                    lines += 1
    return reset_line, pause_line


def parse(text):
    """Finished jobs, and how many of them finished before a core reset."""
    jobs = []
    current = None
    before_reset = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "JOB":
            current = {"job": [int(v) for v in fields[1:]], "soft": []}
        elif fields[0] == "SOFT" and current is not None:
            current["soft"].append(int(fields[1]))
        elif fields[0] == "JOBDONE" and current is not None:
            jobs.append(current)
            current = None
        elif fields[0] == "RESET":
            before_reset = len(jobs)
            current = None
    return jobs, before_reset


def phase_errors(job, h, offset, absolute):
    """Degrees between the rotated estimates of every symbol and port and the true channel."""
    h0i, h0q, h1i, h1q, phase, step = job[:6]
    step = step - 65536 if step >= 32768 else step
    errors = []
    for symbol in range(14):
        angle = (phase + symbol * step) & 0xFFFF
        drift = np.exp(2j * np.pi * offset * transmitter.SYMBOL_SECONDS * (14 * absolute + symbol))
        for (x, y), true in ((frontend.cordic_rotate(h0i, h0q, angle), h[0] * drift),
                             (frontend.cordic_rotate(h1i, h1q, angle), h[1] * drift)):
            error = math.atan2(y, x) - np.angle(true)
            errors.append(abs(math.degrees((error + math.pi) % (2 * math.pi) - math.pi)))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--subframes", type=int, default=24)
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--offset", type=float, default=50.0)
    parser.add_argument("--cell", type=int, default=37)
    parser.add_argument("--shift", type=int, default=0, help="soft_shift, -8 to 7")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gaps", type=int, default=1, help="random gaps in re_valid")
    parser.add_argument("--stall", type=int, default=1, help="random stalls of soft_ready")
    parser.add_argument("--extras", type=int, default=1, help="dropped, cut and overlong subframes in between")
    parser.add_argument("--hold", type=int, default=-1, help="hold process 0 for a while after this job")
    parser.add_argument("--reset-in", type=int, default=-1, help="core reset at RE 100 of this subframe")
    parser.add_argument("--gap-in", type=int, default=-1,
                        help="pause the stream before this subframe, past a GAP_LIMIT of 10 units")
    parser.add_argument("--gap-limit", type=int, default=None,
                        help="GAP_LIMIT (10 with --gap-in, otherwise 1016)")
    parser.add_argument("--period", type=int, default=1,
                        help="NPDSCH on every period-th subframe only (no other subframes skipped)")
    parser.add_argument("--zero-in", type=int, default=-1, help="this subframe's REs are all zero")
    parser.add_argument("--max-error", type=float, default=None,
                        help="largest phase error in degrees of any symbol's estimate after --settle subframes")
    parser.add_argument("--settle", type=int, default=20)
    parser.add_argument("--unit", action="store_true", help="unit coefficients on both ports")
    parser.add_argument("--corrupt", action="store_true", help="change one expected value; the check must fail")
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--name", default="default")
    args = parser.parse_args()

    out = ROOT / "build" / "frontend" / args.name
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    h0 = (1.0 if args.unit else 0.8) * np.exp(0.7j)
    h1 = (1.0 if args.unit else 0.5) * np.exp(-2.0j)
    absolutes = []
    subframes = transmitter.stream(args.subframes, args.cell, rng, h0, h1, args.offset,
                                   None if args.snr > 99 else args.snr, skip=(0, 5, 9) if args.period == 1 else (),
                                   period=args.period, absolutes=absolutes)
    if args.zero_in >= 0:
        user, words, bits = subframes[args.zero_in]
        subframes[args.zero_in] = (user, [0] * len(words), bits)
    gap_limit = args.gap_limit if args.gap_limit is not None else 10 if args.gap_in >= 0 else 1016
    if args.reset_in >= 0:
        # The process needs a new block after the reset
        user, words, bits = subframes[args.reset_in + 1]
        subframes[args.reset_in + 1] = (user | 0xC0, words, bits)
    reset_line, pause_line = write_case(out / "case.txt", subframes, 7, rng, args.extras, args.reset_in,
                                        args.gap_in)

    run = simulate.run("tb_frontend", sources(), [f"+case={os.path.realpath(out / 'case.txt')}", f"+cell={args.cell}",
                       f"+shift={args.shift & 0xF}", f"+gaps={args.gaps}", f"+stall={args.stall}",
                       f"+seed={args.seed}", f"+hold_after={args.hold}", f"+reset_at={reset_line}",
                       f"+pause_at={pause_line}", f"+gap_limit={gap_limit}",
                       f"+jobs={len(subframes) if args.reset_in < 0 else -1}"],
                       out, args.simulator)
    if run.returncode != 0 or "DONE" not in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: simulation did not finish")
        return 1
    jobs, before_reset = parse(run.stdout)

    global_set = {"cell_id": args.cell, "soft_shift": args.shift & 0xF}
    state = None
    failures = 0
    sign_errors = 0
    worst_error = None
    # After a core reset the subframes from the one after the cut on are processed
    # afresh; those still in the RE buffer at the reset are lost.
    order = list(range(len(subframes)))
    if args.reset_in >= 0:
        if before_reset is None or before_reset > args.reset_in:
            print(f"FAIL: reset not seen in time ({before_reset} jobs before it)")
            return 1
        order = list(range(before_reset)) + list(range(args.reset_in + 1, len(subframes)))
    if len(jobs) != len(order):
        print(f"FAIL: {len(jobs)} jobs for {len(order)} subframes")
        return 1
    for index, got in zip(order, jobs):
        user, words, bits = subframes[index]
        if args.reset_in >= 0 and index == args.reset_in + 1:
            state = None
        job, state = frontend.estimate(state, words, user, global_set, gap=index == args.gap_in)
        expected_job = [job.h0[0], job.h0[1], job.h1[0], job.h1[1], job.phase, job.step, job.shift]
        expected_soft = frontend.soft_values(job, words, args.cell)
        if args.corrupt and index == len(subframes) // 2:
            expected_soft[100] += 1
        if got["job"] != expected_job:
            print(f"subframe {index}: estimator {got['job']} expected {expected_job}")
            failures += 1
        if got["soft"] != expected_soft:
            wrong = [n for n, (a, b) in enumerate(zip(got["soft"], expected_soft)) if a != b]
            print(f"subframe {index}: {len(wrong)} soft values differ, first at {wrong[:5]}"
                  f" ({len(got['soft'])} received)")
            failures += 1
        if index == args.zero_in:
            continue
        sent = 1 - 2 * np.asarray(bits)
        sign_errors += int(np.sum(np.sign(got["soft"]) != sent))
        if index >= args.settle:
            errors = phase_errors(got["job"], (h0, h1), args.offset, absolutes[index])
            worst_error = max(errors + ([] if worst_error is None else [worst_error]))
    cycles = [line for line in run.stdout.splitlines() if line.startswith("FIGURE")]
    phase = ("no phase error measured" if worst_error is None
             else f"largest phase error {worst_error:.1f} degrees from subframe {args.settle} on")
    print(f"{len(jobs)} subframes, {failures} mismatches with the model, {sign_errors} soft values without"
          f" the sent sign, {phase}; {' '.join(cycles)}")
    if args.snr >= 20 and sign_errors:
        failures += 1
    if args.max_error is not None and (worst_error is None or worst_error > args.max_error):
        failures += 1
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
