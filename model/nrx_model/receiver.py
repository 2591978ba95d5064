"""Port-level model of nrx: register writes and subframes in, status and blocks out.

Only the order of events is modelled. A decode attempt runs as soon as the
subframe that ends its repetition cycle has been combined, so the statuses
and blocks come out in the order the hardware gives them, and a process is
never seen held. Time enters only through the gap rule of the estimator: a
subframe either carries its gap flag, or its arrival cycle, from which the
receiver finds the flag as the RE input and the estimator do.
"""

import dataclasses
import typing

import numpy as np

from . import combiner, config, decoder, ratematch, sequences
from .config import SOFT_PER_SUBFRAME

GAP_UNIT = 1024
GAP_COUNT_LIMIT = 0xFFFF


@dataclasses.dataclass(frozen=True)
class Status:
    """One harq_valid pulse.

    subframe is the index, among all subframes given to the receiver, of the
    one that ended the repetition cycle (not compared). harq_busy[proc] rises
    after that subframe and falls with this pulse.
    """
    proc: int
    crc_ok: bool
    iterations: int
    subframe: int = dataclasses.field(default=None, compare=False)


@dataclasses.dataclass(frozen=True)
class Word:
    """One m_axis transfer."""
    tdata: int
    tkeep: int
    tlast: int
    tuser: int


@dataclasses.dataclass
class Process:
    active: bool = False
    done: bool = False
    working: typing.Optional[config.ProcessSet] = None
    count: int = 0
    restart_at: int = 0
    c_init: int = 0
    attempts: int = 0
    last_crc_ok: bool = False
    last_iterations: int = 0
    buffer: np.ndarray = dataclasses.field(default_factory=combiner.empty_buffer)


def block_words(bits):
    """m_axis words of a decoded block a(0) to a(K-25)."""
    data = np.packbits(np.asarray(bits, dtype=np.uint8))
    count = -(-len(data) // 4)
    words = []
    for index in range(count):
        chunk = data[4 * index:4 * index + 4]
        tdata = sum(int(byte) << (8 * lane) for lane, byte in enumerate(chunk))
        words.append(Word(tdata=tdata, tkeep=(1 << len(chunk)) - 1,
                          tlast=int(index == count - 1), tuser=int(index == 0)))
    return words


def default_frontend():
    from . import frontend
    return frontend


class Receiver:
    """The receiver as seen at its ports.

    frontend is a module or object with equalize(state, words, re_user,
    global_set, gap) -> (304 soft values, state), whose state is None after a
    core reset. None takes the bit-exact model in frontend.py.
    """

    def __init__(self, engines=4, frontend=None):
        self.engines = engines
        self.frontend = frontend if frontend is not None else default_frontend()
        self.registers = config.Registers(engines)
        self.events = []
        self.attempt_log = []
        self.subframe_log = []
        self.core_reset()

    # Inputs

    def write(self, address, value):
        self.registers.write(address, value)

    def read(self, address):
        if address in config.STATUS:
            process = self.processes[config.STATUS.index(address)]
            return (int(process.last_crc_ok) << 1 | (process.last_iterations & 0xF) << 4
                    | (process.attempts & 0xFF) << 8 | int(process.done) << 16)
        if address == config.SYNC:
            return 1 << 3
        return self.registers.read(address)

    def core_reset(self):
        self.processes = [Process(), Process()]
        self.frontend_state = None
        self.last_arrival = 0

    def gap_units(self, arrival):
        """Units of 1024 cycles from the arrival of the last processed subframe, as the estimator sees them.

        arrival is the core_clk cycle, counted from 0 in the first cycle after
        the core reset, in which the last RE of a subframe is written into the
        RE buffer. The count is the number of times the free-running 1024-cycle
        counter of the RE input wrapped between the two arrivals, and stops at
        65535.
        """
        return min(GAP_COUNT_LIMIT, arrival // GAP_UNIT - self.last_arrival // GAP_UNIT)

    def subframe(self, words, re_user, gap=False, arrival=None):
        """Take one subframe; returns its Status if it ended a repetition cycle.

        With an arrival cycle, gap is found from it and GAP_LIMIT: the
        subframe follows a gap when more than GAP_LIMIT units have passed
        since the arrival of the last subframe that was processed. Dropped
        subframes do not count as processed, and the time they spent in the
        RE buffer does not matter. subframe_log gets "dropped", "new_block"
        or "combined" for it.
        """
        proc = re_user & 1
        subframe = (re_user >> 1) & 0xF
        frame_odd = (re_user >> 5) & 1
        new_block = (re_user >> 6) & 1
        restart = ((re_user >> 7) & 1) | new_block
        process = self.processes[proc]
        global_set = self.registers.global_set()

        if new_block:
            pset = self.registers.process_set(proc)
            if not (1 <= pset.n_sf <= 10 and 1 <= pset.m_rep <= 4):
                raise ValueError(f"n_sf {pset.n_sf} or m_rep {pset.m_rep} outside the interface's range")
            process.active = True
            process.done = False
            process.working = pset
            process.count = 0
            process.buffer = combiner.empty_buffer()
        elif not process.active or process.done:
            self.subframe_log.append("dropped")
            return None
        self.subframe_log.append("new_block" if new_block else "combined")
        if arrival is not None:
            gap = self.gap_units(arrival) > global_set.gap_limit
            self.last_arrival = arrival

        soft, self.frontend_state = self.frontend.equalize(self.frontend_state, np.asarray(words), re_user,
                                                           global_set, gap)
        soft = np.asarray(soft, dtype=np.int32)
        if soft.shape != (SOFT_PER_SUBFRAME,):
            raise ValueError("the front end must give 304 soft values")

        pset = process.working
        if restart:
            process.restart_at = process.count
            process.c_init = sequences.scrambling_init(pset.rnti, frame_odd, subframe, global_set.cell_id)
        group = (process.count - process.restart_at) // pset.m_rep
        index = (process.count // pset.m_rep) % pset.n_sf
        combiner.accumulate(process.buffer, combiner.descramble(soft, process.c_init, group),
                            pset.k, pset.e_length, index)
        process.count += 1
        if process.count % pset.cycle_length == 0:
            return self._attempt(proc, global_set)
        return None

    # Decode attempt

    def _attempt(self, proc, global_set):
        process = self.processes[proc]
        pset = process.working
        streams = ratematch.read_streams(process.buffer, pset.k)
        result = decoder.decode(*streams, f1=pset.f1, f2=pset.f2, engines=self.engines,
                                max_iterations=global_set.max_iterations,
                                early_stop=bool(global_set.early_stop), trace=True)
        status = Status(proc=proc, crc_ok=bool(result.crc_ok), iterations=int(result.iterations),
                        subframe=len(self.subframe_log) - 1)
        process.attempts += 1
        process.last_crc_ok = status.crc_ok
        process.last_iterations = status.iterations
        self.events.append(status)
        self.attempt_log.append((proc, streams, result))
        if status.crc_ok:
            self.events.extend(block_words(result.bits))
            process.done = True
        return status

    # Outputs

    @property
    def statuses(self):
        return [event for event in self.events if isinstance(event, Status)]

    @property
    def words(self):
        return [event for event in self.events if isinstance(event, Word)]


def run(items, engines=4, frontend=None):
    """Run a sequence of inputs through a new Receiver and return it.

    Each item is a transmitter.Subframe with its words, an (address, value)
    register write, or the string 'core_reset'.
    """
    receiver = Receiver(engines, frontend)
    for item in items:
        if isinstance(item, str):
            if item != "core_reset":
                raise ValueError(f"unknown event {item}")
            receiver.core_reset()
        elif isinstance(item, tuple):
            receiver.write(*item)
        else:
            receiver.subframe(item.words, item.re_user, item.gap, item.arrival)
    return receiver
