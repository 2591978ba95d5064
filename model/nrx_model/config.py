"""Configuration sets and their registers."""

import dataclasses

from . import coding

ID = 0x00
GLOBAL = 0x01
GAP_LIMIT = 0x02
SCRATCH = 0x03
PROCESS_BASE = (0x08, 0x0C)
STATUS = (0x10, 0x11)
SYNC = 0x12

# Writable bits of each register; other fields read as 0
WRITE_MASK = {
    GLOBAL: 0x0F0F11FF,
    GAP_LIMIT: 0x0000FFFF,
    SCRATCH: 0xFFFFFFFF,
}
PROCESS_MASKS = (0x00000FFF, 0x03FF01FF, 0x0000070F, 0x0000FFFF)
for _base in PROCESS_BASE:
    for _offset, _mask in enumerate(PROCESS_MASKS):
        WRITE_MASK[_base + _offset] = _mask

RESET_VALUE = {
    GLOBAL: 0x00081000,
    GAP_LIMIT: 0x000003F8,
    SCRATCH: 0,
}
for _base in PROCESS_BASE:
    RESET_VALUE.update({_base: 0x28, _base + 1: 0x000A0003, _base + 2: 0x0101, _base + 3: 0})

SOFT_PER_SUBFRAME = 304


@dataclasses.dataclass(frozen=True)
class GlobalSet:
    cell_id: int = 0
    early_stop: int = 1
    max_iterations: int = 8
    soft_shift: int = 0
    gap_limit: int = 1016

    def writes(self):
        value = ((self.cell_id & 0x1FF) | (self.early_stop & 1) << 12
                 | (self.max_iterations & 0xF) << 16 | (self.soft_shift & 0xF) << 24)
        return [(GLOBAL, value), (GAP_LIMIT, self.gap_limit & 0xFFFF)]


@dataclasses.dataclass(frozen=True)
class ProcessSet:
    k: int = 40
    f1: int = 3
    f2: int = 10
    n_sf: int = 1
    m_rep: int = 1
    rnti: int = 0

    @property
    def e_length(self):
        return SOFT_PER_SUBFRAME * self.n_sf

    @property
    def cycle_length(self):
        return self.n_sf * self.m_rep

    def writes(self, proc):
        base = PROCESS_BASE[proc]
        return [
            (base, self.k & 0xFFF),
            (base + 1, (self.f1 & 0x1FF) | (self.f2 & 0x3FF) << 16),
            (base + 2, (self.n_sf & 0xF) | (self.m_rep & 0x7) << 8),
            (base + 3, self.rnti & 0xFFFF),
        ]


def process_set(k, n_sf=1, m_rep=1, rnti=0):
    """A process set with f1 and f2 from the standard's table."""
    f1, f2 = coding.qpp_parameters(k)
    return ProcessSet(k=k, f1=f1, f2=f2, n_sf=n_sf, m_rep=m_rep, rnti=rnti)


def register_writes(global_set=None, sets=None):
    """(address, value) ring writes for a global set and a {proc: ProcessSet} map."""
    writes = []
    if global_set is not None:
        writes += global_set.writes()
    for proc, pset in sorted((sets or {}).items()):
        writes += pset.writes(proc)
    return writes


def _signed4(value):
    return value - 16 if value & 8 else value


class Registers:
    """The ring node's register file as the host sees it."""

    def __init__(self, engines=4):
        self.engines = engines
        self.values = dict(RESET_VALUE)

    def write(self, address, value):
        if address in WRITE_MASK:
            self.values[address] = value & WRITE_MASK[address]

    def read(self, address):
        if address == ID:
            return 0x4E525800 | (self.engines & 0xFF)
        return self.values.get(address, 0)

    def global_set(self):
        value = self.values[GLOBAL]
        return GlobalSet(
            cell_id=value & 0x1FF,
            early_stop=(value >> 12) & 1,
            max_iterations=(value >> 16) & 0xF,
            soft_shift=_signed4((value >> 24) & 0xF),
            gap_limit=self.values[GAP_LIMIT],
        )

    def process_set(self, proc):
        base = PROCESS_BASE[proc]
        qpp = self.values[base + 1]
        rate = self.values[base + 2]
        return ProcessSet(
            k=self.values[base],
            f1=qpp & 0x1FF,
            f2=(qpp >> 16) & 0x3FF,
            n_sf=rate & 0xF,
            m_rep=(rate >> 8) & 0x7,
            rnti=self.values[base + 3],
        )
