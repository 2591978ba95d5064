"""Phase error of the bit-exact estimator at the plan's operating points.

Each run sends 400 subframes of one NPDSCH pattern through a flat channel
with unit port coefficients (h0 = 1, h1 = exp(-2j)), cell 17 and a residual
frequency offset, and the estimator processes all of them in turn without a
gap restart. The error is the angle between each symbol's rotated estimate
and the true channel of that symbol and port, over the subframes from 80 on.
A run is counted as locked off when its step, averaged over its last 100
subframes, is more than 100 (about 21 Hz) from the true step. Run r of every
point uses the random seed r.
"""

import dataclasses
import itertools
import multiprocessing
import os
import textwrap
import time

import numpy as np

from . import frontend
from .channel import Channel, quantize
from .transmitter import Subframe, re_user, subframe_grid

SUBFRAMES = 400
SETTLE = 80
TAIL = 100
OFF_LIMIT = 100
CELL_ID = 17
RESULT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "estimator_result.rst")


@dataclasses.dataclass(frozen=True)
class Point:
    period: int         # NPDSCH on every period-th subframe, or 0 for all but subframes 0, 5 and 9
    snr_db: float
    offset_hz: float

    @property
    def name(self):
        pattern = "all but 0, 5 and 9" if self.period == 0 else f"every {self.period}"
        if self.period == 1:
            pattern = "every subframe"
        return f"{pattern}, {self.snr_db:g} dB, {self.offset_hz:g} Hz"


LONG = (
    Point(10, 8.0, 50.0), Point(10, 0.0, 50.0), Point(10, 0.0, 0.0), Point(12, 8.0, 50.0),
    Point(20, 8.0, 50.0), Point(20, 0.0, 50.0), Point(20, 0.0, 0.0), Point(5, -5.0, 50.0),
    Point(0, 8.0, 50.0), Point(0, -10.0, 50.0),
)
SHORT = (Point(10, 0.0, 0.0), Point(20, 0.0, 50.0))
RUNS = {"long": 128, "short": 16}


def absolute_subframes(period, count):
    if period == 0:
        return list(itertools.islice((a for a in itertools.count(1) if a % 10 not in (0, 5, 9)), count))
    return [1 + period * index for index in range(count)]


def single_run(arguments):
    """Phase errors in degrees and the step of every subframe of one run."""
    point, seed, branch_choice = arguments
    nearest = frontend._nearest_branch
    if not branch_choice:
        frontend._nearest_branch = lambda slot_angle, slot_mean, elapsed, last_elapsed: slot_angle
    try:
        rng = np.random.default_rng(seed)
        channel = Channel(h0=1.0, h1=np.exp(-2.0j), frequency_offset_hz=point.offset_hz, initial_phase=0.7,
                          snr_db=point.snr_db)
        state = None
        errors = []
        steps = []
        for index, absolute in enumerate(absolute_subframes(point.period, SUBFRAMES)):
            sub = Subframe(re_user=re_user(0, absolute % 10, (absolute // 10) % 2, index == 0), abs_subframe=absolute,
                           tx=subframe_grid(rng.integers(0, 2, 304), CELL_ID, absolute % 10))
            words = quantize(channel.received(sub, rng), channel.scale)
            job, state = frontend.estimate(state, words, sub.re_user, {"cell_id": CELL_ID, "soft_shift": 0})
            step = job.step - 65536 if job.step >= 32768 else job.step
            steps.append(step)
            if index < SETTLE:
                continue
            for symbol, drift in enumerate(channel.symbol_phase(absolute)):
                for h, true in ((job.h0, channel.h0), (job.h1, channel.h1)):
                    x, y = frontend.cordic_rotate(h[0], h[1], (job.phase + symbol * step) & 0xFFFF)
                    errors.append(np.angle(complex(x, y) / (true * np.exp(1j * drift)), deg=True))
        return np.array(errors), np.array(steps)
    finally:
        frontend._nearest_branch = nearest


@dataclasses.dataclass
class Result:
    point: Point
    rms: float
    beyond: float           # share of errors beyond 45 degrees
    worst_mean: float       # largest mean error of a run, signed
    off: list               # seeds of the runs locked off


def measure(pool, point, runs, branch_choice=True):
    outcomes = pool.map(single_run, [(point, seed, branch_choice) for seed in range(runs)])
    errors = np.concatenate([outcome[0] for outcome in outcomes])
    true_step = point.offset_hz * 65536 / 14000
    off = [seed for seed, outcome in enumerate(outcomes) if abs(outcome[1][-TAIL:].mean() - true_step) > OFF_LIMIT]
    means = [outcome[0].mean() for outcome in outcomes]
    return Result(point, float(np.sqrt(np.mean(errors ** 2))), float(np.mean(np.abs(errors) > 45)),
                  float(max(means, key=abs)), off)


def _row(result):
    return (f"{result.rms:.1f}", f"{100 * result.beyond:.3f} %", f"{result.worst_mean:+.1f}",
            f"{len(result.off)}")


def write_result(path, runs, pairs):
    text = (f"Every point has {runs} runs of {SUBFRAMES} processed subframes with seeds 0 to {runs - 1}, unit port "
            f"coefficients and cell {CELL_ID}. The error is the angle between each symbol's rotated estimate and the "
            f"true channel of that symbol and port, from subframe {SETTLE} of each run on. A run is locked off when "
            f"its step over its last {TAIL} subframes is more than {OFF_LIMIT} from the true step. The columns "
            "without the branch choice repeat the same runs with the step left where the loop holds it.")
    lines = [
        "Estimator phase study",
        "=====================",
        "",
        "Generated by ``model/run_all.py --estimator long`` (model/nrx_model/estimator_study.py); do not edit.",
        "",
        *textwrap.wrap(text, 100),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - NPDSCH subframes, SNR per RE, offset",
        "     - rms error (degrees)",
        "     - beyond 45 degrees",
        "     - worst run mean (degrees)",
        "     - runs locked off",
        "     - without branch choice: rms",
        "     - beyond 45 degrees",
        "     - worst run mean",
        "     - runs locked off",
    ]
    for result, before in pairs:
        lines.append(f"   * - {result.point.name}")
        lines += [f"     - {value}" for value in _row(result) + _row(before)]
    lines += ["", "Subframes 12 and 20 apart reach the estimator without a restart only under a ``GAP_LIMIT`` of at",
              "least 1,219 and 2,032 units. The study gives the model no gap flags.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(mode, jobs, output=None, corrupt=False):
    """The short check (no run locked off at the false-lock points) or the long study; True on success."""
    runs = RUNS[mode]
    points = LONG if mode == "long" else SHORT
    print(f"estimator study ({mode})", flush=True)
    ok = True
    pairs = []
    with multiprocessing.Pool(jobs) as pool:
        for point in points:
            start = time.time()
            result = measure(pool, point, runs, branch_choice=not corrupt)
            before = measure(pool, point, runs, branch_choice=False) if mode == "long" else None
            good = not result.off and abs(result.worst_mean) < 5
            ok = ok and good
            print(f"  {point.name:34s} rms {result.rms:5.1f}  beyond 45 {100 * result.beyond:6.3f} %  worst mean"
                  f" {result.worst_mean:+5.1f}  locked off {len(result.off)} of {runs} {result.off[:8]}"
                  f"{'' if before is None else f'  (without branch choice {len(before.off)})'}"
                  f"  {time.time() - start:.0f} s  {'pass' if good or mode == 'long' else 'FAIL'}", flush=True)
            pairs.append((result, before))
    if mode == "long":
        write_result(output or RESULT, runs, pairs)
        return True
    return ok
