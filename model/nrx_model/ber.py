"""Block error rates of the hardware decoder against log-MAP on the model's coded chain.

Blocks are coded and rate-matched as the transmitter does, and every codeword
bit crosses an AWGN channel as one QPSK component, so the SNR is Es/N0 per
RE. Three decoders see the same noise: the bit-exact decoder on 6-bit soft
values accumulated into the 8-bit soft buffer, and the same schedule in
floating point on unquantized LLRs as max-log-MAP with 0.75 scaling and as
log-MAP.
"""

import dataclasses
import math
import multiprocessing
import os
import time

import numpy as np

from . import coding, decoder, ratematch

DECODERS = ("hardware", "max-log-MAP", "log-MAP")
SOFT_VALUE_LIMIT = 31
BATCH = 100


@dataclasses.dataclass(frozen=True)
class Case:
    k: int
    e_length: int
    grid: dict          # Es/N0 points of each mode
    block_limit: dict   # blocks at most per point, per mode
    errors_wanted: int  # errors of every decoder that end a point early
    scale_point: float  # Es/N0 of the soft-value scale table

    @property
    def name(self):
        return f"K = {self.k}, E = {self.e_length}"


CASES = (
    Case(2560, 3040, {"long": [5.0 + 0.1 * n for n in range(13)], "short": [5.6, 6.0]},
         {"long": 12000, "short": 200}, 100, 5.7),
    Case(40, 304, {"long": [-7.0 + 0.25 * n for n in range(25)], "short": [-4.0, -2.0]},
         {"long": 250000, "short": 400}, 1000, -3.5),
)


def _soft_streams(values, k, e_length):
    # values (B, E) of one transmission; returns the three (B, K + 4) streams
    stream, index = ratematch.position_map(k, e_length)
    flat = stream * (k + 4) + index
    total = np.zeros((values.shape[0], 3 * (k + 4)), dtype=values.dtype)
    np.add.at(total, (slice(None), flat), values)
    total = total.reshape(values.shape[0], 3, k + 4)
    return total[:, 0], total[:, 1], total[:, 2]


def simulate(k, e_length, snr_db, blocks, seed, lsb_per_llr, engines=4, hardware_only=False):
    """Block errors and iterations of each decoder over blocks blocks at one SNR."""
    rng = np.random.default_rng(seed)
    f1, f2 = coding.qpp_parameters(k)
    stream, index = ratematch.position_map(k, e_length)
    if np.bincount(stream * (k + 4) + index).max() * SOFT_VALUE_LIMIT > ratematch.SOFT_LIMIT:
        raise ValueError("sums could saturate, so their order would matter")
    n0 = 10 ** (-snr_db / 10)
    errors = np.zeros(len(DECODERS), dtype=np.int64)
    iterations = np.zeros(len(DECODERS), dtype=np.int64)
    done = 0
    while done < blocks:
        batch = min(BATCH, blocks - done)
        payload = rng.integers(0, 2, (batch, k - 24), dtype=np.uint8)
        bits = coding.crc24a_attach(payload)
        d0, d1, d2 = coding.turbo_encode(bits, f1, f2)
        codeword = np.stack([d0, d1, d2], axis=1)[:, stream, index]
        received = (1 - 2 * codeword.astype(np.float64)) + rng.normal(0, math.sqrt(n0), codeword.shape)
        llr = 2 * received / n0
        quantized = np.clip(np.round(llr * lsb_per_llr), -SOFT_VALUE_LIMIT, SOFT_VALUE_LIMIT).astype(np.int32)
        runs = (
            (decoder.FixedArithmetic(), _soft_streams(quantized, k, e_length)),
            (decoder.FloatArithmetic(log_map=False, scale=0.75), _soft_streams(llr, k, e_length)),
            (decoder.FloatArithmetic(log_map=True, scale=1.0), _soft_streams(llr, k, e_length)),
        )
        for number, (arithmetic, streams) in enumerate(runs[:1] if hardware_only else runs):
            result = decoder.decode_batch(*streams, f1=f1, f2=f2, engines=engines, arithmetic=arithmetic)
            wrong = ~result.crc_ok | (result.bits != payload).any(axis=1)
            errors[number] += int(wrong.sum())
            iterations[number] += int(result.iterations.sum())
        done += batch
    return errors, iterations


def _task(arguments):
    return simulate(*arguments)


def measure(pool, case, snr_db, blocks, lsb_per_llr, seed, jobs, hardware_only=False):
    share = -(-blocks // jobs)
    tasks = [(case.k, case.e_length, snr_db, share, seed * 1000 + part, lsb_per_llr, 4, hardware_only)
             for part in range(jobs)]
    errors = np.zeros(len(DECODERS), dtype=np.int64)
    iterations = np.zeros(len(DECODERS), dtype=np.int64)
    for part_errors, part_iterations in pool.map(_task, tasks):
        errors += part_errors
        iterations += part_iterations
    return errors, iterations, share * jobs


def crossing(points, target):
    """SNR at which the block error rate falls through target, by log-linear interpolation."""
    points = sorted(points)
    for (snr_low, rate_low), (snr_high, rate_high) in zip(points, points[1:]):
        if rate_low >= target > rate_high:
            if rate_high == 0:
                return None
            fraction = (math.log10(rate_low) - math.log10(target)) / (math.log10(rate_low) - math.log10(rate_high))
            return snr_low + fraction * (snr_high - snr_low)
    return None


# Study

TARGETS = (1e-1, 1e-2)
LSB_PER_LLR = 4.0
SCALES = (1.0, 2.0, 4.0, 8.0)
GAP_LIMIT_DB = 0.3


def spread(points, number, target):
    """Statistical uncertainty of a crossing in dB, from the errors of the two points around it."""
    for (snr_low, blocks_low, errors_low, _), (snr_high, blocks_high, errors_high, _) in zip(points, points[1:]):
        rate_low = errors_low[number] / blocks_low
        rate_high = errors_high[number] / blocks_high
        if rate_low >= target > rate_high > 0:
            slope = (math.log10(rate_low) - math.log10(rate_high)) / (snr_high - snr_low)
            fewest = min(errors_low[number], errors_high[number])
            return math.log10(math.e) / math.sqrt(fewest) / slope
    return None


def study(mode, jobs, lsb_per_llr=LSB_PER_LLR):
    """BLER points of every case, the crossings at the targets and the scale table."""
    results = []
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for case in CASES:
            points = []
            limit = case.block_limit[mode]
            for snr_db in case.grid[mode]:
                errors = np.zeros(len(DECODERS), dtype=np.int64)
                iterations = np.zeros(len(DECODERS), dtype=np.int64)
                blocks = 0
                seed = 1 + int(round((snr_db + 50) * 100)) + 100000 * case.k
                while blocks < limit and (mode == "short" or errors.min() < case.errors_wanted):
                    chunk = min(jobs * BATCH, limit - blocks)
                    more_errors, more_iterations, count = measure(pool, case, snr_db, chunk, lsb_per_llr,
                                                                  seed + blocks, jobs)
                    errors += more_errors
                    iterations += more_iterations
                    blocks += count
                points.append((snr_db, blocks, errors, iterations))
                print(f"  {case.name}: {snr_db:5.2f} dB, {blocks} blocks, errors {errors.tolist()}", flush=True)
                if mode == "long" and (errors / blocks < TARGETS[-1]).all():
                    break

            crossings = {}
            for number, name in enumerate(DECODERS):
                rates = [(snr, err[number] / blocks) for snr, blocks, err, _ in points]
                crossings[name] = [(crossing(rates, target), spread(points, number, target)) for target in TARGETS]

            scales = []
            if mode == "long":
                blocks = jobs * BATCH * 6
                seed = 7 + 100000 * case.k
                for lsb_per_llr in SCALES:
                    errors, _, count = measure(pool, case, case.scale_point, blocks, lsb_per_llr, seed, jobs,
                                               hardware_only=True)
                    scales.append((lsb_per_llr, count, int(errors[0])))
                    print(f"  {case.name}: scale {lsb_per_llr:g}, {count} blocks, errors {int(errors[0])}",
                          flush=True)
            results.append((case, points, crossings, scales))
    return results


def _format(value, digits=2):
    return "n/a" if value is None else f"{value:.{digits}f}"


def _table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def report(results, command, seconds):
    lines = [
        f".. Generated by {command}; do not edit.",
        "",
        "Decoder error-rate study",
        "========================",
        "",
        "We compare the hardware decoder (max-log-MAP with extrinsic values scaled by 0.75) against "
        "log-MAP on the model's own coded chain, to decide whether the engines need a log-MAP "
        "correction term. Blocks of random bits with their CRC-24A are turbo coded and rate-matched "
        "from k0 = 2R, and each codeword bit crosses an AWGN channel as one QPSK component. "
        "The SNR is Es/N0 per RE.",
        "",
        "Three decoders see the same noise and run the same schedule (P = 4, windows of 32, "
        "next-iteration edge metrics, at most 8 iterations with early stop):",
        "",
        f"* hardware: the bit-exact model, fed with 6-bit soft values at {LSB_PER_LLR:g} steps per unit "
        "of LLR (near the front end's scale) and summed into the 8-bit soft buffer;",
        "* max-log-MAP: the same algorithm in floating point on unquantized LLRs, extrinsic values scaled by 0.75;",
        "* log-MAP: floating point on unquantized LLRs, with the exact max* and no scaling.",
        "",
        "A block is in error when the decoder reports a failed CRC or returns other bits. Each point "
        "runs until every decoder has the wanted number of errors (100 at K = 2560 and 1000 at "
        "K = 40, where blocks are cheap) or the block limit is reached.",
        "",
        "Results",
        "-------",
        "",
    ]
    gaps = []
    for case, points, crossings, _ in results:
        lines += [f"{case.name} (code rate {case.k / case.e_length:.2f}):", ""]
        header = ["Es/N0 (dB)", "Blocks"] + [f"{name} BLER (errors)" for name in DECODERS] + ["hardware iterations"]
        rows = []
        for snr_db, blocks, errors, iterations in points:
            rows.append([f"{snr_db:.2f}", str(blocks)]
                        + [f"{errors[n] / blocks:.4f} ({errors[n]})" for n in range(len(DECODERS))]
                        + [f"{iterations[0] / blocks:.2f}"])
        lines += _table(header, rows)

        header = (["Decoder"] + [f"Es/N0 at BLER {target:g} (dB)" for target in TARGETS]
                  + [f"Gap to log-MAP at {target:g} (dB)" for target in TARGETS])
        rows = []
        for name in DECODERS:
            row = [name]
            for value, uncertainty in crossings[name]:
                row.append("n/a" if value is None else f"{value:.2f} ± {_format(uncertainty)}")
            for index in range(len(TARGETS)):
                own = crossings[name][index][0]
                reference = crossings["log-MAP"][index][0]
                gap = None if own is None or reference is None else own - reference
                row.append(_format(gap))
                if name == "hardware":
                    gaps.append(gap)
            rows.append(row)
        lines += _table(header, rows)

    lines += [
        "The ± figures are the statistical error of each crossing (one standard deviation, from the "
        "fewer errors of the two points around it). The decoders share the noise, so their gaps are "
        "more certain than the crossings themselves.",
        "",
        "Conclusion",
        "----------",
        "",
    ]
    known = [gap for gap in gaps if gap is not None]
    if len(known) < len(gaps):
        lines.append("The study did not bracket every target, so it gives no verdict on the correction term.")
        needed = None
    elif max(known) < GAP_LIMIT_DB:
        lines.append(
            f"The hardware decoder stays within {max(known):.2f} dB of log-MAP at both block error rates "
            f"and both sizes, under the {GAP_LIMIT_DB} dB that would justify a correction term. "
            "No correction term is needed, and the add-compare-select loop stays a plain max.")
        needed = False
    else:
        lines.append(
            f"The hardware decoder loses up to {max(known):.2f} dB against log-MAP, more than "
            f"{GAP_LIMIT_DB} dB, so a correction term is needed.")
        needed = True

    if any(scales for _, _, _, scales in results):
        lines += [
            "",
            "Soft-value scale",
            "----------------",
            "",
            "The hardware figures hold for the scale above. The table gives the hardware decoder's "
            "BLER near the waterfall for other scales of the 6-bit soft values (steps per unit of "
            "LLR), on the same noise for each scale of a size. Note that a large scale clips the "
            "soft values at 31 and a small one loses resolution.",
            "",
        ]
        header = ["Case", "Es/N0 (dB)", "Blocks"] + [f"Scale {scale:g}" for scale in SCALES]
        rows = []
        for case, _, _, scales in results:
            rows.append([case.name, f"{case.scale_point:.2f}", str(scales[0][1])]
                        + [f"{errors / count:.4f} ({errors})" for _, count, errors in scales])
        lines += _table(header, rows)
    lines += [f"The run took {seconds / 60:.0f} minutes.", ""]
    return "\n".join(lines), needed


def run(mode, jobs=4, output=None, corrupt=False):
    """Run the study; the long form writes model/ber_result.rst. Returns True on success.

    corrupt clips every hardware soft value (a scale of 64), which the short
    form's check must catch.
    """
    start = time.time()
    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    print(f"error-rate study ({mode})", flush=True)
    if corrupt and mode != "short":
        raise ValueError("only the short form takes a corrupted input")
    results = study(mode, jobs, 64.0 if corrupt else LSB_PER_LLR)
    command = "python3 model/run_all.py --ber long" if mode == "long" else "python3 model/run_all.py"
    text, needed = report(results, command, time.time() - start)
    if output is None:
        if mode == "long":
            output = os.path.join(here, "ber_result.rst")
        else:
            output = os.path.join(here, "..", "build", "model", "ber_short.rst")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    if output != os.devnull:
        print(f"  written {os.path.relpath(output)}", flush=True)

    if mode == "short":
        # The last point of each size lies past the waterfall of every decoder
        ok = True
        for case, points, _, _ in results:
            snr_db, blocks, errors, _ = points[-1]
            if errors[0] / blocks > 0.05:
                print(f"  {case.name}: hardware BLER {errors[0] / blocks:.3f} at {snr_db} dB", flush=True)
                ok = False
        return ok
    return needed is not None
