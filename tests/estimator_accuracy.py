#!/usr/bin/env python3
"""Phase tracking of the estimator against the specification's accuracy, on the reference model."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import nrx_model as nm  # noqa: E402
from nrx_model import frontend  # noqa: E402

TURN = 65536
SYMBOLS = 14

# Two criteria, each judged on every run from its subframe 80 on. The
# requirements have the estimator track the residual frequency drift from the
# phase progression of the reference signals, so the mean step must lie nearer
# the step of the true offset than any step that differs from it by a whole
# turn over the spacing. An error beyond 45 degrees turns a QPSK bit even
# without noise, and the plan's table (section Channel filter and phase
# correction) gives 0 % of the estimates beyond it for one NPDSCH subframe in
# ten at 0 dB, so no estimate may lie beyond it.
LIMIT_DEGREES = 45.0


@dataclasses.dataclass
class Case:
    name: str
    period: int
    snr_db: float
    offset_hz: float
    runs: int = 16
    subframes: int = 400
    settle: int = 80


CASES = [
    # The plan's table row "every 10th, 0 dB", at its 50 Hz
    Case("every_10th_50hz", period=10, snr_db=0.0, offset_hz=50.0),
    # Same spacing without offset, where a step 468 off (about 100 Hz) turns
    # theta by whole turns between processed subframes and the error of the
    # accumulated phase cannot see it
    Case("every_10th_0hz", period=10, snr_db=0.0, offset_hz=0.0),
]


def true_step(offset_hz):
    """Phase step per OFDM symbol of a residual offset, in 1/65536 of a turn."""
    return offset_hz * TURN * 1e-3 / SYMBOLS


def run(case, seed):
    """Settled steps and the error of every symbol's estimate of each port, in degrees."""
    rng = np.random.default_rng(seed)
    channel = nm.Channel(h0=1.0, h1=np.exp(-2.0j), frequency_offset_hz=case.offset_hz, initial_phase=0.7,
                         snr_db=case.snr_db)
    global_set = {"cell_id": 17, "soft_shift": 0}
    state = None
    steps = []
    errors = []
    for index in range(case.subframes):
        absolute = 1 + case.period * index
        subframe = nm.Subframe(re_user=nm.re_user(0, absolute % 10, (absolute // 10) % 2, index == 0),
                               abs_subframe=absolute,
                               tx=nm.subframe_grid(rng.integers(0, 2, 304), global_set["cell_id"], absolute % 10))
        words = nm.quantize(channel.received(subframe, rng), channel.scale)
        job, state = frontend.estimate(state, words, subframe.re_user, global_set)
        step = job.step - TURN if job.step >= TURN // 2 else job.step
        if index < case.settle:
            continue
        steps.append(step)
        for symbol, drift in enumerate(channel.symbol_phase(absolute)):
            for estimate, true in ((job.h0, channel.h0), (job.h1, channel.h1)):
                x, y = frontend.cordic_rotate(estimate[0], estimate[1], (job.phase + symbol * step) % TURN)
                errors.append(np.angle(complex(x, y) / (true * np.exp(1j * drift)), deg=True))
    return np.array(steps), np.array(errors)


def judge(case, seeds):
    """Prints each run and returns the failed criteria of the case."""
    expected = true_step(case.offset_hz)
    # Steps that differ by a whole turn over the spacing look alike to the error of the accumulated phase
    alias = TURN / (SYMBOLS * case.period)
    failed = []
    pooled = []
    print(f"{case.name}: NPDSCH every {case.period} subframes, {case.snr_db:g} dB, {case.offset_hz:g} Hz "
          f"(step {expected:.1f}), {case.runs} runs of {case.subframes} subframes from subframe {case.settle} on")
    for seed in seeds:
        steps, errors = run(case, seed)
        pooled.append(errors)
        step_error = steps.mean() - expected
        beyond = np.mean(np.abs(errors) > LIMIT_DEGREES) * 100
        notes = []
        if abs(step_error) >= alias / 2:
            notes.append(f"step {step_error:+.0f} off, nearer an alias {alias:.0f} away")
        if beyond > 0:
            notes.append(f"{beyond:.2f} % beyond {LIMIT_DEGREES:g} degrees")
        print(f"  run {seed:2d}: mean step {steps.mean():7.1f}, error mean {errors.mean():6.1f} rms "
              f"{np.sqrt(np.mean(errors ** 2)):5.1f} largest {np.abs(errors).max():5.1f} degrees"
              f"{'  FAIL: ' + ', '.join(notes) if notes else ''}")
        if notes:
            failed.append(seed)
    pooled = np.concatenate(pooled)
    print(f"  all runs: rms {np.sqrt(np.mean(pooled ** 2)):.1f} degrees, "
          f"{np.mean(np.abs(pooled) > LIMIT_DEGREES) * 100:.3f} % beyond {LIMIT_DEGREES:g} degrees; "
          f"{len(failed)} of {len(seeds)} runs fail")
    return failed


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and ":" not in fields[0] and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="pending list; a case that fails under its row estimator-NAME is an open item")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    unlisted = []
    stale = []
    for case in CASES:
        if args.only and case.name not in args.only:
            continue
        failed = judge(case, range(case.runs))
        key = f"estimator-{case.name}"
        if failed and key not in listed:
            unlisted.append(key)
        if not failed and key in listed:
            stale.append(key)
        opened = " (open in the pending list)" if failed and key in listed else ""
        print(f"{case.name}: {'FAIL' if failed else 'PASS'}{opened}")
    for key in stale:
        print(f"{key} passes: remove its row from the pending list")
    if unlisted or stale:
        print(f"estimator accuracy: {len(unlisted)} unlisted failures, {len(stale)} stale pending rows")
        return 1
    print("estimator accuracy: every failure is listed in the pending list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
