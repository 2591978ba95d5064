"""Bit-exact model of the parallel max-log-MAP turbo decoder.

Engine j of P works on steps [j*W, (j+1)*W) of each half-iteration, in windows
of 32 steps. Windows meet only at their edges, so numpy computes every block of
a batch, every engine and every window at once: alpha runs through each
segment, and the beta of a window starts from an acquisition over the next
window, from the previous iteration's segment-edge value or from the tail. The
acquisition over a segment's last window starts from that segment-end beta. The
same schedule also runs in floating point for the error-rate study.
"""

import dataclasses

import numpy as np

from . import coding

WINDOW = 32
STATES = 8
MAX_ITERATIONS = 8
METRIC_BITS = 12
KNOWN_OTHER = -1024


def _trellis():
    next_state = np.zeros((2, STATES), dtype=np.int64)
    parity = np.zeros((2, STATES), dtype=np.int64)
    for state in range(STATES):
        r1, r2, r3 = (state >> 2) & 1, (state >> 1) & 1, state & 1
        for u in (0, 1):
            a = u ^ r2 ^ r3
            parity[u, state] = a ^ r1 ^ r3
            next_state[u, state] = 4 * a + 2 * r1 + r2
    # Predecessors of s' = (a, r1, r2) are (r1, r2, r3) for r3 = 0 and 1
    previous = np.zeros((2, STATES), dtype=np.int64)
    previous_input = np.zeros((2, STATES), dtype=np.int64)
    previous_parity = np.zeros((2, STATES), dtype=np.int64)
    for target in range(STATES):
        a, r1, r2 = (target >> 2) & 1, (target >> 1) & 1, target & 1
        for r3 in (0, 1):
            source = 4 * r1 + 2 * r2 + r3
            u = a ^ r2 ^ r3
            previous[r3, target] = source
            previous_input[r3, target] = u
            previous_parity[r3, target] = parity[u, source]
    # Terminating transition of each state: u = r2 ^ r3 feeds back a 0
    tail_next = np.zeros(STATES, dtype=np.int64)
    tail_input = np.zeros(STATES, dtype=np.int64)
    tail_parity = np.zeros(STATES, dtype=np.int64)
    for state in range(STATES):
        r1, r2, r3 = (state >> 2) & 1, (state >> 1) & 1, state & 1
        u = r2 ^ r3
        tail_input[state] = u
        tail_parity[state] = r1 ^ r3
        tail_next[state] = next_state[u, state]
    return (next_state, parity, previous, previous_input, previous_parity,
            tail_next, tail_input, tail_parity)


(NEXT_STATE, PARITY, PREVIOUS, PREVIOUS_INPUT, PREVIOUS_PARITY,
 TAIL_NEXT, TAIL_INPUT, TAIL_PARITY) = _trellis()


# Arithmetic of the recursions

class FixedArithmetic:
    """The hardware's: 12-bit wrapping metrics, 0.75 scaling, 8-bit extrinsics."""

    dtype = np.int32
    float_metrics = False

    def __init__(self, wide=False, metric_bits=METRIC_BITS):
        self.wide = wide
        self.half_range = 1 << (metric_bits - 1)
        self.largest_difference = 0

    def wrap(self, x):
        if self.wide:
            return x
        return ((x + self.half_range) & (2 * self.half_range - 1)) - self.half_range

    def larger(self, first, second):
        # The first operand wins when the wrapped difference is not negative
        difference = self.wrap(first - second)
        if self.wide and difference.size:
            self.largest_difference = max(self.largest_difference, int(np.abs(difference).max()))
        return np.where(difference >= 0, first, second)

    def known(self, shape):
        metrics = np.full(shape + (STATES,), KNOWN_OTHER, dtype=self.dtype)
        metrics[..., 0] = 0
        return metrics

    def unknown(self, shape):
        return np.zeros(shape + (STATES,), dtype=self.dtype)

    def relative(self, metrics):
        return self.wrap(metrics - metrics[..., :1])

    def combine(self, values, axis):
        return values.max(axis=axis)

    def write_back(self, extrinsic):
        return np.clip(extrinsic - (extrinsic >> 2), -127, 127).astype(self.dtype)

    def channel(self, values):
        return np.asarray(values, dtype=self.dtype)


class FloatArithmetic:
    """Floating-point max-log-MAP (with a scale) or log-MAP, same schedule."""

    dtype = np.float64
    float_metrics = True
    wide = True

    def __init__(self, log_map, scale):
        self.log_map = log_map
        self.scale = scale
        self.largest_difference = 0

    def wrap(self, x):
        return x

    def larger(self, first, second):
        if self.log_map:
            return np.maximum(first, second) + np.log1p(np.exp(-np.abs(first - second)))
        return np.maximum(first, second)

    def known(self, shape):
        metrics = np.full(shape + (STATES,), -1e4, dtype=self.dtype)
        metrics[..., 0] = 0.0
        return metrics

    def unknown(self, shape):
        return np.zeros(shape + (STATES,), dtype=self.dtype)

    def relative(self, metrics):
        return metrics - metrics[..., :1]

    def combine(self, values, axis):
        if not self.log_map:
            return values.max(axis=axis)
        top = values.max(axis=axis, keepdims=True)
        return np.squeeze(top, axis=axis) + np.log(np.exp(values - top).sum(axis=axis))

    def write_back(self, extrinsic):
        return extrinsic * self.scale

    def channel(self, values):
        return np.asarray(values, dtype=self.dtype)


# One half-iteration

def _forward(arith, alpha, systematic, parity):
    # alpha (..., 8); systematic = Ls + La and parity = Lp, shape (...)
    candidates = []
    for r3 in (0, 1):
        metric = alpha[..., PREVIOUS[r3]]
        metric = metric + np.where(PREVIOUS_INPUT[r3] == 0, systematic[..., None], 0)
        metric = metric + np.where(PREVIOUS_PARITY[r3] == 0, parity[..., None], 0)
        candidates.append(arith.wrap(metric))
    return arith.larger(candidates[0], candidates[1])


def _backward(arith, beta, systematic, parity):
    candidates = []
    for u in (0, 1):
        metric = beta[..., NEXT_STATE[u]]
        if u == 0:
            metric = metric + systematic[..., None]
        metric = metric + np.where(PARITY[u] == 0, parity[..., None], 0)
        candidates.append(arith.wrap(metric))
    return arith.larger(candidates[0], candidates[1])


def _tail_beta(arith, tail_x, tail_z):
    # tail_x, tail_z (B, 3): soft values of x(K+t) and z(K+t)
    beta = arith.known(tail_x.shape[:-1])
    for t in (2, 1, 0):
        metric = beta[..., TAIL_NEXT]
        metric = metric + np.where(TAIL_INPUT == 0, tail_x[..., t, None], 0)
        metric = metric + np.where(TAIL_PARITY == 0, tail_z[..., t, None], 0)
        beta = arith.wrap(metric)
    return beta


def _window_layout(segment):
    count = -(-segment // WINDOW)
    offsets = np.arange(count * WINDOW)
    valid = offsets < segment
    return count, valid.reshape(count, WINDOW)


def half_iteration(arith, systematic, apriori, parity, tail_x, tail_z, engines,
                   alpha_edges=None, beta_edges=None):
    """One half-iteration over a batch of blocks, in the half's own step order.

    systematic, apriori, parity: (B, K). tail_x, tail_z: (B, 3).
    alpha_edges[:, j] is the alpha that engine j reached at its segment end in
    the previous iteration's same half (None: unknown); beta_edges[:, j] the
    beta that engine j reached at its segment start. Returns the extrinsic
    values Le, the LLRs and the new edge metrics.
    """
    batch, k = systematic.shape
    segment = k // engines
    windows, valid = _window_layout(segment)
    padded = windows * WINDOW
    gain = (arith.channel(systematic) + arith.channel(apriori)).reshape(batch, engines, segment)
    gain_parity = arith.channel(parity).reshape(batch, engines, segment)

    # Forward recursion through each segment
    alpha = np.empty((batch, engines, segment + 1, STATES), dtype=arith.dtype)
    start = arith.unknown((batch, engines))
    if alpha_edges is not None:
        start[:, 1:] = alpha_edges[:, :-1]
    start[:, 0] = arith.known((batch,))
    alpha[:, :, 0] = start
    for step in range(segment):
        alpha[:, :, step + 1] = _forward(arith, alpha[:, :, step], gain[:, :, step], gain_parity[:, :, step])

    # Inputs by window, padded to 32 steps
    window_gain = np.zeros((batch, engines, padded), dtype=arith.dtype)
    window_parity = np.zeros((batch, engines, padded), dtype=arith.dtype)
    window_gain[:, :, :segment] = gain
    window_parity[:, :, :segment] = gain_parity
    window_gain = window_gain.reshape(batch, engines, windows, WINDOW)
    window_parity = window_parity.reshape(batch, engines, windows, WINDOW)

    # Beta at each segment's end
    edge = arith.unknown((batch, engines))
    if beta_edges is not None:
        edge[:, :-1] = beta_edges[:, 1:]
    edge[:, -1] = _tail_beta(arith, tail_x, tail_z)

    # Beta at each window's end. The acquisition over the last window starts
    # from the segment's end beta, because a short last window would leave
    # the window before it with almost no information.
    end = np.empty((batch, engines, windows, STATES), dtype=arith.dtype)
    acquired = arith.unknown((batch, engines, windows - 1))
    if windows > 1:
        acquired[:, :, -1] = edge
    for offset in range(WINDOW - 1, -1, -1):
        stepped = _backward(arith, acquired, window_gain[:, :, 1:, offset], window_parity[:, :, 1:, offset])
        acquired = np.where(valid[1:, offset, None], stepped, acquired)
    end[:, :, :-1] = acquired
    end[:, :, -1] = edge

    # Backward recursion of every window
    beta = np.empty((batch, engines, windows, WINDOW + 1, STATES), dtype=arith.dtype)
    beta[:, :, :, WINDOW] = end
    current = end
    for offset in range(WINDOW - 1, -1, -1):
        stepped = _backward(arith, current, window_gain[:, :, :, offset], window_parity[:, :, :, offset])
        current = np.where(valid[:, offset, None], stepped, current)
        beta[:, :, :, offset] = current
    beta_next = beta[:, :, :, 1:].reshape(batch, engines, padded, STATES)[:, :, :segment]

    # Extrinsic values
    alpha_relative = arith.relative(alpha[:, :, :segment])
    beta_relative = arith.relative(beta_next)
    sums = []
    for u in (0, 1):
        metric = alpha_relative + beta_relative[..., NEXT_STATE[u]]
        metric = metric + np.where(PARITY[u] == 0, gain_parity[..., None], 0)
        sums.append(arith.combine(metric, axis=-1))
    extrinsic = (sums[0] - sums[1]).reshape(batch, k)
    llr = gain.reshape(batch, k) + extrinsic

    alpha_out = alpha[:, :, segment].copy()
    beta_out = beta[:, :, 0, 0].copy()
    return extrinsic, llr, alpha_out, beta_out


# Attempt

@dataclasses.dataclass
class DecodeResult:
    """Outcome of one decode attempt (arrays have a leading batch axis)."""
    bits: np.ndarray          # (B, K - 24) decoded block a(0) to a(K-25)
    crc_ok: np.ndarray        # (B,) the attempt passed
    iterations: np.ndarray    # (B,) iterations run
    decisions: np.ndarray     # (B, K) hard decisions of the last first half used
    extrinsic: list           # per half-iteration, the (B, K) store in natural order
    llr: list                 # per first half-iteration, the (B, K) LLRs
    largest_difference: int   # wide arithmetic only: largest difference compared in an ACS


def _clamp_iterations(max_iterations):
    return min(max(int(max_iterations), 1), MAX_ITERATIONS)


def decode_batch(d0, d1, d2, f1=None, f2=None, engines=4, max_iterations=8, early_stop=True,
                 arithmetic=None, trace=False):
    """Decode a batch of blocks from their soft streams (B, K + 4) each."""
    arith = arithmetic if arithmetic is not None else FixedArithmetic()
    d0 = np.atleast_2d(np.asarray(d0))
    d1 = np.atleast_2d(np.asarray(d1))
    d2 = np.atleast_2d(np.asarray(d2))
    batch = d0.shape[0]
    k = d0.shape[1] - 4
    if k % engines:
        raise ValueError("K must be a multiple of the engine count")
    pi = coding.qpp_interleaver(k, f1, f2)
    iterations_limit = _clamp_iterations(max_iterations)

    systematic = arith.channel(d0[:, :k])
    parity1 = arith.channel(d1[:, :k])
    parity2 = arith.channel(d2[:, :k])
    tail1_x = arith.channel(np.stack([d0[:, k], d2[:, k], d1[:, k + 1]], axis=1))
    tail1_z = arith.channel(np.stack([d1[:, k], d0[:, k + 1], d2[:, k + 1]], axis=1))
    tail2_x = arith.channel(np.stack([d0[:, k + 2], d2[:, k + 2], d1[:, k + 3]], axis=1))
    tail2_z = arith.channel(np.stack([d1[:, k + 2], d0[:, k + 3], d2[:, k + 3]], axis=1))
    systematic_interleaved = systematic[:, pi]

    store = np.zeros((batch, k), dtype=arith.dtype)
    edges = [None, None]
    passed_at = np.zeros(batch, dtype=np.int64)
    final_decisions = np.zeros((batch, k), dtype=np.uint8)
    final_pass = np.zeros(batch, dtype=bool)
    extrinsic_trace = []
    llr_trace = []

    # Blocks that stopped early leave the working set, except when tracing
    rows = np.arange(batch)
    inputs = [systematic, parity1, tail1_x, tail1_z, systematic_interleaved, parity2, tail2_x, tail2_z]

    for iteration in range(1, iterations_limit + 1):
        (systematic, parity1, tail1_x, tail1_z,
         systematic_interleaved, parity2, tail2_x, tail2_z) = inputs

        # Natural order; the first half of an attempt ignores the store
        apriori = store if iteration > 1 else np.zeros_like(store)
        extrinsic, llr, alpha_out, beta_out = half_iteration(
            arith, systematic, apriori, parity1, tail1_x, tail1_z, engines, *(edges[0] or (None, None)))
        edges[0] = (alpha_out, beta_out)
        store = arith.write_back(extrinsic)
        decisions = (llr < 0).astype(np.uint8)
        check = (coding.crc24a(decisions) == 0) & ~(llr == 0).any(axis=1)
        if trace:
            extrinsic_trace.append(store.copy())
            llr_trace.append(llr.copy())

        # Blocks still running take this iteration's decision
        running = passed_at[rows] == 0
        final_decisions[rows[running]] = decisions[running]
        final_pass[rows[running]] = check[running]
        if early_stop:
            passed_at[rows[running & check]] = iteration

        # Interleaved order
        extrinsic, _, alpha_out, beta_out = half_iteration(
            arith, systematic_interleaved, store[:, pi], parity2, tail2_x, tail2_z, engines,
            *(edges[1] or (None, None)))
        edges[1] = (alpha_out, beta_out)
        updated = store.copy()
        updated[:, pi] = arith.write_back(extrinsic)
        store = updated
        if trace:
            extrinsic_trace.append(store.copy())

        if early_stop:
            keep = passed_at[rows] == 0
            if not keep.any():
                break
            if not trace and not keep.all():
                rows = rows[keep]
                inputs = [values[keep] for values in inputs]
                store = store[keep]
                edges = [(alpha[keep], beta[keep]) for alpha, beta in edges]

    iterations = np.where(passed_at > 0, passed_at, iterations_limit)
    return DecodeResult(
        bits=final_decisions[:, :k - 24],
        crc_ok=final_pass,
        iterations=iterations,
        decisions=final_decisions,
        extrinsic=extrinsic_trace,
        llr=llr_trace,
        largest_difference=arith.largest_difference,
    )


def decode(d0, d1, d2, f1=None, f2=None, engines=4, max_iterations=8, early_stop=True,
           wide=False, trace=False):
    """Decode one block bit-exactly, from its three soft streams of K + 4 values.

    Returns a DecodeResult without the batch axis. With trace, extrinsic holds
    the store after every half-iteration (the second half of the stopping
    iteration included) and llr the LLRs of every first half-iteration. wide
    replaces the 12-bit wrap by exact arithmetic, for checking the metric width.
    """
    result = decode_batch(d0, d1, d2, f1, f2, engines, max_iterations, early_stop,
                          FixedArithmetic(wide=wide), trace)
    return DecodeResult(
        bits=result.bits[0],
        crc_ok=bool(result.crc_ok[0]),
        iterations=int(result.iterations[0]),
        decisions=result.decisions[0],
        extrinsic=[store[0] for store in result.extrinsic],
        llr=[values[0] for values in result.llr],
        largest_difference=result.largest_difference,
    )
