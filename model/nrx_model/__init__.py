"""Reference model of nrx, bit-exact with the RTL at its ports.

A typical vector generator builds a block, codes it, sends it through the
channel and asks the port-level model what the RTL must give::

    import numpy as np
    import nrx_model as nm

    rng = np.random.default_rng(1)
    pset = nm.process_set(2560, n_sf=10, m_rep=2, rnti=0x1234)
    gset = nm.GlobalSet(cell_id=17)
    bits = nm.make_block(pset.k, rng)
    codeword = nm.encode_block(bits, pset)
    subframes = nm.transmission(codeword, 0, pset, gset.cell_id, nm.npdsch_slots(1), cycles=2)
    nm.apply_channel(subframes, nm.Channel(h0=0.8, h1=0.6j, frequency_offset_hz=50, snr_db=12), rng)
    receiver = nm.run_receiver(nm.register_writes(gset, {0: pset}) + subframes)
    receiver.events     # Status and Word records in port order

Configuration
    GlobalSet(cell_id, early_stop, max_iterations, soft_shift, gap_limit)
    ProcessSet(k, f1, f2, n_sf, m_rep, rnti), with e_length = 304 * n_sf
    process_set(k, n_sf=1, m_rep=1, rnti=0): f1 and f2 from the standard's table
    register_writes(global_set, {proc: ProcessSet}) -> [(address, value)]
    Registers(engines): the register file, with reset values, masks and ID

Transmitter
    make_block(k, rng) -> K bits, payload then CRC-24A
    encode_block(bits, pset) -> E codeword bits (turbo code, bit selection from k0 = 2R)
    npdsch_slots(start=0, skip=(0, 5, 9)) -> absolute subframe numbers for a transmission
    transmission(codeword, proc, pset, cell_id, slots, cycles=1, restarts=()) -> [Subframe]
    merge(*transmissions) -> [Subframe] in time order
    Subframe(re_user, abs_subframe, tx, words, gap, arrival)
    re_user(proc, subframe, frame_odd, new_block, scramble_restart)

Channel
    Channel(h0, h1, frequency_offset_hz, initial_phase, snr_db, scale)
    apply_channel(subframes, channel, rng) fills Subframe.words (168 uint32 RE words)

Receiver
    run_receiver(items, engines=4, frontend=None) -> Receiver, for items that are
        Subframes, (address, value) writes or "core_reset"
    Receiver.events: Status(proc, crc_ok, iterations) and Word(tdata, tkeep, tlast, tuser)
        in the order the ports give them; .statuses and .words filter them.
        Status.subframe (not compared) is the index of the input subframe that
        ended the repetition cycle; Receiver.subframe_log holds "dropped",
        "new_block" or "combined" for every input subframe
    Receiver.gap_units(arrival): the estimator's gap count for a subframe arriving in that cycle
    Receiver.attempt_log: (proc, (d0, d1, d2), DecodeResult with trace) of every attempt
    Receiver.read(address): register readback (status fields as after the last event)
    block_words(bits) -> [Word] of a decoded block
    IdealFrontEnd(noise_variance): floating-point stand-in for frontend.py (not bit-exact)

Decoder and pieces
    decode(d0, d1, d2, f1, f2, engines=4, max_iterations=8, early_stop=True, wide=False, trace=False)
        -> DecodeResult(bits, crc_ok, iterations, decisions, extrinsic, llr, largest_difference)
    empty_buffer() -> a cleared (4, 512, 4) soft buffer of banks, words and lanes
    descramble(soft, c_init, group); accumulate(buffer, soft, k, e_length, index): the combiner
    read_streams(buffer, k) -> d0, d1, d2 from a soft buffer
    codeword_addresses(k, e_length) -> (bank*512 + word)*4 + lane of every codeword bit
    crc24a, crc24a_attach, qpp_parameters, qpp_interleaver, turbo_encode, rate_match,
    bit_selection, position_map, soft_address, gold_sequence, nrs_layout, nrs_values,
    data_positions, scrambling_init, scrambling_bits, subframe_grid, quantize, unpack_words
"""

from .channel import Channel, quantize, unpack_words
from .channel import apply as apply_channel
from .coding import (crc24a, crc24a_attach, crc24a_bitwise, qpp_interleaver, qpp_parameters,
                     turbo_encode, QPP_TABLE)
from .combiner import accumulate, descramble, empty_buffer
from .config import GlobalSet, ProcessSet, Registers, process_set, register_writes
from .decoder import DecodeResult, decode, decode_batch
from .ideal_frontend import IdealFrontEnd
from .ratematch import (bit_selection, codeword_addresses, position_map, rate_match, read_streams,
                        soft_address)
from .receiver import Receiver, Status, Word, block_words
from .receiver import run as run_receiver
from .sequences import (data_positions, gold_sequence, nrs_layout, nrs_values, scrambling_bits,
                        scrambling_init)
from .transmitter import (Subframe, encode_block, make_block, merge, npdsch_slots, qpsk, re_user,
                          subframe_grid, transmission)
