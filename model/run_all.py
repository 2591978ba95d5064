#!/usr/bin/env python3
"""Self-tests of the reference model, and the error-rate study."""

import argparse
import itertools
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nrx_model as nm  # noqa: E402
from nrx_model import ber, coding, decoder, estimator_study, ratematch, sequences  # noqa: E402

TESTS = {}


def selftest(function):
    TESTS[function.__name__] = function
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Standard pieces

@selftest
def crc_vectors(corrupt):
    text = b"123456789" if not corrupt else b"123456788"
    bits = coding.bytes_to_bits(text)
    expect(coding.crc24a_bitwise(bits) == 0xCDE703, "bitwise CRC-24A of '123456789' is not 0xCDE703")
    expect(int(coding.crc24a(bits)) == 0xCDE703, "CRC-24A of '123456789' is not 0xCDE703")
    rng = np.random.default_rng(11)
    blocks = coding.crc24a_attach(rng.integers(0, 2, (16, 2536), dtype=np.uint8))
    expect((coding.crc24a(blocks) == 0).all(), "a block with its CRC attached leaves a remainder")
    blocks[np.arange(16), rng.integers(0, 2560, 16)] ^= 1
    expect((coding.crc24a(blocks) != 0).all(), "a single bit error went unseen")


@selftest
def qpp_table(corrupt):
    table = list(coding.QPP_TABLE)
    if corrupt:
        table[5] = (80, 11, 21)
    sizes = ([8 * n for n in range(5, 65)] + [528 + 16 * n for n in range(32)]
             + [1056 + 32 * n for n in range(32)] + [2112 + 64 * n for n in range(8)])
    expect([k for k, _, _ in table] == sizes, "the table does not hold every QPP size from 40 to 2560")
    for k, f1, f2 in table:
        i = np.arange(k)
        expect(len(np.unique((f1 * i + f2 * i * i) % k)) == k, f"K = {k} is not a permutation")
        # Contention-free for every engine and bank split
        for windows in (2, 4):
            w = k // windows
            pi = (f1 * i + f2 * i * i) % k
            banks = (pi.reshape(windows, w) // w)
            expect(all(len(set(banks[:, t])) == windows for t in range(w)), f"K = {k} is not contention-free")
    expect(coding.qpp_parameters(40) == (3, 10) and coding.qpp_parameters(2560) == (39, 80),
           "end entries differ from the register reset values and the standard")


@selftest
def rate_matching_map(corrupt):
    for k, e_length in ((2560, 3040), (40, 304), (1008, 1216), (2560, 30400)):
        labels = [np.arange(k + 4) + 10000 * s for s in range(3)]
        if corrupt and k == 2560:
            labels[0] = labels[0].copy()
            labels[0][[12, 44]] = labels[0][[44, 12]]
        forward = ratematch.bit_selection(*labels, e_length)
        stream, index = ratematch.position_map(k, e_length)
        expect((forward == 10000 * stream + index).all(),
               f"position map differs from the bit selection at K = {k}, E = {e_length}")
    expect(ratematch.buffer_position(2560, 162) is None, "position 162 is not NULL at K = 2560")
    stream, index = ratematch.position_map(2560, 3040)
    expect((stream[0], index[0]) == (0, 12), "codeword bit 0 is not systematic index 12 at K = 2560")


@selftest
def soft_buffer_layout(corrupt):
    for k, _, _ in coding.QPP_TABLE:
        streams = np.repeat(np.arange(3), k + 4)
        indices = np.tile(np.arange(k + 4), 3)
        bank, word, lane = ratematch.soft_address(k, streams, indices)
        if corrupt and k == 2560:
            word = word.copy()
            word[1] = word[0]
        flat = (bank * 512 + word) * 4 + lane
        expect(len(np.unique(flat)) == len(flat), f"two values share a byte at K = {k}")
        expect(word.max() < 512 and lane.max() < 4 and bank.max() < 4, f"address out of range at K = {k}")
        body = indices < k
        expect((word[body] < 480).all(), f"a body value reaches the tail words at K = {k}")
        expect((bank[body] == indices[body] // (k // 4)).all(), f"bank is not k / Q at K = {k}")
    bank, word, lane = ratematch.soft_address(2560, 2, 2563)
    expect((int(bank), int(word), int(lane)) == (3, 491, 0), "tail of stream 2 is not at bank 3 word 491")


@selftest
def gold_sequence(corrupt):
    from nrx_model import frontend
    for cell_id in (0, 1, 17, 503):
        for subframe in range(10):
            for slot in (0, 1):
                for symbol in (5, 6):
                    c_init = sequences.nrs_init(cell_id, subframe, slot, symbol)
                    ours = tuple(int(b) for b in nm.gold_sequence(c_init ^ int(corrupt), 222)[218:222])
                    expect(ours == frontend.nrs_bits(c_init), f"Gold sequence differs at c_init {c_init}")


# Estimator

def _worst_phase_errors(frontend, period, snr_db, count, rng, zero_in=-1):
    """Largest angle of any symbol's rotated estimate from the true channel, per subframe."""
    channel = nm.Channel(h0=1.0, h1=np.exp(-2.0j), frequency_offset_hz=50, initial_phase=0.7, snr_db=snr_db)
    state = None
    worst = []
    for index in range(count):
        absolute = 1 + period * index
        sub = nm.Subframe(re_user=nm.re_user(0, absolute % 10, (absolute // 10) % 2, index == 0),
                          abs_subframe=absolute, tx=nm.subframe_grid(rng.integers(0, 2, 304), 17, absolute % 10))
        words = nm.quantize(channel.received(sub, rng), channel.scale)
        if index == zero_in:
            words = np.zeros(168, dtype=np.uint32)
        job, state = frontend.estimate(state, words, sub.re_user, {"cell_id": 17, "soft_shift": 0})
        step = job.step - 65536 if job.step >= 32768 else job.step
        errors = []
        for symbol, drift in enumerate(channel.symbol_phase(absolute)):
            for h, true in ((job.h0, channel.h0), (job.h1, channel.h1)):
                x, y = frontend.cordic_rotate(h[0], h[1], (job.phase + symbol * step) & 0xFFFF)
                error = np.angle(complex(x, y) / (true * np.exp(1j * drift)), deg=True)
                errors.append(abs(error))
        worst.append(max(errors))
    return worst


@selftest
def phase_loop(corrupt):
    from nrx_model import frontend
    rng = np.random.default_rng(91)
    divide = frontend._divide
    if corrupt:
        # The step correction of the plain loop, not divided by the elapsed subframes
        frontend._divide = lambda value, divisor: value
    try:
        expect(frontend.cordic_angle(0, 0) == 0, "the angle of a zero vector is not 0")
        for period in (10, 12):
            worst = max(_worst_phase_errors(frontend, period, 8.0, 100, rng)[30:])
            expect(worst <= 45, f"subframes {period} apart at 8 dB: an estimate is {worst:.0f} degrees off")
        worst = max(_worst_phase_errors(frontend, 1, 20.0, 70, rng, zero_in=60)[61:])
        expect(worst <= 10, f"after an all-zero subframe an estimate is {worst:.0f} degrees off")
    finally:
        frontend._divide = divide


@selftest
def gap_by_arrival(corrupt):
    # GAP_LIMIT of 8 units; process 1 is inactive, so its subframes are dropped
    gset = nm.GlobalSet(cell_id=17, gap_limit=8)
    pset = nm.process_set(40, n_sf=10, m_rep=1)
    flags = []

    class Spy:
        @staticmethod
        def equalize(state, words, re_user, global_set, gap=False):
            flags.append(gap)
            return [0] * 304, state

    unit = nm.receiver.GAP_UNIT
    arrivals = [(0, 100), (1, 3 * unit), (0, 9 * unit + 100), (0, 9 * unit + 200), (0, 17 * unit + 100),
                (0, 100000 * unit)]
    receiver = nm.Receiver(frontend=Spy())
    for address, value in nm.register_writes(gset, {0: pset}):
        receiver.write(address, value)
    for number, (proc, arrival) in enumerate(arrivals):
        if corrupt and proc == 1:
            receiver.last_arrival = arrival
        receiver.subframe(np.zeros(168, dtype=np.uint32), nm.re_user(proc, number % 10, 0, number == 0),
                          arrival=arrival)
    # The dropped subframe does not shorten the gap; 8 units are not more than 8
    expect(flags == [False, True, False, False, True], f"gap flags by arrival differ: {flags}")
    expect(receiver.gap_units(2**40) == 0xFFFF, "the gap count does not stop at 65535")


# Decoder

def _codeword_soft(rng, k, amplitude):
    bits = nm.make_block(k, rng)
    streams = coding.turbo_encode(bits)
    return bits, [amplitude * (1 - 2 * s.astype(np.int32)) for s in streams]


@selftest
def round_trip(corrupt):
    rng = np.random.default_rng(21)
    for k in (40, 1008, 2560):
        bits, soft = _codeword_soft(rng, k, 20)
        if corrupt:
            bits = bits.copy()
            bits[3] ^= 1
        for engines in (1, 2, 4):
            result = nm.decode(*soft, engines=engines)
            expect(result.crc_ok and result.iterations == 1, f"K = {k}, P = {engines} did not pass at once")
            expect((result.bits == bits[:k - 24]).all(), f"K = {k}, P = {engines} decoded other bits")


@selftest
def moderate_noise(corrupt):
    rng = np.random.default_rng(31)
    needed = []
    for k, sigma in ((2560, 1.05), (1008, 0.95), (40, 0.8)):
        bits = nm.make_block(k, rng)
        streams = coding.turbo_encode(bits)
        soft = []
        for s in streams:
            received = (1 - 2 * s.astype(np.float64)) + rng.normal(0, sigma, s.shape)
            soft.append(np.clip(np.round(received * 2 / sigma**2 * 2), -127, 127).astype(np.int32))
        if corrupt:
            soft[0] = -soft[0]
        for engines in (1, 4):
            result = nm.decode(*soft, engines=engines)
            expect(result.crc_ok and (result.bits == bits[:k - 24]).all(),
                   f"K = {k}, P = {engines} failed at sigma {sigma}")
            needed.append(result.iterations)
    expect(max(needed) > 1, "no block needed a second iteration, so the test is too easy")


def _scalar_decoder(d0, d1, d2, k, f1, f2, engines, iterations):
    # A plain reading of the decoder arithmetic, one state and one step at a
    # time, kept apart from the vectorized model so that each checks the other.
    def wrap(x):
        return ((x + 2048) % 4096) - 2048

    def larger(a, b):
        return a if wrap(a - b) >= 0 else b

    def step(state, u):
        r1, r2, r3 = state >> 2 & 1, state >> 1 & 1, state & 1
        a = u ^ r2 ^ r3
        return 4 * a + 2 * r1 + r2, a ^ r1 ^ r3

    known = [0] + [-1024] * 7
    unknown = [0] * 8
    pi = [(f1 * i + f2 * i * i) % k for i in range(k)]
    segment = k // engines
    store = [0] * k
    edges = [{}, {}]
    stores = []
    for iteration in range(iterations):
        for half in (0, 1):
            order = list(range(k)) if half == 0 else pi
            ls = [d0[order[i]] for i in range(k)]
            la = [0 if iteration == 0 and half == 0 else store[order[i]] for i in range(k)]
            lp = list(d1[:k]) if half == 0 else list(d2[:k])
            base = k + 2 * half
            tail = [(d0[base], d1[base]), (d2[base], d0[base + 1]), (d1[base + 1], d2[base + 1])]

            def forward(alpha, i):
                new = [None] * 8
                for s in range(8):
                    for u in (0, 1):
                        target, z = step(s, u)
                        metric = wrap(alpha[s] + (ls[i] + la[i] if u == 0 else 0) + (lp[i] if z == 0 else 0))
                        new[target] = metric if new[target] is None else larger(new[target], metric)
                return new

            def backward(beta, i):
                new = []
                for s in range(8):
                    best = None
                    for u in (0, 1):
                        target, z = step(s, u)
                        metric = wrap(beta[target] + (ls[i] + la[i] if u == 0 else 0) + (lp[i] if z == 0 else 0))
                        best = metric if best is None else larger(best, metric)
                    new.append(best)
                return new

            written = [0] * k
            new_edges = {}
            for j in range(engines):
                start, end = j * segment, (j + 1) * segment
                alpha = [known if j == 0 else edges[half].get(("alpha", j - 1), unknown)]
                for i in range(start, end):
                    alpha.append(forward(alpha[-1], i))
                new_edges[("alpha", j)] = alpha[-1]
                if j + 1 < engines:
                    segment_end = edges[half].get(("beta", j + 1), unknown)
                else:
                    segment_end = known
                    for x, z in reversed(tail):
                        new = []
                        for s in range(8):
                            r1, r2, r3 = s >> 2 & 1, s >> 1 & 1, s & 1
                            u = r2 ^ r3
                            target, parity = step(s, u)
                            new.append(wrap(segment_end[target] + (x if u == 0 else 0) + (z if parity == 0 else 0)))
                        segment_end = new
                windows = [(w, min(w + 32, end)) for w in range(start, end, 32)]
                for number, (first, last) in enumerate(windows):
                    if number + 1 < len(windows):
                        # The acquisition over the last window starts from the segment's end
                        beta = segment_end if number + 2 == len(windows) else unknown
                        for i in range(windows[number + 1][1] - 1, windows[number + 1][0] - 1, -1):
                            beta = backward(beta, i)
                    else:
                        beta = segment_end
                    for i in range(last - 1, first - 1, -1):
                        sums = [None, None]
                        for s in range(8):
                            for u in (0, 1):
                                target, z = step(s, u)
                                value = (wrap(alpha[i - start][s] - alpha[i - start][0])
                                         + (lp[i] if z == 0 else 0) + wrap(beta[target] - beta[0]))
                                sums[u] = value if sums[u] is None else max(sums[u], value)
                        extrinsic = sums[0] - sums[1]
                        written[order[i]] = max(-127, min(127, extrinsic - (extrinsic >> 2)))
                        beta = backward(beta, i)
                    if number == 0:
                        new_edges[("beta", j)] = beta
            edges[half] = new_edges
            store = written
            stores.append(list(store))
    return stores


@selftest
def scalar_decoder(corrupt):
    rng = np.random.default_rng(81)
    for k, engines in ((40, 1), (104, 2), (200, 4), (232, 1)):
        f1, f2 = coding.qpp_parameters(k)
        bits = nm.make_block(k, rng)
        streams = coding.turbo_encode(bits)
        soft = [np.clip(np.round(((1 - 2 * s.astype(np.float64)) + rng.normal(0, 1.1, s.shape)) * 5), -127, 127)
                .astype(np.int32) for s in streams]
        model = nm.decode(*soft, engines=engines, max_iterations=3, early_stop=False, trace=True)
        if corrupt:
            f1, f2 = coding.qpp_parameters(k + 8)
        reference = _scalar_decoder(*(s.tolist() for s in soft), k, f1, f2, engines, 3)
        for half, (ours, theirs) in enumerate(zip(model.extrinsic, reference)):
            expect(ours.tolist() == theirs, f"K = {k}, P = {engines}: extrinsic values differ in half {half}")


@selftest
def batch_consistency(corrupt):
    rng = np.random.default_rng(61)
    k, sigma = 1008, 1.0
    bits = coding.crc24a_attach(rng.integers(0, 2, (6, k - 24), dtype=np.uint8))
    streams = coding.turbo_encode(bits)
    soft = [np.clip(np.round(((1 - 2 * s.astype(np.float64)) + rng.normal(0, sigma, s.shape)) * 4), -127, 127)
            .astype(np.int32) for s in streams]
    batch = nm.decode_batch(*soft, engines=2)
    expect(len(set(batch.iterations.tolist())) > 1, "every block stopped at the same iteration")
    for row in range(len(bits)):
        single = nm.decode(*(values[row] for values in soft), engines=2)
        if corrupt and row == 0:
            single = nm.decode(*(values[row] for values in soft), engines=2, max_iterations=1)
        expect(single.iterations == batch.iterations[row] and single.crc_ok == batch.crc_ok[row]
               and (single.bits == batch.bits[row]).all(), f"block {row} decodes differently in a batch")


@selftest
def metric_width(corrupt):
    rng = np.random.default_rng(41)
    bits, soft = _codeword_soft(rng, 2560, 127)
    metric_bits = 11 if corrupt else 12
    for engines in (1, 4):
        wrapped = decoder.decode_batch(*soft, engines=engines, early_stop=False, trace=True,
                                       arithmetic=decoder.FixedArithmetic(metric_bits=metric_bits))
        wide = decoder.decode_batch(*soft, engines=engines, early_stop=False, trace=True,
                                    arithmetic=decoder.FixedArithmetic(wide=True))
        for half, (a, b) in enumerate(zip(wrapped.extrinsic, wide.extrinsic)):
            expect((a == b).all(), f"P = {engines}: wrapped metrics differ from exact ones in half {half}")
        expect(wide.largest_difference < 2048, "compared metrics reach half the 12-bit range")
        expect(bool(wrapped.crc_ok[0]), "saturated codeword failed")


@selftest
def zero_input(corrupt):
    k = 2560
    value = 1 if corrupt else 0
    soft = [np.full(k + 4, value, dtype=np.int32) for _ in range(3)]
    for early_stop in (True, False):
        result = nm.decode(*soft, early_stop=early_stop)
        expect(not result.crc_ok, "an all-zero input passed")


# Port-level chain

@selftest
def receiver_chain(corrupt):
    rng = np.random.default_rng(51)
    gset = nm.GlobalSet(cell_id=17)
    sets = {0: nm.process_set(2560, n_sf=10, m_rep=2, rnti=0x1234),
            1: nm.process_set(40, n_sf=1, m_rep=4, rnti=0x0BAD)}
    slots = list(itertools.islice(nm.npdsch_slots(1), 64))
    blocks = {proc: nm.make_block(pset.k, rng) for proc, pset in sets.items()}
    tx0 = nm.transmission(nm.encode_block(blocks[0], sets[0]), 0, sets[0], gset.cell_id,
                          slots[0::2], cycles=1, restarts=(8,))
    tx1 = nm.transmission(nm.encode_block(blocks[1], sets[1]), 1, sets[1], gset.cell_id,
                          slots[1::2], cycles=3)
    stream = nm.merge(tx0, tx1)
    nm.apply_channel(stream, nm.Channel(h0=0.8, h1=0.6j, frequency_offset_hz=50, snr_db=25), rng)
    writes = nm.register_writes(gset, sets)
    if corrupt:
        writes.append((0x0B, 0x4321))
    receiver = nm.run_receiver(writes + stream)

    # Process 1 passes on its first cycle and drops the two after it
    expected = [nm.Status(1, True, 1)] + nm.block_words(blocks[1][:16])
    expected += [nm.Status(0, True, 1)] + nm.block_words(blocks[0][:2536])
    expect(receiver.events == expected, f"events differ: {receiver.statuses}")
    expect(receiver.read(0x11) == (1 << 16 | 1 << 8 | 1 << 4 | 1 << 1), "STATUS1 readback differs")


@selftest
def receiver_rules(corrupt):
    rng = np.random.default_rng(71)
    gset = nm.GlobalSet(cell_id=5, max_iterations=6)
    pset = nm.process_set(40, n_sf=2, m_rep=1, rnti=7)
    slots = list(itertools.islice(nm.npdsch_slots(0), 32))
    bits = [nm.make_block(40, rng) for _ in range(2)]
    first = nm.transmission(nm.encode_block(bits[0], pset), 0, pset, gset.cell_id, slots[1:], cycles=3)
    second = nm.transmission(nm.encode_block(bits[1], pset), 0, pset, gset.cell_id, slots[9:], cycles=1)
    channel = nm.Channel(h0=0.7, h1=-0.7, snr_db=30)
    nm.apply_channel(first + second, channel, rng)

    # Cycle 1 is silent (zero LLRs never pass), cycle 2 passes, cycle 3 is dropped
    for subframe in first[:2]:
        subframe.words = np.zeros(168, dtype=np.uint32)
    orphan = nm.Subframe(re_user=nm.re_user(0, 1, 0), abs_subframe=0, words=first[2].words)
    writes = nm.register_writes(gset, {0: pset})

    # A failed attempt goes on accumulating; a pass drops the rest
    receiver = nm.run_receiver(writes + [orphan] + first)
    events = [(event.proc, event.crc_ok) if isinstance(event, nm.Status) else event for event in receiver.events]
    expect(events == [(0, False), (0, True)] + nm.block_words(bits[0][:16]), f"events differ: {receiver.statuses}")
    expect(receiver.statuses[0].iterations == 6, "a failed attempt did not run max_iterations")
    expect(receiver.subframe_log == ["dropped", "new_block", "combined", "combined", "combined", "dropped", "dropped"],
           f"subframe outcomes differ: {receiver.subframe_log}")
    expect([status.subframe for status in receiver.statuses] == [2, 4], "cycle ends are misplaced")

    # A core reset leaves both processes waiting for their next new block
    items = writes + first[:2] + ["core_reset"] + first[2:4] + second
    if corrupt:
        items.remove("core_reset")
    receiver = nm.run_receiver(items)
    expect(receiver.events == [nm.Status(0, False, 6), nm.Status(0, True, 1)] + nm.block_words(bits[1][:16]),
           f"events after a core reset differ: {receiver.statuses}")
    expect(receiver.subframe_log == ["new_block", "combined", "dropped", "dropped", "new_block", "combined"],
           f"subframe outcomes after a core reset differ: {receiver.subframe_log}")


# Runner

def run_tests(names, corrupt):
    failures = []
    for name in names:
        start = time.time()
        try:
            TESTS[name](corrupt)
            outcome = "pass"
        except Exception as error:  # every exception is a failure of that test
            outcome = f"FAIL: {type(error).__name__}: {error}"
            failures.append(name)
        print(f"{name:22s} {time.time() - start:6.1f} s  {outcome}", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", default=None, help="self-tests to run")
    parser.add_argument("--corrupt", action="store_true",
                        help="give every selected self-test (and the short study) a bad input; each must fail")
    parser.add_argument("--ber", choices=("short", "long", "none"), default="short",
                        help="error-rate study: short check (default), long study, or none")
    parser.add_argument("--estimator", choices=("short", "long", "none"), default="short",
                        help="estimator phase study: short check (default), long study, or none")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes for the studies")
    args = parser.parse_args()

    names = args.only if args.only is not None else list(TESTS)
    unknown = [name for name in names if name not in TESTS]
    if unknown:
        parser.error(f"unknown self-tests: {unknown}")
    failures = run_tests(names, args.corrupt)

    if args.corrupt:
        if args.ber == "short":
            if not ber.run("short", jobs=args.jobs, output=os.devnull, corrupt=True):
                failures.append("ber_short")
            names = names + ["ber_short"]
        if args.estimator == "short":
            if not estimator_study.run("short", jobs=args.jobs, corrupt=True):
                failures.append("estimator_short")
            names = names + ["estimator_short"]
        caught = [name for name in names if name in failures]
        missed = [name for name in names if name not in failures]
        print(f"corrupted inputs caught by {len(caught)} of {len(names)} self-tests")
        for name in missed:
            print(f"MISSED {name}: passed on a bad input")
        print(f"corruption: {len(caught)} passed, {len(missed)} failed")
        return 1 if missed else 0

    passed = len(names) - len(failures)
    if args.ber != "none":
        ok = ber.run(args.ber, jobs=args.jobs)
        passed += int(ok)
        if not ok:
            failures.append(f"ber {args.ber}")
    if args.estimator != "none":
        ok = estimator_study.run(args.estimator, jobs=args.jobs)
        passed += int(ok)
        if not ok:
            failures.append(f"estimator {args.estimator}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
