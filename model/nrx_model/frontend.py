"""Channel estimator and equalizer, bit-exact with nrx_chest and nrx_equalizer.

The public interface is small:

    state = None                                  # after a core reset
    soft, state = equalize(state, words, re_user, global_set)
    soft, state = equalize(state, words, re_user, global_set, gap=True)

``words`` are the 168 RE words of one subframe (I in [31:16], Q in [15:0]),
``re_user`` its sideband byte and ``global_set`` the global set in force when
the subframe's processing starts (an object with ``cell_id`` and
``soft_shift``, ``soft_shift`` signed from -8 to 7; the raw GLOBAL register
value is taken too). ``gap`` is True when the subframe follows a gap longer
than GAP_LIMIT, which the hardware measures in core_clk cycles. The result is
the 304 soft values of the subframe in codeword-bit order, each from -31 to
31, before descrambling, and the new estimator state. The state is None
before the first subframe; pass it back unchanged for every subframe that the
receiver processes, and not for subframes that it drops.

``estimate(state, words, re_user, global_set, gap=False)`` returns the
estimator's results alone (a ``Job``: the two channel estimates, the phase,
the phase step and the shift that the estimator hands to the equalizer) with
the new state, and ``soft_values(job, words, cell_id)`` applies the equalizer
to them. ``equalize`` is these two in sequence.
"""

import dataclasses
import math

NRS_SYMBOLS = (5, 6, 12, 13)
SUBCARRIERS = 12
RE_PER_SUBFRAME = 168
SOFT_PER_SUBFRAME = 304
GOLD_OFFSET = 1600
NRS_BITS = (218, 219, 220, 221)

CORDIC_ITERATIONS = 14
CORDIC_FRACTION = 2
ATAN_TABLE = tuple(int(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)))
                   for i in range(CORDIC_ITERATIONS))

STEP_RECIPROCAL = 9362        # round(2^16 / 7)
SOFT_LIMIT = 31
SHIFT_BIAS = 3
SHIFT_MAX = 31
FILTER_SHIFT = 3
STEP_FILTER_SHIFT = 8
COUNT_LIMIT = 255
LOOP_STAGE = 63               # subframes since the restart from which the lower loop gains apply
LOOP_NEAR = 5                 # largest elapsed subframes for the lower loop gains
LOOP_PHASE_SHIFT = (1, 2)     # phase correction e / 2, then e / 4
LOOP_STEP_GAIN = (32, 16)     # slot angle correction g * e / d, in 1/256 units
# Slot angle change that moves the step by 65536 / (14 d), one whole turn of theta over d subframes
STEP_ALIAS = tuple((2**23 + d // 2) // d if d else 0 for d in range(21))


@dataclasses.dataclass(frozen=True)
class State:
    """Estimator state kept between subframes."""
    last_subframe: int          # 10 * frame_odd + subframe of the last subframe, 0 to 19
    phase: int                  # accumulated phase at symbol 0, 16-bit turn fraction
    slot_angle: int             # filtered slot-to-slot angle (7 steps), signed 24 bits, 8 of them fraction
    count: int                  # subframes since the restart, saturating at 255
    channel: tuple              # ((H0i, H0q), (H1i, H1q)), 8 times the estimate
    noise: int                  # filtered noise measure
    slot_mean: int = 0          # slot angle filtered without the loop's corrections, as slot_angle
    last_elapsed: int = 0       # elapsed subframes d of the last subframe, 0 after a restart


@dataclasses.dataclass(frozen=True)
class Job:
    """What the estimator hands to the equalizer (the eq_* signals)."""
    h0: tuple
    h1: tuple
    phase: int
    step: int
    shift: int
    restart: bool


# Integer helpers

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def _unpack(word):
    return _signed(word >> 16, 16), _signed(word, 16)


def _global_fields(global_set):
    if isinstance(global_set, int):
        return global_set & 0x1FF, _signed(global_set >> 24, 4)
    if isinstance(global_set, dict):
        return global_set["cell_id"], _signed(global_set["soft_shift"], 4)
    return global_set.cell_id, _signed(global_set.soft_shift, 4)


# Gold sequence bits at the NRS indices

def _x2_masks(indices):
    """For each index n, the c_init bits whose parity gives x2(n + 1600)."""
    length = GOLD_OFFSET + max(indices) + 1
    rows = [1 << i for i in range(31)]
    for n in range(length - 31):
        rows.append(rows[n + 3] ^ rows[n + 2] ^ rows[n + 1] ^ rows[n])
    return tuple(rows[GOLD_OFFSET + n] for n in indices)


def _x1_bits(indices):
    length = GOLD_OFFSET + max(indices) + 1
    x1 = [1] + [0] * 30
    for n in range(length - 31):
        x1.append(x1[n + 3] ^ x1[n])
    return tuple(x1[GOLD_OFFSET + n] for n in indices)


NRS_X2_MASKS = _x2_masks(NRS_BITS)
NRS_X1_BITS = _x1_bits(NRS_BITS)


def nrs_init(cell_id, subframe, slot, symbol_in_slot):
    ns = 2 * subframe + slot
    return 1024 * (7 * (ns + 1) + symbol_in_slot + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def nrs_bits(c_init):
    """c(218) to c(221) of the sequence started with c_init."""
    return tuple(x1 ^ (bin(c_init & mask).count("1") & 1)
                 for x1, mask in zip(NRS_X1_BITS, NRS_X2_MASKS))


def nrs_subcarrier(cell_id, port, symbol, m):
    first = symbol in (5, 12)
    v = (0 if port == 0 else 3) if first else (3 if port == 0 else 0)
    return 6 * m + (v + cell_id % 6) % 6


def data_subcarriers(cell_id, symbol):
    if symbol in NRS_SYMBOLS:
        return [sc for sc in range(SUBCARRIERS) if sc % 3 != cell_id % 3]
    return list(range(SUBCARRIERS))


# CORDIC, as nrx_fe_cordic computes it

def cordic_rotate(x, y, angle):
    """(x + jy) rotated by angle (16-bit turn fraction), times the CORDIC gain."""
    angle &= 0xFFFF
    quadrant = ((angle + 0x2000) >> 14) & 3
    residual = _signed(angle - (quadrant << 14), 16)
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    x <<= CORDIC_FRACTION
    y <<= CORDIC_FRACTION
    z = residual
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return x >> CORDIC_FRACTION, y >> CORDIC_FRACTION


def cordic_angle(x, y):
    """Angle of (x + jy) as a 16-bit turn fraction, 0 for (0, 0)."""
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    x <<= CORDIC_FRACTION
    y <<= CORDIC_FRACTION
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z & 0xFFFF


# Estimator

def _bit_length(value):
    return value.bit_length() if value > 0 else 0


def _divide(value, divisor):
    """value / divisor rounded towards zero, as the estimator's divider gives it."""
    quotient = abs(value) // divisor
    return -quotient if value < 0 else quotient


def _nearest_branch(slot_angle, slot_mean, elapsed, last_elapsed):
    """The slot angle moved by whole turns of theta to the branch nearest the mean."""
    if elapsed != last_elapsed:
        return slot_angle
    alias = STEP_ALIAS[elapsed]
    offset = _signed(slot_angle - slot_mean, 24)
    if offset > alias >> 1:
        return _signed(slot_angle - alias, 24)
    if offset < -(alias >> 1):
        return _signed(slot_angle + alias, 24)
    return slot_angle


def shift_of(noise, soft_shift):
    return max(0, min(SHIFT_MAX, _bit_length(noise) - SHIFT_BIAS + soft_shift))


def estimate(state, words, re_user, global_set, gap=False):
    """Channel, phase and scale of one subframe; returns (Job, new State)."""
    cell_id, soft_shift = _global_fields(global_set)
    subframe = (re_user >> 1) & 0xF
    frame_odd = (re_user >> 5) & 1
    absolute = 10 * frame_odd + subframe
    restart = state is None or gap
    if len(words) != RE_PER_SUBFRAME:
        raise ValueError("a subframe has 168 RE words")

    # LS estimates by sign changes, summed and differenced per symbol
    total = {}
    difference = {}
    for symbol in NRS_SYMBOLS:
        slot, symbol_in_slot = divmod(symbol, 7)
        c = nrs_bits(nrs_init(cell_id, subframe, slot, symbol_in_slot))
        for port in (0, 1):
            ls = []
            for m in (0, 1):
                yi, yq = _unpack(int(words[SUBCARRIERS * symbol + nrs_subcarrier(cell_id, port, symbol, m)]))
                s0 = 1 - 2 * c[2 * m]
                s1 = 1 - 2 * c[2 * m + 1]
                ls.append((s0 * yi + s1 * yq, s0 * yq - s1 * yi))
            total[port, symbol] = (ls[0][0] + ls[1][0], ls[0][1] + ls[1][1])
            difference[port, symbol] = (ls[0][0] - ls[1][0], ls[0][1] - ls[1][1])

    # Noise from the subcarrier differences
    noise = 0
    for d in difference.values():
        noise += _saturate(d[0] >> 2, 16) ** 2 + _saturate(d[1] >> 2, 16) ** 2

    # Slot-to-slot correlation and its angle
    corr_i = 0
    corr_q = 0
    for port in (0, 1):
        s0 = [_saturate((total[port, 5][n] + total[port, 6][n]) >> 3, 16) for n in (0, 1)]
        s1 = [_saturate((total[port, 12][n] + total[port, 13][n]) >> 3, 16) for n in (0, 1)]
        corr_i += s1[0] * s0[0] + s1[1] * s0[1]
        corr_q += s1[1] * s0[0] - s1[0] * s0[1]
    while not (-(1 << 18) <= corr_i < (1 << 18) and -(1 << 18) <= corr_q < (1 << 18)):
        corr_i >>= 1
        corr_q >>= 1
    slot_angle = _signed(cordic_angle(corr_i, corr_q), 16)

    # Step per symbol and accumulated phase
    # After a restart the filters follow a running mean, with weight 1/2^m
    # for the subframes from 2^m - 1 to 2^(m+1) - 2 since the restart, until
    # they reach their final weights. The slot angle keeps 8 fraction bits,
    # so that its small corrections at weight 1/256 still count.
    count = 0 if restart else min(state.count + 1, COUNT_LIMIT)
    step_weight = min(_bit_length(count + 1) - 1, STEP_FILTER_SHIFT)
    weight = min(step_weight, FILTER_SHIFT)

    # The loop below cannot see a step that is off by 65536 / (14 d), since
    # theta then turns by whole turns between subframes d apart, and it holds
    # such a step against the slow slot angle filter. The slot angle itself
    # has no such ambiguity, so a second filter follows it without the loop's
    # corrections. While d repeats, the step moves to the branch nearest that
    # mean, which changes theta over d subframes by whole turns only.
    elapsed = 0 if restart else (absolute - state.last_subframe) % 20 or 20
    if restart:
        slot_mean = slot_angle << 8
        slot_angle = slot_angle << 8
    else:
        slot_mean = _signed(state.slot_mean + (_signed((slot_angle << 8) - state.slot_mean, 24) >> step_weight), 24)
        slot_angle = _signed(state.slot_angle + (_signed((slot_angle << 8) - state.slot_angle, 24) >> step_weight), 24)
        slot_angle = _nearest_branch(slot_angle, slot_mean, elapsed, state.last_elapsed)
    step = ((slot_angle >> 8) * STEP_RECIPROCAL + 0x8000) >> 16
    if restart:
        phase = 0
    else:
        phase = (state.phase + 14 * elapsed * step) & 0xFFFF

    # Derotated sums of each port
    def derotated(phase):
        sums = []
        for port in (0, 1):
            sum_i = 0
            sum_q = 0
            for symbol in NRS_SYMBOLS:
                angle = (phase + symbol * step) & 0xFFFF
                ri, rq = cordic_rotate(total[port, symbol][0], total[port, symbol][1], -angle)
                sum_i += ri
                sum_q += rq
            sums.append((sum_i, sum_q))
        return sums

    sums = derotated(phase)

    # The angle of the derotated sums against the filtered channel is the
    # error of the accumulated phase. Part of it corrects the phase, and a
    # share goes into the slot angle, so a wrong step is worked off instead
    # of turning into a steady drift that the channel filter lags behind.
    # We divide the step's share by the elapsed subframes d, because a step
    # error reaches the phase d times over and the loop would otherwise ring
    # at d = 10 and diverge from d = 12 on. The lower gains let less noise
    # into the phase, but subframes far apart need the higher ones.
    if not restart:
        error_i = 0
        error_q = 0
        for port in (0, 1):
            ui, uq = (_saturate(v >> 2, 16) for v in sums[port])
            hi, hq = (_saturate(v >> 2, 16) for v in state.channel[port])
            error_i += ui * hi + uq * hq
            error_q += uq * hi - ui * hq
        while not (-(1 << 18) <= error_i < (1 << 18) and -(1 << 18) <= error_q < (1 << 18)):
            error_i >>= 1
            error_q >>= 1
        error = _signed(cordic_angle(error_i, error_q), 16)
        final = count >= LOOP_STAGE and elapsed <= LOOP_NEAR
        phase = (phase + (error >> LOOP_PHASE_SHIFT[final])) & 0xFFFF
        slot_angle = _signed(slot_angle + _divide(LOOP_STEP_GAIN[final] * error, elapsed), 24)
        sums = derotated(phase)

    # Channel and noise filters
    channel = []
    for port in (0, 1):
        sum_i, sum_q = sums[port]
        if restart:
            channel.append((sum_i, sum_q))
        else:
            old_i, old_q = state.channel[port]
            channel.append((old_i + ((sum_i - old_i) >> weight),
                            old_q + ((sum_q - old_q) >> weight)))
    if not restart:
        noise = state.noise + ((noise - state.noise) >> weight)

    job = Job(
        h0=(_saturate(channel[0][0] >> 3, 16), _saturate(channel[0][1] >> 3, 16)),
        h1=(_saturate(channel[1][0] >> 3, 16), _saturate(channel[1][1] >> 3, 16)),
        phase=phase,
        step=step & 0xFFFF,
        shift=shift_of(noise, soft_shift),
        restart=restart,
    )
    new_state = State(last_subframe=absolute, phase=phase, slot_angle=slot_angle, count=count,
                      channel=tuple(channel), noise=noise, slot_mean=slot_mean, last_elapsed=elapsed)
    return job, new_state


# Equalizer

def _round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def soft_values(job, words, cell_id):
    """The 304 soft values of a subframe from the estimator's Job."""
    soft = []
    for symbol in range(14):
        angle = (job.phase + symbol * _signed(job.step, 16)) & 0xFFFF
        g0 = [_saturate(v, 16) for v in cordic_rotate(job.h0[0], job.h0[1], angle)]
        g1 = [_saturate(v, 16) for v in cordic_rotate(job.h1[0], job.h1[1], angle)]
        carriers = data_subcarriers(cell_id, symbol)
        for pair in range(len(carriers) // 2):
            ai, aq = _unpack(int(words[SUBCARRIERS * symbol + carriers[2 * pair]]))
            bi, bq = _unpack(int(words[SUBCARRIERS * symbol + carriers[2 * pair + 1]]))
            sums = (
                g0[0] * ai + g0[1] * aq + g1[0] * bi + g1[1] * bq,
                g0[0] * aq - g0[1] * ai + g1[1] * bi - g1[0] * bq,
                g0[0] * bi + g0[1] * bq - g1[0] * ai - g1[1] * aq,
                g0[0] * bq - g0[1] * bi - g1[1] * ai + g1[0] * aq,
            )
            for value in sums:
                soft.append(max(-SOFT_LIMIT, min(SOFT_LIMIT, _round_shift(value, job.shift))))
    if len(soft) != SOFT_PER_SUBFRAME:
        raise AssertionError("data RE count is not 152")
    return soft


def equalize(state, words, re_user, global_set, gap=False):
    """304 soft values of one subframe and the new estimator state."""
    job, new_state = estimate(state, words, re_user, global_set, gap)
    cell_id, _ = _global_fields(global_set)
    return soft_values(job, words, cell_id), new_state


def check_constants():
    """Table values the RTL holds as literals, for the unit test to compare."""
    return {
        "atan": ATAN_TABLE,
        "nrs_x2_masks": NRS_X2_MASKS,
        "nrs_x1_bits": NRS_X1_BITS,
    }


__all__ = ["State", "Job", "estimate", "soft_values", "equalize", "cordic_rotate", "cordic_angle",
           "nrs_bits", "nrs_init", "shift_of", "check_constants"]
