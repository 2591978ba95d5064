Denovo-NRX plan
===============

Denovo-NRX is the NB-IoT downlink shared-channel (NPDSCH) receiver of the modem chip. It takes the post-FFT resource elements (REs) of one resource block, estimates the channel of both transmit ports, removes the residual frequency drift and combines the two-port transmit diversity into QPSK soft bits. The soft bits of each repetition are added into the soft buffer of one of two HARQ processes, and after each repetition cycle a parallel turbo decoder tries the transport block. A block whose CRC passes leaves on a 32-bit AXI4-Stream to the MAC, and each attempt reports its result on the HARQ status ports.

The block is one flat level on sky130hd, closed at 104 MHz under the long-life grade, with about 85,000 standard cells and 13 SRAM macros. Its top module and its sign-off configuration are both called ``nrx``. What is seen at the ports and registers is specified in the Denovo-NRX interface document, and this plan describes how the design produces it.

The requirements ask for the LTE turbo code with its contention-free (QPP) interleaver, although the standard codes NPDSCH with a tail-biting convolutional code. No published NPDSCH vectors apply for that reason, and the transmitter of the reference model is the only reference for the coded chain. The model is bit-exact with the RTL at the ports.

Units and pipeline
------------------

The engine count ``ENGINES`` (P in the formulas) sizes the decoder. We plan for P = 4, and P = 1 and 2 elaborate and work too. The ID register reports the value that was built. The cell estimates below are for P = 4 and are replaced by the synthesized counts at the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - Unit
     - Function
     - Clock
     - Estimated cells
   * - ``nrx_ring_node``
     - Register ring node, configuration and status registers
     - ring_clk
     - 1,500
   * - ``nrx_cfg_cdc``
     - Handshake crossings of the three configuration sets and of the status
     - both
     - 600
   * - ``nrx_re_input``
     - RE stream input, subframe alignment, RE buffer writes, arrival stamps
     - core_clk
     - 800
   * - ``nrx_chest``
     - Subframe sequencing, NRS generation, LS estimates, phase tracking, channel filters, noise estimate
     - core_clk
     - 6,000
   * - ``nrx_equalizer``
     - Phase removal, SFBC combining, QPSK soft bits
     - core_clk
     - 6,000
   * - ``nrx_combiner``
     - Descrambling, circular-buffer positions, read-modify-write into the soft banks, bank clear
     - core_clk
     - 4,000
   * - ``nrx_soft_buffer``
     - The eight soft banks, with port selection between the combiner and the decoder
     - core_clk
     - 3,000
   * - ``nrx_scheduler``
     - HARQ process states, working configuration, attempt launch, bank ownership, status
     - core_clk
     - 1,000
   * - ``nrx_turbo``
     - Half-iteration control, QPP address generators, crossbars, segment-edge metrics, hard-decision buffer, CRC-24A
     - core_clk
     - 9,000
   * - ``nrx_map_engine`` (P copies)
     - One max-log-MAP engine with its window buffers
     - core_clk
     - 14,000 each
   * - ``nrx_axis_out``
     - AXI4-Stream output of the decoded block
     - core_clk
     - 500
   * - ``nrx_passthru``
     - The two register stages of the uplink sample bus
     - core_clk
     - 600

That is about 89,000 cells at P = 4, 61,000 at P = 2 and 47,000 at P = 1. The first synthesis of the full RTL gave 90,335, 60,669 and 46,089 cells (run record "Engine count at the first synthesis"), so P = 4 is the count nearest the estimate of the requirements. SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``nrx_sram_512x32``, ``nrx_sram_1024x8``, ``nrx_clock_gate``, ``nrx_sync`` and ``nrx_reset_sync``.

A subframe passes through the design in four steps. The RE input writes its 168 REs into one half of the RE buffer while the other half is being processed. The estimator then reads the 16 NRS of the subframe (8 for each port), updates its phase and channel filters and hands the estimates to the equalizer, which reads the 152 data REs back and produces 304 soft bits. The combiner takes each soft bit as it comes, descrambles it, finds its place in the circular buffer and adds it into the banks of the process that the subframe belongs to. When the last subframe of a repetition cycle has been combined, the process is held and the scheduler starts a decode attempt. The decoder reads the four banks of the held process, keeps its extrinsic values in its own four banks and writes the hard decisions into the hard-decision buffer, from which the output unit sends a block that passed.

The register ring runs on ring_clk. Its node holds the registers of the host and sends each configuration set to the core by a handshake, and the status of both processes comes back the same way. Everything else runs on core_clk.

Subframe timing
~~~~~~~~~~~~~~~

A subframe lasts 1 ms on air, which is 104,000 core_clk cycles, and REs come in bursts at up to one per cycle. ``re_first`` marks RE 0 of each subframe and carries the sideband ``re_user`` (process, subframe number, frame parity, new-block and scrambling-restart flags). The input aligns to ``re_first``, so a core reset in the middle of a subframe never misaligns the subframes after it.

The estimator advances its accumulated phase by 14 symbol steps for each subframe that has elapsed since the last one it processed. It counts the elapsed subframes from the subframe number and the frame parity, so subframes without NPDSCH (0, 5 and 9 on the anchor carrier) are not lost. Those two fields identify a subframe only modulo 20, though, and a longer pause in reception would go unnoticed. A core_clk counter therefore also times the gap, in units of 1024 cycles, from the arrival of one processed subframe to the arrival of the next, where a subframe arrives in the cycle in which its last RE is written into the RE buffer. A subframe that arrives more than ``GAP_LIMIT`` units after the last processed one restarts the phase and channel filters from its own NRS, and so does the first subframe after a core reset. The reset value 1016 gives 1,040,384 cycles, about ten subframes, which is halfway to the ambiguity at 20. Because the gap is taken at arrival, a wait in the RE buffer behind a held process changes nothing. Timed from one processing start to the next, as in the first design, a long wait of the earlier subframe shortened the measured gap, and a pause of 20 subframes could then pass without a restart.

Transmission conventions
------------------------

The model's transmitter and the receiver use these conventions.

QPSK maps bits (b0, b1) to ``((1 - 2*b0) + j*(1 - 2*b1)) / sqrt(2)``, so a positive soft value means bit 0.

Within a subframe, data symbol n carries codeword bits ``e = 304*i + 2*n`` and ``e + 1``, where i is the codeword subframe index. Data symbols fill the data REs in RE order (symbol by symbol, subcarrier ascending), skipping the NRS REs of both ports.

NRS follow the standard (TS 36.211, section 10.2.6): in symbols 5, 6, 12 and 13, at subcarriers ``6*m + (v + cell_id % 6) % 6`` for m = 0 and 1, with v = 0 for port 0 and 3 for port 1 in the first NRS symbol of a slot and swapped in the second. The value is ``r(m + 109)`` of the sequence of that symbol and slot, ``r(m) = ((1 - 2*c(2m)) + j*(1 - 2*c(2m+1))) / sqrt(2)``, with ``c_init = 2^10 * (7*(ns + 1) + l + 1) * (2*cell_id + 1) + 2*cell_id + 1``, ``ns = 2*subframe + slot`` and l = 5 or 6 the symbol in the slot. Both ports use the same sequence.

Transmit diversity pairs the data symbols of each OFDM symbol in subcarrier order (12 or 8 data REs give 6 or 4 pairs). For the pair x0, x1 on REs A and B, port 0 sends x0 on A and x1 on B, and port 1 sends ``-conj(x1)`` on A and ``conj(x0)`` on B, both scaled by ``1/sqrt(2)``. The receiver forms ``conj(h0)*yA + h1*conj(yB)`` for x0 and ``conj(h0)*yB - h1*conj(yA)`` for x1.

Scrambling uses the Gold sequence of TS 36.211, section 7.2, with ``c_init = rnti * 2^14 + frame_odd * 2^13 + subframe * 2^9 + cell_id``, taken from the subframe that restarts it. Soft bit j of a subframe is descrambled with ``c(304*g + j)``, where g counts the groups of ``m_rep`` subframes of the process since the last restart (``g = (s - s_restart) / m_rep``, s counting subframes since ``new_block``). A set sequence bit inverts the soft value. The codeword subframe index is ``i = (s / m_rep) % n_sf``, and a repetition cycle ends with the subframe for which ``(s + 1) % (n_sf * m_rep) == 0``.

Channel estimation and equalization
-----------------------------------

The estimator and the equalizer work on one subframe at a time, in integer arithmetic that the model's front end (``frontend.equalize``) repeats bit for bit. Each unit has one 16 x 16 multiplier and one CORDIC and uses them in sequence, so a subframe takes about 2,900 cycles from the start of its job to its last soft value, of which the estimator takes about 470. The estimator reads the 16 NRS once for the LS estimates and again for each pass of rotations, so it keeps only the slot sums between them. In what follows ``>>`` is an arithmetic shift (rounding towards minus infinity), ``sat16`` saturates to [-32768, 32767] and angles are 16-bit fractions of a turn, so 65536 is a full turn and angle arithmetic is modulo 2^16. The phase step is a signed 16-bit value.

RE words hold I and Q as 16-bit two's complement values. The LS estimates and their sums are exact at any input level, but the estimate handed to the equalizer grows by about 2.33 and the equalizer's rotated estimate by about 3.84 against a port coefficient, and both saturate at 16 bits. A port coefficient should therefore stay below about 2^13 LSB. The model's channel uses 2048 LSB for a unit coefficient.

Only subframes that the estimator processes touch its state. A dropped subframe changes nothing except the gap count, and a subframe that waits in the RE buffer is estimated when it starts. The filters restart from the subframe's own NRS after a core reset and after a gap of more than ``GAP_LIMIT`` units (see Subframe timing).

The gap is measured in two places. The RE input runs a 10-bit cycle counter freely from the core reset and counts its wraps, the 1024-cycle boundaries, in a 16-bit register that stops at 65,535. When the last RE of a subframe is written, the count so far becomes that subframe's arrival stamp, kept beside its ``re_user`` byte, and the count starts again from the boundaries still to come (a boundary in that very cycle goes to the next stamp). Every boundary therefore lies in exactly one stamp, and the stamps of consecutive subframes add up to the boundaries between any two arrivals. The estimator adds the stamps of the subframes that it drops into ``gap_units``, saturating at 65,535. For a subframe that it processes it adds the subframe's own stamp, restarts the filters if the sum exceeds ``GAP_LIMIT`` and clears ``gap_units``. A value of 65,535 therefore never restarts them. An interval of L cycles holds ``floor(L / 1024)`` or one more boundaries, so subframes d apart, 101.5625*d units, read 1,015 or 1,016 units at d = 10, and a restart at d = 11 needs a limit below 1,117. For example, a subframe that arrives 20,000 cycles after the last processed one reads 19 or 20 units whether it was processed at once or waited 50,000 cycles behind a held process. Note that arrivals wait too while ``re_ready`` is low, so a stall of the stream by a full RE buffer counts as a gap, and one longer than ``GAP_LIMIT`` restarts the filters.

CORDIC
~~~~~~

The CORDIC runs 14 micro-rotations with the table ``atan(i) = round(atan(2^-i) * 65536 / (2*pi))`` for i = 0 to 13, which is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Its x and y carry two fraction bits, so an input is multiplied by 4 first and an output is the internal value ``>> 2``. The CORDIC gain (about 1.6468) is not removed.

A rotation of (x, y) by angle a first turns by the nearest quarter turn, ``q = ((a + 8192) >> 14) % 4``, which maps (x, y) to (x, y), (-y, x), (-x, -y) or (y, -x), and leaves ``z = a - 16384*q`` as a signed value from -8192 to 8191. Micro-rotation i then gives ``(x - (y >> i), y + (x >> i), z - atan(i))`` when z is 0 or more and ``(x + (y >> i), y - (x >> i), z + atan(i))`` otherwise.

The angle of (x, y) starts from z = 0, or from z = 32768 with (x, y) negated when x is negative. Micro-rotation i then gives ``(x + (y >> i), y - (x >> i), z + atan(i))`` when y is 0 or more and ``(x - (y >> i), y + (x >> i), z - atan(i))`` otherwise, and the angle is z modulo 2^16. The angle of (0, 0) is 0. The micro-rotations alone would add up every table entry, to 18,181 (about 100 degrees), and a blank subframe would then throw the phase loop off.

Inputs are 20-bit signed values. Internally x and y have 24 bits, two of them fraction, which hold every input below times the CORDIC gain, and z has 16 bits.

LS estimates and noise
~~~~~~~~~~~~~~~~~~~~~~

The NRS sequence bits of each NRS symbol are c(218) to c(221) of the sequence given under Transmission conventions. The RTL computes them from ``c_init`` as the parity of ``c_init`` under four fixed masks, XORed with the fixed x1 bits. For the NRS RE m (0 or 1) of port p in symbol l, with ``s0 = 1 - 2*c(218 + 2m)`` and ``s1 = 1 - 2*c(219 + 2m)``, the LS estimate is exact:

``LS = (s0*I + s1*Q, s0*Q - s1*I)``

This is the channel times sqrt(2). For each port and NRS symbol the estimator keeps the sum ``T(p, l) = LS(m=0) + LS(m=1)``. The difference ``D = LS(m=0) - LS(m=1)`` of the two subcarriers measures the noise, and the subframe's noise measure is the sum over both ports and the four symbols of ``sat16(D_I >> 2)^2 + sat16(D_Q >> 2)^2``. For a flat channel its mean is twice the complex noise variance of an RE in LSB^2.

Phase step
~~~~~~~~~~

The two slots of a port are seven symbols apart. With ``S(p, t) = sat16((T(p, 7t+5) + T(p, 7t+6)) >> 3)`` for slot t, the correlation ``C = S(p=0, 1)*conj(S(p=0, 0)) + S(p=1, 1)*conj(S(p=1, 0))`` is exact. Both parts of C are then halved together (``>> 1``) until each lies in [-2^18, 2^18), and the CORDIC gives its angle psi, which is seven steps.

The filters count the subframes n since the last restart (0 at the restart, then ``min(n + 1, 255)``). After a restart they follow a running mean, with the weights below, and then keep their final weights. We filter the slot angle down to 1/256 because the accumulated phase integrates every error of the step, and a residual frequency offset hardly changes between subframes.

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1, 2
     - 3 to 6
     - 7 to 14
     - 15 and more
   * - Slot angle filter shift ``ws``
     - restart
     - 1
     - 2
     - 3
     - ``min(floor(log2(n + 1)), 8)``
   * - Channel and noise filter shift ``w``
     - restart
     - 1
     - 2
     - 3
     - 3

The filtered slot angle A has 24 bits, 8 of them fraction. At a restart ``A = 256*psi``, and otherwise ``A = A + (wrap24(256*psi - A) >> ws)``, modulo 2^24, where wrap24 takes the difference as a signed 24-bit value. The slot angle mean M follows psi in the same way, with the same weights, but takes none of the loop's corrections described below. While d repeats, A is then moved to its branch nearest M (see Branch of the step), and the step is ``step = ((A >> 8) * 9362 + 32768) >> 16``, since 9362 is 2^16 / 7 rounded. A is read as a signed 24-bit value here, so ``A >> 8`` is a signed 16-bit value and a negative offset gives a negative step (-234 at -50 Hz).

Accumulated phase
~~~~~~~~~~~~~~~~~

The phase theta belongs to symbol 0 of the subframe. It is 0 at a restart. Otherwise, before the correction below, with ``a = 10*frame_odd + subframe`` and the previous processed subframe's a', the subframe has ``d = (a - a') % 20`` subframes of distance, where 0 counts as 20, and ``theta = theta' + 14*d*step``. The step in this sum is the subframe's own, computed from A after the update by this subframe's psi and the branch choice, and before the correction below. Symbol l of the subframe has the phase ``theta + l*step``. At 50 Hz the step is 234, so from subframe 4 to subframe 6, with subframe 5 skipped, d is 2 and theta advances by 6552.

The distance d ranges from 1 to 20. At the reset ``GAP_LIMIT`` of 1016 units, processed subframes are at most 10 apart, because a distance of 11 subframes (1,117 or 1,118 units) restarts the filters. A larger d is seen only with a larger ``GAP_LIMIT``. A value of 1,219 units or more lets d = 12 through, and 2,032 or more lets d = 20 through.

Channel filter and phase correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sum T(p, l) is rotated by ``-(theta + l*step)`` and the four results of a port are added into U(p). At a restart the filter H(p) takes U(p) directly.

Otherwise the estimator first measures how far the accumulated phase has strayed. A step that is a little wrong makes theta drift steadily, and the channel filter would then lag the drift by about seven subframes' worth. With ``u = sat16(U >> 2)`` and ``h = sat16(H >> 2)`` per part, the error vector ``E = u(p=0)*conj(h(p=0)) + u(p=1)*conj(h(p=1))`` is exact, it is halved until both parts lie in [-2^18, 2^18) as C is, and its angle e (signed) gives the corrections:

* ``theta = theta + (e >> k)``
* ``A = A + c``, modulo 2^24, which acts on the step from the next subframe on, with ``c = g*e / d`` rounded towards zero (``c = sign(e) * floor(g*|e| / d)``)

The gains are k = 2 and g = 16 for a subframe with n of 63 or more and d of 5 or less, and k = 1 and g = 32 otherwise. An E of (0, 0) has the angle 0, so a subframe without signal leaves theta and A as they are. The RTL divides ``g*|e|``, at most 2^20, by d with a restoring divider that makes one quotient bit a cycle. The division and the update of A take 23 cycles and overlap the second pass of rotations, so the estimator takes no longer.

A step error shows up in the next e multiplied by 14*d, so the division by d keeps the loop's gain the same at every distance. Without it the loop rings with alternating sign at d = 10 and diverges from d = 12 on. The lower gains let less of the noise of e into theta and the step, which pays at low SNR when the subframes are close together. Subframes far apart need the higher gains, because the noise of the step reaches theta 14*d times over and only the loop works it off. In model runs the lower gains gave a larger error than the higher ones from d = 10 on and about the same at d = 5. We also keep the higher gains until n = 63, where the slot angle filter has reached ``ws`` = 6. A switch at n = 15 left the step noisy while the phase correction was already small, and subframes 12 apart then strayed beyond 45 degrees in 1.7 % of the estimates between n = 15 and n = 80 at 8 dB.

The sums T are then rotated again with the corrected theta and the same step, and these U(p) go into the filter, ``H = H + ((U - H) >> w)`` for I and Q. This is a second-order loop around the channel filter. The plain loop, with ``A = A + 32*e`` and ``theta = theta + (e >> 1)`` throughout, left 51 % of the estimates beyond 45 degrees at every 10th subframe and 0 dB, which is why the correction of A is divided by d and the gains are staged.

Branch of the step
~~~~~~~~~~~~~~~~~~

The loop sees the step only through theta, and theta advances by 14*d steps between processed subframes. A step that is off by ``65536 / (14*d)`` therefore turns theta by one turn more or less, and e cannot see it. At d = 10 that is 468 (about 100 Hz), at d = 20 it is 234 (50 Hz). Within a subframe, though, such a step tilts the symbol phases by about 2.6 degrees a symbol at d = 10, and the channel filter settles on the mean, so the first and last symbols are about 23 and 10 degrees off. The loop also holds such a step against the slot angle filter, because every small move away from it shows up in e and the correction c pushes A back, whereas the filter pulls with a weight of only 1/256. At 0 dB the first few values of psi are noisy enough to start the loop on that branch, and before the branch choice 13 of 128 model runs at d = 10 and 0 Hz stayed there, as did 36 of 128 at d = 20 and 50 Hz.

The slot angle psi has no such ambiguity, since one subframe measures it over the whole range of plus or minus 4681 (1000 Hz). The mean M is psi filtered exactly as A is, without the loop's corrections, so it is noisier than A but never locks to a wrong branch. When a subframe has the same d as the one before it, the estimator moves A by whole turns of theta towards M. With ``D = wrap24(A - M)`` and the slot angle change of one turn, ``Q(d) = round(2^23 / d)``, it sets ``A = A - Q(d)`` if D is above ``Q(d) >> 1``, ``A = A + Q(d)`` if D is below ``-(Q(d) >> 1)``, and leaves A as it is otherwise. The step then changes by the nearest whole number to 65536 / (14*d), so theta over the d subframes changes by one turn and at most 156 units (0.9 degree) besides at d = 10, and 296 units at d = 20. The loop takes that up like any small error. For example, at d = 10 Q is 838,861, so A moves when it is more than 419,430 (a step of 234, 50 Hz) from M. When d changes from one subframe to the next the move would turn theta over the new distance by a fraction of a turn, and a wrong step is not hidden from e anyway, so the estimator leaves A alone. In the same 128 runs with a move at every d, all but 0, 5 and 9 at -10 dB gave 11.2 % of the estimates beyond 45 degrees instead of 9.4 %. M and the d of the last subframe (0 after a restart) are kept with the estimator state. The RTL holds Q(d) in a table of 20 entries and makes the move in the first cycle of the step pass, so the estimator takes no longer.

The table gives the model's phase error with unit port coefficients, over 128 runs of 400 processed subframes with seeds 0 to 127, leaving out the first 80 of each (the model's record "Estimator phase study", from the long form of the estimator study). The error is the angle between each symbol's rotated estimate and the true channel of that symbol and port, and an error beyond 45 degrees turns a QPSK bit even without noise. A run is locked off when its step over its last 100 subframes is more than 100 from the true step.

.. list-table::
   :header-rows: 1

   * - NPDSCH subframes, SNR per RE, offset
     - rms error
     - beyond 45 degrees
     - runs locked off
     - without the branch choice, rms error
     - beyond 45 degrees
     - runs locked off
   * - every 10th, 8 dB, 50 Hz
     - 3.2 degrees
     - 0 %
     - 0
     - 3.2 degrees
     - 0 %
     - 0
   * - every 10th, 0 dB, 50 Hz
     - 8.2 degrees
     - 0.002 %
     - 0
     - 9.0 degrees
     - 0.020 %
     - 8
   * - every 10th, 0 dB, 0 Hz
     - 8.1 degrees
     - 0.002 %
     - 0
     - 9.5 degrees
     - 0.037 %
     - 13
   * - every 12th, 8 dB, 50 Hz, ``GAP_LIMIT`` 1,300
     - 3.3 degrees
     - 0 %
     - 0
     - 3.3 degrees
     - 0 %
     - 0
   * - every 20th, 8 dB, 50 Hz, ``GAP_LIMIT`` 2,100
     - 3.8 degrees
     - 0 %
     - 0
     - 4.1 degrees
     - 0 %
     - 4
   * - every 20th, 0 dB, 50 Hz, ``GAP_LIMIT`` 2,100
     - 9.9 degrees
     - 0.044 %
     - 0
     - 11.0 degrees
     - 0.083 %
     - 36
   * - every 20th, 0 dB, 0 Hz, ``GAP_LIMIT`` 2,100
     - 9.9 degrees
     - 0.045 %
     - 0
     - 11.3 degrees
     - 0.121 %
     - 45
   * - every 5th, -5 dB, 50 Hz
     - 14.8 degrees
     - 0.70 %
     - 0
     - 19.3 degrees
     - 3.9 %
     - 17
   * - all but 0, 5 and 9, 8 dB, 50 Hz
     - 2.7 degrees
     - 0 %
     - 0
     - 2.7 degrees
     - 0 %
     - 0
   * - all but 0, 5 and 9, -10 dB, 50 Hz
     - 28.6 degrees
     - 9.4 %
     - 1
     - 31.2 degrees
     - 10.4 %
     - 3

No point got worse. At every 5th subframe and -5 dB the loop without the branch choice also locked off in 17 runs, which the review had not seen. The one run locked off at -10 dB (seed 118) wanders rather than locks, and is off in the runs without the choice too.

U and H are signed 24-bit values, and so is M. A sum T needs 19 bits at most (2^17 for both parts at full-scale input), and U stays below 4 * 1.65 * sqrt(2) * 2^17, about 1.22 * 10^6, so neither U nor H can wrap. The noise measure and F are unsigned 35-bit values. H holds 8 times the estimate, and H / 8 is about 2.33 times the port coefficient (sqrt(2) from the LS estimate times the CORDIC gain). The noise filter F takes the noise measure N at a restart and otherwise ``F = F + ((N - F) >> w)``.

The estimator hands the equalizer ``h(p) = sat16(H(p) >> 3)``, theta, the step and the shift ``clamp(bits(F) - 3 + soft_shift, 0, 31)``, with F after this subframe's update, where bits(F) is the number of bits of F (0 for 0) and ``soft_shift`` is signed.

Equalizer and soft values
~~~~~~~~~~~~~~~~~~~~~~~~~

For symbol l the equalizer rotates both estimates by ``theta + l*step``, ``g(p) = sat16(rotate(h(p)))``. This is the same as derotating every data RE of the symbol, and takes 28 rotations a subframe instead of 152. For a pair on REs A and B it forms four exact sums (at most 34 bits):

* ``z0_I = g0_I*A_I + g0_Q*A_Q + g1_I*B_I + g1_Q*B_Q``
* ``z0_Q = g0_I*A_Q - g0_Q*A_I + g1_Q*B_I - g1_I*B_Q``
* ``z1_I = g0_I*B_I + g0_Q*B_Q - g1_I*A_I - g1_Q*A_Q``
* ``z1_Q = g0_I*B_Q - g0_Q*B_I - g1_Q*A_I + g1_I*A_Q``

These are the real and imaginary parts of ``conj(h0)*yA + h1*conj(yB)`` and ``conj(h0)*yB - h1*conj(yA)``. Each sum z gives the soft value ``clamp((z + 2^(shift-1)) >> shift, -31, 31)``, or ``clamp(z, -31, 31)`` when the shift is 0. The values of a pair leave in the order z0_I, z0_Q, z1_I, z1_Q, which is codeword-bit order.

The shift holds the scale of the soft values to the noise. The rotated estimate is about 3.84 times the port coefficient, so the log-likelihood ratio of a bit is about ``2*z / (3.84*sigma^2)``, with sigma^2 the complex noise variance in LSB^2, and F is about ``2*sigma^2``. A shift of ``bits(F) - 3`` therefore gives between 4 and 8 soft-value units per unit of LLR, so a 6-bit value saturates at an LLR of about 4 to 8 and an 8-bit sum at about 16 to 32. ``soft_shift`` moves the scale by factors of two. On a noiseless input F is near 0, the shift is 0 and every value saturates.

Rate matching and soft buffer
-----------------------------

The combiner inverts the bit selection of TS 36.212, section 5.1.4.1, with redundancy version 0. With ``D = K + 4``, ``R = ceil(D / 32)`` rows and ``ND = 32*R - D`` dummy positions, the circular buffer has ``Ncb = 96*R`` positions and starts at ``k0 = 2*R``. Position p of the buffer is:

* for p < 32R, systematic: column ``c = p / R``, row ``r = p % R``, interleaver index ``y = 32*r + P(c)``;
* otherwise, with ``q = p - 32R``, stream 1 if q is even and stream 2 if odd, ``c = (q/2) / R``, ``r = (q/2) % R``, and ``y = 32*r + P(c)`` for stream 1 or ``y = (P(c) + 32*r + 1) % (32R)`` for stream 2.

P is the standard column permutation (0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30, 1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31). A position with ``y < ND`` is NULL. Codeword bit e goes to the e-th position that is not NULL, counting from k0 and wrapping at Ncb. Its stream index is ``k = y - ND``, from 0 to K + 3. Filler bits do not arise, because every NB-IoT transport block size plus 24 is a QPP size, so the only NULL positions are the dummy ones. At K = 2560, ND = 28, position 162 is NULL and codeword bit 0 lands on position 163, systematic index 12.

Values of stream s at index ``k < K`` lie in bank ``b = k / Q`` with ``Q = K / 4``. With ``o = k % Q``, the byte lane is ``(o / 32) % 4`` and the word is ``s * 32 * ceil(Q / 128) + 32 * (o / 128) + o % 32``. Lane l holds bits ``[8l+7 : 8l]``. The tail values (k from K to K + 3) lie in bank 3, word ``480 + 4*s + (k - K)``, lane 0. Soft values are 8-bit two's complement, saturated to [-127, 127].

Decoder arithmetic
------------------

The decoder is exactly as follows, and the model repeats it bit for bit.

Streams: ``Ls(k) = d0(k)``, ``Lp1(k) = d1(k)``, ``Lp2(i) = d2(i)`` for k, i below K. The tail is arranged as in TS 36.212, section 5.1.3.2.2: d0(K..K+3) = x(K), z(K+1), x'(K), z'(K+1); d1(K..K+3) = z(K), x(K+2), z'(K), x'(K+2); d2(K..K+3) = x(K+1), z(K+2), x'(K+1), z'(K+2).

Trellis: the state is ``4*r1 + 2*r2 + r3`` for the three delay cells. For input u, the feedback is ``a = u ^ r2 ^ r3``, the parity is ``z = a ^ r1 ^ r3`` and the next state has ``(r1, r2, r3) = (a, r1, r2)``.

Branch metric of a transition with systematic bit u and parity z: ``g = (u == 0 ? Ls + La : 0) + (z == 0 ? Lp : 0)``.

Recursions wrap modulo 4096 (12-bit two's complement). ``alpha(k+1, s') = max(alpha(k, s) + g)`` over the two transitions into s', and ``beta(k, s) = max(beta(k+1, s') + g)`` over the two transitions out of s. The larger of two metrics is found from the sign of their 12-bit wrapped difference. A known state starts at 0 and every other state at -1024. An unknown state set starts at 0 everywhere.

Extrinsic values: each metric is first taken relative to state 0 of its own set, ``an(s) = wrap12(alpha(k, s) - alpha(k, 0))`` and ``bn(s) = wrap12(beta(k+1, s) - beta(k+1, 0))``, sign-extended. Then ``M0 = max(an(s) + (z == 0 ? Lp : 0) + bn(s'))`` over the transitions with u = 0 and M1 likewise with u = 1, both exact in 13 bits. ``Le = M0 - M1``, ``LLR = Ls + La + Le``, and the value written back is ``sat(Le - (Le >>> 2), -127, 127)`` with an arithmetic shift. The hard decision is 1 when LLR is negative and 0 otherwise, and LLR equal to 0 is flagged.

Half-iterations: the first uses natural order, ``La(k) = E(k)``, ``Lp = Lp1(k)``, and writes ``E(k)``. The second uses interleaved order: at step i, ``Ls = d0(Pi(i))``, ``La = E(Pi(i))``, ``Lp = Lp2(i)``, and it writes ``E(Pi(i))``, with ``Pi(i) = (f1*i + f2*i*i) % K``. In the first half-iteration of an attempt, La is 0 whatever the store holds.

Segments and windows: engine j of P covers steps ``[j*W, (j+1)*W)`` with ``W = K / P``, in windows of 32 steps from the segment start (the last may be shorter). Alpha runs through the whole segment. At the segment start it is the known state 0 for j = 0, and otherwise the alpha that engine j - 1 reached at its segment end in the previous iteration's same half-iteration (unknown in the first iteration). Beta at the end of a window that is not the segment's last comes from an acquisition that runs back over the next window. The acquisition starts unknown at the end of that window, or from the segment-end beta when that window is the segment's last. The segment-end beta of segment j < P - 1 is the beta that engine j + 1 reached at its segment start in the previous iteration's same half-iteration (unknown in the first iteration). At K it is found from the tail: beta(K+3) is the known state 0, and each of the three tail steps uses only the terminating transition ``u = r2 ^ r3`` with La = 0, on (x(K+t), z(K+t)) in the first half-iteration and (x'(K+t), z'(K+t)) in the second. A last window can be as short as two steps (K = 136 at P = 4 gives segments of 34), and two steps from an unknown state would leave the window before it with an almost arbitrary beta. With the acquisition started unknown there, the model's bit-exact decoder at 0 dB Es/N0 and E = 3K + 12 failed 2.8% of 20,000 blocks at K = 136 instead of 0.6%, and 0.7% at K = 264 instead of 0.08%.

Iterations and early stop: iteration n runs the first and then the second half-iteration. The hard decisions of each first half-iteration fill the hard-decision buffer, and the CRC-24A (generator 0x864CFB, register starting at 0) over a(0) to a(K-1) is found during the following second half-iteration. When early stop is on and the remainder is 0 with no zero LLR flagged, the attempt ends there with ``n`` iterations and passes. Otherwise it ends after ``max_iterations`` iterations, passing if the check of the last first half-iteration passed. The decoded block is a(0) to a(K-25).

Memories
--------

All 13 macros are dual-port memories of the kit with a read-write port 0 and a read port 1. Every macro sits behind its wrapper, which drives each macro pin from a register and takes each read pin into a register beside the macro with no logic between. An access therefore has a fixed latency. A read whose enable and address are presented in cycle c has its data on ``rdata`` in cycle c + 3. A write presented in cycle c is sampled by the macro at the end of cycle c + 1 and written at the falling edge that follows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 26 16 16

   * - Instances
     - Macro
     - Words used
     - Content
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``u_re_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 336 of 512
     - Two subframes. RE n of half h at word 256h + n, I in [31:16] and Q in [15:0] as received
     - RE input writes
     - Estimator reads, then equalizer reads
   * - ``u_soft``, process p, bank b (8)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 492 of 512 at K = 2560
     - Quarter b of process p's three streams, four 8-bit values a word, and the 12 tail values in bank 3
     - Combiner writes (byte mask) and clear, decoder parity reads
     - Combiner reads, decoder systematic reads
   * - ``u_extr``, bank b (4)
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 640 of 1024
     - E(k) for k in [bQ, (b+1)Q) at address k - bQ
     - Decoder writes
     - Decoder reads

The bank, word and lane of each soft value are given in the section Rate matching and soft buffer. The four banks of a process belong either to the combiner or to the decoder, never to both at once, and the scheduler sets which. The soft buffer unit only selects the port signals of each bank from one owner or the other. The extrinsic banks serve one attempt at a time and are not cleared between attempts, because the first half-iteration of an attempt takes La as 0 whatever they hold. The estimator and the equalizer read the RE buffer in separate phases of a subframe, so they share port 1 through a multiplexer.

The hard-decision buffer is not a macro. It is 80 words of 32 bits in flip-flops inside ``nrx_turbo``, with bit b of word w holding a(32w + b). Each first half-iteration writes it, the CRC reads it during the following second half-iteration, and the output unit reads it one word a cycle after a pass. It keeps the block until the next attempt starts.

Read and write of one word
~~~~~~~~~~~~~~~~~~~~~~~~~~

A read and a write of the same word through the two ports, presented in the same cycle, reach the array at the same falling edge. The read data is then undefined, so the design does not use it. The simulation models return the inverse of the old word in that case, so that a missing forward fails in two-state simulation as well. A read presented one cycle after the write returns the new data, and a read presented one cycle before returns the old data.

The combiner adds each soft value into its word by a read-modify-write and must write the sum back within four cycles of its arrival. Consecutive soft values often share a word. In the systematic part of the circular buffer a value shares its word with the one before it. In the parity part the two parity streams alternate, so a value shares its word with the one two before it, or three before it when a NULL position lies between. For example, one codeword of 3040 values at K = 2560 holds 1,800 such pairs at distance 1, 1,676 at distance 2 and 600 at distance 3. The two values of such a pair always lie in different byte lanes, because a word holds four values of one stream whose indices differ by 32 within one block of 128. A value at distance 3 reads its word at the edge of the write of the earlier value, though, and the read data is then unusable for all four lanes.

The combiner handles this in a pipeline of four stages. A value presents its read in the cycle it arrives, gets its word back three cycles later, adds itself to its lane with saturation and presents the byte-masked write in that same cycle, which the macro samples at the end of the next. At distance 1 or 2 the read returned the word from before the earlier write, so the earlier values' lanes are patched in from their pending sums. At distance 3 the read is unusable, so the value takes the whole word as it stood after the earlier write, which the combiner keeps for three cycles, and the sums at distances 1 and 2 are patched in on top. Hits are found one stage ahead so that the add stage stays short. A value at distance 4 or more reads after the earlier write and needs nothing. Writes are byte-masked, so a value changes only its own lane. A new block first clears the four banks of its process, one word of each bank a cycle for 512 cycles.

Decode schedule
---------------

An attempt runs up to ``max_iterations`` iterations, each a half-iteration in natural order and one in interleaved order, with the arithmetic given in the section Decoder arithmetic. Engine j of P takes segment j of W = K / P trellis steps and delivers one step per cycle. It runs a sliding window of L = 32 steps with a forward recursion, a backward recursion and a backward acquisition, in periods of 32 cycles. The values of each window are read from the SRAMs once per half-iteration, window after window and each window from its last step to its first. In period p the acquisition runs backward over window p as its values arrive, starting from an unknown state at the end of the window (from the segment-end beta for the segment's last window), and gives the beta at the end of window p - 1. Two register chains of 32 stages hold the branch values (the sum of systematic and a-priori value, 9 bits, and the parity value, 8 bits) and replay window p - 1 forward to the alpha recursion and window p - 2 backward to the beta recursion in the same period. Each chain shifts up in one period and down in the next, so the values that enter at one end during a period leave by the same end, in reverse order, during the next, while the new window enters at the other end. The first chain takes the values as they are read, back to front, and gives them out front to back. The second takes the output of the first and turns it round again, so it delivers each window back to front one period later. The alpha recursion puts the metrics of every even step, taken relative to state 0, into a third chain of 16 entries, which steps at the second slot of every pair of slots, also up and down in turn by period. The beta recursion reads the entry at the end that the previous period wrote, opposite the end that the present period writes, in both slots of a pair, and the entry leaves the chain at the edge that ends the second, so the beta recursion always sees the mirrored pair of the window before. The direction of all three chains turns at the end of every period, and a start does not reset it. The extrinsic stage recomputes each odd step's alpha by one forward step from the stored step before it, which halves the store, and runs in a pipeline beside the recursions.

A segment of ``ceil(W / 32)`` windows therefore takes two more periods than it has windows. The last window of a segment may be shorter, and its period is still 32 cycles. Step s of every window is read in slot 31 - s of its period, so a last window of L steps fills the last L slots and nothing is read in the first 32 - L. The chains shift in every slot, whether or not it carries a value, so they serve a short window as they serve a full one. The alpha recursion takes its steps in the first L slots of the next period, and the beta recursion in the last L slots of the period after.

The chains take the place of a delay line of 65 stages read through a 32-way multiplexer and of a store of 16 entries with an address decoder and a 16-way read multiplexer. Their multiplexers gathered taps and entries from all over an engine into one place, and the run record "Route-5: wire demand, the reset tree and the chain ends" (section "Where the overflow comes from") found each engine carrying about 5 um of half-perimeter wire for every um2 of its cells, mostly in nets of 100 to 500 um, the span of one engine. That is more than met1 to met4 can carry in the middle band at its density. In a chain every register takes one of its two neighbours through a 2:1 selector, so its wires stay between neighbouring registers. The selectors cost cell area. Synthesis of commit 1a0b753 gives 90,632 cells against the 86,128 of the frozen RTL, about 0.05 mm2 more, and the wire that the chains save has not yet been measured on a placed design.

All engines run in lockstep, at the same step t of their segments, so one index sequence serves them all. In the natural half engine j reads index t + jW, which lies in bank j at P = 4 (banks 2j and 2j + 1 in turn at P = 2, and all four in turn at P = 1), at the same offset as the other engines. In the interleaved half the index of engine j is ``Pi(t + jW)``. Because f2 is even and K a multiple of 8, that equals ``Pi(t) + f1*j*W`` modulo K, a whole number of quarters of K. All engines therefore read the same offset again, and the bank of engine j is the bank of ``Pi(t)`` moved by ``f1*j*4/P`` places modulo 4. Since f1 is odd, that is 2j places at P = 2, and at P = 4 it is j places when f1 is 1 modulo 4 and -j places when f1 is 3 modulo 4. For example, at K = 40 (f1 = 3, f2 = 10) and P = 2, Pi(1) = 13 lies in bank 1 at offset 3, and engine 1 reads Pi(21) = 33 in bank 3 at offset 3. This is the contention-free property of the QPP interleaver in explicit form. It holds for the reads and for the writes, which follow the reads by a fixed delay. Parity 2 is read at the natural index from the engine's own bank.

Three index sequences therefore serve the whole decoder: one for the systematic and extrinsic reads, one for the parity reads and one for the extrinsic writes. Each produces the windows in order, each from its last step to its first. A forward stepper runs one window ahead with the two modular additions ``Pi(i+1) = Pi(i) + g(i)`` and ``g(i+1) = g(i) + 2*f2``, and at the end of each window hands the top index of the window to a backward stepper, which steps down by the matching subtractions. The forward stepper goes no further than step W - 1 of the segment, so the top that it hands over for a short last window is W - 1. The read address goes to all four banks alike, and the data of each bank is registered at the centre. Each engine takes the byte of its bank through a four-way selection and each extrinsic bank takes the value of its engine through another, so the crossbars reduce to rotations by a bank number that changes once a step.

The hard decisions of each first half-iteration go to the hard-decision buffer, and the CRC-24A runs over it 32 bits a cycle during the second half-iteration. That takes 80 cycles at K = 2560, against a half-iteration of 721 at P = 4. A CRC pass counts only if no log-likelihood ratio of the decision was exactly 0. Without that rule an all-zero soft buffer would pass, because all LLRs are then 0, so are all hard decisions, and the all-zero block has a CRC-24A remainder of 0. Such an attempt fails instead, and the process goes on accumulating.

The engines use max-log-MAP with the extrinsic values scaled by 0.75. A log-MAP correction term goes in only if the error-rate comparison of the reference model asks for one. It would then be the shift-and-add piecewise-linear approximation of "Implementation of the logarithmic sigmoid function on a FPGA" (section on mathematical approximations of the sigmoid function), placed so that the add-compare-select loop stays one cycle. The model's error-rate study (its record "Decoder error-rate study") compares the bit-exact decoder with floating-point log-MAP on the same noise, at K = 2560 (E = 3040) and K = 40 (E = 304). The decoder stays within 0.12 dB of log-MAP at block error rates of 0.1 and 0.01 at both sizes, against the 0.3 dB that would justify a correction term, so the engines have none and the add-compare-select loop is a plain maximum.

Cycle budget
~~~~~~~~~~~~

The requirements allow one eight-iteration attempt on the largest block at most 44,000 / P + 1,000 cycles. The first estimate of the plan gave each half-iteration W + 2L steps and 16 cycles of pipeline, and the attempt 200 cycles for its start, the CRC and the status. The RTL's half-iteration takes one cycle more, and the rest takes less.

An attempt starts with 3 cycles of setup, counting the one that takes the start, and 36 cycles in which the forward stepper of the interleaver is primed and the 12 tail values are read. Each half-iteration then takes H = 32 x ceil(W / 32) + 81 cycles: one period of 32 cycles for each window, two more periods for the alpha and beta recursions to finish, and 17 cycles for the SRAM reads, the centre registers and the extrinsic pipeline. The CRC of a first half-iteration starts 32 cycles into the following second half-iteration and takes one cycle for each of the ceil(K / 32) words, plus four. An attempt ends as soon as the CRC of its last first half-iteration is known, so its last second half-iteration stops early. Its extrinsic values would serve no further half-iteration. The cut flushes the decoder rather than draining it. The index sequences stop when the attempt ends, only the two extrinsic writes already registered still land, and the engines' clock gate closes two cycles later with their pipelines frozen. None of that state is used again, because the next attempt restarts the engines' counters and recursions, and its first half-iteration takes La as 0 and the edge metrics as unknown. An attempt of n iterations therefore takes 75 + (2n - 1) x H + ceil(K / 32) cycles from the decoder's start to its end, which matches the counts that the decoder's unit testbench prints (190 cycles for one iteration at K = 40 and P = 4). With early stop off at K = 2560:

.. list-table::
   :header-rows: 1

   * - P
     - W
     - H
     - Eight iterations
     - Budget
     - Margin
   * - 4
     - 640
     - 721
     - 10,970
     - 12,000
     - 1,030
   * - 2
     - 1,280
     - 1,361
     - 20,570
     - 23,000
     - 2,430
   * - 1
     - 2,560
     - 2,641
     - 39,770
     - 45,000
     - 5,230

The scheduler adds a few cycles between the end of a repetition cycle and the start of the attempt, and between the end of the attempt and its status pulse. The workload run of the testbench measures one eight-iteration attempt on K = 2560 with early stop off, from the rise of the ``harq_busy`` bit of the process to its ``harq_valid`` pulse, and prints ``FIGURE attempt_cycles N`` and ``FIGURE engines P``. The specification's limits hold ``attempt_cycles - (44000 / engines + 1000)`` at or below zero.

HARQ processes
--------------

Each of the two processes is in one of three states. The scheduler keeps them and copies a process's configuration set from its landing copy into its working copy when the processing of its next ``new_block`` subframe starts.

.. list-table::
   :header-rows: 1
   :widths: 16 36 26 22

   * - State
     - Entered when
     - Its subframes
     - Its banks
   * - Inactive
     - After a core reset, and after an attempt passes
     - Dropped, except one with ``new_block``
     - Unused
   * - Accumulating
     - The processing of a subframe with ``new_block`` starts (the banks are cleared in 512 cycles and the set is copied), or an attempt fails
     - Combined
     - Combiner
   * - Held
     - The last subframe of a repetition cycle has been combined
     - Wait in the RE buffer
     - Decoder, from the start of the attempt

The scheduler starts an attempt when a process is held, the decoder is idle and the output holds no undelivered block. If both processes wait, they start in the order in which their repetition cycles ended. An attempt takes K, f1 and f2 from the process's working copy, and ``max_iterations`` and ``early_stop`` from the global set at its start. At the end it gives one status pulse. On a pass the output unit then sends the block and the process becomes inactive, and on a failure the process goes back to accumulating.

Because each process has its own four banks, the combiner and the decoder do not meet on a bank. What the two processes share is the RE buffer. A subframe for a held process waits there, and so do the subframes behind it, to keep the order of the stream. In the worst case a subframe waits for two attempts and one block output, which is about 23,600 cycles at P = 4 and 85,000 at P = 1. Both are shorter than a subframe, so the second half of the RE buffer is always free in time while the MAC takes the output. Only a long stall on ``m_axis_tready`` can fill both halves, and ``re_ready`` then falls so that the stream stops rather than losing a block.

Output
~~~~~~

The output unit sends the K - 24 bits of the block as bytes, most significant bit first, 317 bytes in 80 words at K = 2560. It reads the hard-decision buffer one word ahead of its output register and keeps a skid register for the word in flight when the MAC stalls, so it sends one word a cycle while ``m_axis_tready`` stays high. A buffer word holds a(32w) in bit 0 and the stream wants a(8i) as the most significant bit of byte i, so each byte is sent bit-reversed. Bytes past the end of the block would carry CRC bits and are sent as 0. A core reset ends a transfer at once and without ``tlast``, since an AXI4-Stream has no way to cancel a packet. ``m_axis_tuser[0]`` therefore marks the first word of every block, and a receiver discards an unfinished block when a first word arrives. Without the marker the MAC would join the rest of a cut block to the next one.

Configuration and status crossing
---------------------------------

The ring node holds three configuration sets: the global set (``GLOBAL`` and ``GAP_LIMIT``) and one set for each process (``K``, ``QPP``, ``RATE`` and ``RNTI``). The sets cross to the core one at a time, in turn from the set after the last one sent so that frequent writes to one set cannot hold back the others. Each set has its own four-phase handshake, whose request and acknowledge pass through two-stage synchronizers and which is idle on both sides after either reset, and all three share one holding register for the data. A request that a reset cuts short therefore cannot look like a new one. The core keeps a landing copy of each set, reset to the register reset values, and records which sets have arrived since its own reset. It processes no subframe until all three have arrived.

The holding register has no reset and is loaded only while every configuration handshake is idle. We need this because a request can already be in the core's synchronizer when a ring reset comes. The core then still captures the data, and a register that the reset cleared would give it the ring's reset values or a mix of old and reset values. With the holding register the core receives either the old or the new set, never a mix. The minimum reset length covers the other side's synchronizer, so that the handshake is idle on both sides again before the reset ends (see Minimum reset length). A write to a set during its own transfer is sent in a further transfer, and the latest values always reach the core.

A core reset clears ``core_up``, and the ring then sends all three sets again (see Minimum reset length). While the core is up, a ring reset alone sends nothing, so the core keeps its working copies and goes on. If the core still waits for its sets after a core reset, a ring reset makes the ring send its reset values, as after both resets.

The status of both processes comes back to the ring by the same kind of handshake whenever it changes, from a holding register without reset. The held status is loaded only while the status handshake is idle, and never while the core is in reset or in the two core_clk cycles after its release, which the acknowledge synchronizer needs to hold the ring's real level again. A core reset cuts the request, but the ring can still capture the held status for it, and it then finds the status that stood when the request rose. The first transfer after a core reset is always made, so that the ring drops the status of the abandoned run. A ring reset alone clears the copy of the status in the ring, which then reads 0 until the next status transfer. That transfer follows the next change of a process's status, or completes one that was under way when the reset came, because the core still holds its request. Every signal that crosses goes either through a synchronizer or is held data whose capture follows a synchronized request. The constraints bound all crossing paths by ``set_max_delay`` of at most 9.6 ns, so held data settles within one core_clk period and well before the two synchronizer stages of the request have passed.

The crossing times that the interface gives hold while the core is up. We count them in ring_clk cycles. The core's part of a handshake (two synchronizer stages and a register, at most four core_clk periods with the phase, and 9.6 ns of path, 48 ns in all) reaches the ring's first synchronizer stage by the second ring_clk edge after the ring's own step. A transfer therefore holds the crossing for at most 8 cycles (3 until the ring sees the acknowledge, 1 to drop the request, 3 until it sees the acknowledge fall, 1 to load the next set). A set written just after the other two becomes pending one cycle after byte 5 arrives, can lose the load of cycle 2 to the first of them, is loaded at cycle 2 + 2 x 8 = 18, lands in the core by cycle 19 and clears its ``SYNC`` bit at cycle 21, which the interface rounds up to 24. A write that meets an earlier one to the same set, still waiting or being sent, can also wait for that transfer, which gives 28 cycles, rounded up to 32. A status change that meets a transfer just begun waits 3.25 cycles for that transfer's acknowledge (1.25 of them for the phase and the path), 4 for the handshake to fall and 4 for its own request to be captured, 11.25 cycles in all, rounded up to 12.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 104 MHz (9.615 ns)
     - 25 MHz (40 ns)
     - 0.29 ns
     - 0.05 ns
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to core_clk
     - 25 MHz (40 ns)
     - 1.0 ns
     - 0.05 ns

The design has two modes, ``func`` and ``shift``. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1, both clocks run at 25 MHz and all ports are held to a 10 ns budget. Scan is full scan with 16 chains, 15 on core_clk and one on ring_clk. No chain mixes the clocks, and no chain ends on the first stage of a synchronizer. ``test_mode`` bypasses both reset synchronizers, so that scan controls the resets from the pins, and opens all clock gates.

The clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind ``nrx_clock_gate``, with their test enable on ``test_mode``. Each engine has its own gate, open while an attempt runs. Each process's combiner registers, which keep its place in the codeword and in the scrambling sequence, have a gate that is open only while a subframe of that process is combined.

Each clock has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``. A reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The uplink pass-through stages have no reset, so neither reset disturbs the uplink bus. What each reset does to its own domain and to the other is specified in the Denovo-NRX interface document, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until the other domain has answered it and both handshakes are idle again. The longest case is a core reset during a status transfer. The reset clears the status request of the core at once. The ring sees the request fall after the two stages of its synchronizer and drops its acknowledge at the next ring_clk edge, and that low acknowledge must be there by the time the core, out of reset, raises its next request. Three ring_clk stages and up to one more period for the phase between the clocks make 160 ns. A ring reset during a configuration transfer is the mirror case on core_clk and needs about 40 ns. The minimum length of 200 ns (5 ring_clk periods, 20.8 core_clk periods), with both clocks running, covers both with one period to spare, and the same length applies to both resets.

The ring learns of a core reset through ``core_up``, a level that the core clears in reset and sets again only when all three sets have arrived. The ring sends all three sets whenever it sees ``core_up`` low with nothing else to send, so this path needs no minimum length. After a ring reset the ring waits two cycles until its synchronizer holds the real level of ``core_up``, so that a ring reset alone sends nothing while the core is up. If the core still waits for its sets after a core reset, ``core_up`` is low, and the ring then sends its reset values, as after both resets.

Long-life grade
---------------

The modem is qualified for fifteen years of field life, and the grade adds aging terms to the kit's slow and fast corners. It is applied by the constraints of each mode from the installed kit, and nothing in the kit is changed.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Derate
     - Late
     - Early
     - Reason
   * - Standard cells
     - 1.10
     - 0.92
     - 5% on-chip variation, and aging of 5% late and 3% early
   * - Nets
     - 1.05
     - 0.95
     - 5% on-chip variation. Wires do not age in the same way as transistors.
   * - SRAM macros, delays
     - 2.43
     - 0.87
     - The macros have a typical view only (tt, 25 C, 1.80 V). The flip-flops and adders of the kit are about 2.1 times slower at ss_100C_1v60 than at typical. Late, that ratio, the 10% that a typical-only view needs and the 5% aging term give 2.1 x 1.10 x 1.05, about 2.43. Early, the 10% and the 3% aging term give 0.90 x 0.97, about 0.87.
   * - SRAM macros, setup and hold times
     - 2.43
     - 0.87
     - A macro's setup and hold times come from its own internal delays, which slow down and age with them, and the view gives them at typical only. The same factors make the setup time of 0.103 ns 0.25 ns late and move the hold time of -0.056 ns to -0.049 ns early, both more pessimistic.

Every timing figure that rests on the SRAMs is therefore an estimate. Maximum transition is 0.75 ns on data nets and 0.40 ns on clock nets, against the 1.5 ns of the library, because slow edges keep transistors longer in saturation and age them faster by hot-carrier injection. The SRAMs' address and mask pins carry a 0.04 ns limit in their Liberty that no cell of the kit meets (a ``buf_16`` beside the pin gives about 0.045 ns at ss). The registers in the wrappers drive those pins from beside the macro. The layout reads a copy of the macros' Liberty without that limit, so those pins take the macro's default of 0.5 ns, and the sign-off configuration lists them as macro pins with that reason.

Every clock net from the root down to the leaf buffers is routed on met3 and met4 at twice the minimum width and spacing. A clock net switches in each cycle and carries the highest average current of any net, so electromigration would limit its life first. The double width halves the current density, and the double spacing reduces the coupling onto the trunk. The project's trunk report lists each trunk net with its layers and widths and fails if any wire breaks the rule.

Floorplan and clocking
----------------------

The outline is a rectangle of 1.6:1, wider east-west. Utilization is the standard-cell area after scan substitution over the core area that the macros and a 15 um keep-out ring round each (5 um on the faces of the two south gaps, below) leave free. At RTL freeze the outline was scaled so that this is 56%, which gives 3116 x 1948 um (section Sizes and margins). Macro tops are set 0.8 um above a multiple of 6.9 um, where the macros' met4 supply pins were seen to route, and each macro is found by its master and instance path. The wrapper registers of every SRAM pin, the two uplink stages and the two stages of each reset synchronizer are fixed on legal sites beside their pins or ports before the main global placement. The nets between them and the pins are kept from repair until then, and the read nets after it too, so that each read register stays the only load of its pin.

Almost all of the logic sits in one band between two rows of soft banks. The macros that do not fit in the rows stand where nothing has to cross them.

* Process 0's banks form a row along the north edge, west to east, in orientation R0 so that port 0 faces south. A strip of about 35 um between them and the north edge holds their port-1 read registers, the RE input registers and the ring node. The row ends keep 45 um for the macros' side pins, and the three gaps between the macros share the rest of the width, about 98 um each.
* Process 1's banks form the mirrored row (MX) along the south edge. The strip between them and the south edge holds their port-1 registers, the output unit and the status logic.
* The extrinsic banks stand in two stacks at the west and east ends of the band, banks 0 and 1 in the west one and 3 over 2 in the east one, with 45 um to the die edge for their side pins. In each stack the two banks turn their port-0 faces towards a 40 um gap between them. Engines 0 and 1 lie in the western half of the band and engines 2 and 3 in the eastern half. Below each lower bank, the south gap of about 30 um to the soft bank underneath holds the registers of both faces that look into it: there the two facing keep-out rings are 5 um wide instead of 15, which leaves six rows, and the rest of the gap is soft-blocked once the registers are fixed, so that the placer does not fill the channel whose tracks their pins take. With 15 um rings the gap held no row, the registers stood up to 330 um from their pins, and the read pins' load broke the macros' 27.6 fF limit (run record "Closure 1").
* A corridor of about 80 um runs between the tops of the stacks and the north row. At the ends it carries the uplink bus from its west pins and to its east pins, with one register stage near each end. Cells may be placed in the corridor.
* The RE buffer stands alone at the centre, 250 um below the north row's middle gap, through which the RE input arrives. At 150 um the RE input and the combiner's read-modify-write shared that channel with the uplink corridor and overflowed it (run record "Route-6"). It is mirrored (MX), so that its write port faces the RE input and its read port faces the estimator and equalizer, which lie on both sides of it with the combiner. The turbo control, the crossbars, the hard-decision buffer and the CRC lie at the centre, below the RE buffer.

The first floorplan had the RE buffer and the extrinsic banks in one band across the middle, which left 527 um of the die's width to the 5,800 nets that crossed it, and could not be routed (run record "Second floorplan and wire-length placement").

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``re_*``, ``ring_*``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
   * - South
     - ``m_axis_*``, ``harq_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - West
     - ``ul_in_data``, ``ul_in_valid``
   * - East
     - ``ul_out_data``, ``ul_out_valid``

Port budgets count from the mean clock arrival at the registers, so the insertion delay of the clock tree cancels. The port registers of each interface must then sit within the sign-off window of that mean, which is 3% of the period or 500 ps in a design with macros.

The core reset reaches 1,845 asynchronous reset and set pins from the synchronizer beside ``core_rst_n``. The layout builds its buffer tree before the first repair, with clusters of up to 24 pins within 150 um under one buffer each and then groups of eight, and keeps those buffers from repair. Left to repair, the net was buffered as one chain of repeaters along its Steiner tree, up to 36 cells deep, and recovery at the far SRAM select registers missed by over a nanosecond.

The core_clk root is at the north edge. Its trunk runs south through the middle gap of the north row on met4, east and west on met3, and south on met4 to the leaf buffers. The ring_clk tree serves only the ring node and the ring side of the crossings in the north strip, and keeps to the same layers and widths.

The power grid has met1 rails along the rows, met4 straps and met5 straps over the whole die. Each supply has a 1.6 um met4 strap every 25.76 um and a 1.6 um met5 strap every 27.2 um. At that met4 pitch each 28 um piece of row between two row macros holds a whole strap of each supply. The SRAMs' met4 supply bars join the met5 straps through a macro grid. The grid must hold the static drop to 3% on each rail, taking each 512x32 macro at 3 mW and each 1024x8 at 2 mW, 35 mW for the 13 macros, with the power of the logic from the activity of the workload run of the testbench. A first static analysis on a placed design, with the default switching activity (0.29 W in all) and every met5 strap as a source, gave a worst drop of 4.2 mV on VDD and 4.0 mV on VSS, about 0.26% of 1.60 V (run record "Static drop of the first grid"). That figure is an estimate, because the real bumps and the workload's activity were not used and sign-off's drop check has not been run.

The uplink pins stand in bit order from the south, valid last, three met3 tracks (2.04 um) apart, so the window of 129 pins on each side reaches about 170 um below the corridor beside the upper extrinsic bank. Packed one track apart, the pins, their buffers and the first stage crowded the first 60 um from the edge with more nets than tracks.

Global placement is timing-driven and leaves the narrow channels, those under 150 um between macros or between a macro and the die edge, at 40% density, so that engine logic does not fill the end strips, gaps and strips whose mouths the wires must pass. The scan chains are stitched after the main global placement, by the places it gives, so that they pull no flop. The global router takes from each layer what the cells use of it (met1 0.41, met2 0.26, met3 and met4 0.20), derived in the layout script, so that its overflow foretells what detailed routing can finish.

Because the rows leave the logic between them, the project's floorplan check reports the placed cell density of each horizontal band (north strip, north row with its gaps, corridor, middle, south row and south strip) over the rows that the band holds, and no band may exceed 65% at global placement. The same check holds pin sides, macro orientations, keep-outs, scan chains, routing layers and utilization to this plan.

Sizes and margins
-----------------

State metrics
~~~~~~~~~~~~~

The state metrics wrap modulo 4096, so the add-compare-select loop needs no normalizing subtraction. Two metrics can be compared through the sign of their wrapped difference only while they differ by less than half the range. Channel and a-priori values are 8 bits, so the branch metrics of one step differ by at most 255 + 128 = 383. Every state of the 8-state trellis can be reached from every other in three steps, so two metrics of one step differ by at most 3 x 383 = 1149. That is above the 1024 that 11 bits could order and below the 2048 of 12 bits, so the metrics have 12 bits.

The extrinsic stage adds alpha, a parity value and beta, and the alpha and beta sets wrap independently of each other. Each set is therefore first taken relative to its own state 0, modulo 4096, outside the recursion loop. The result lies within plus or minus 1149 and is sign-extended, so ``an(s) + Lp + bn(s')`` is exact within plus or minus 2,426 in 13 bits. Without that step the sums of two wrapped sets can be off by a multiple of 4096, and the extrinsic value comes out with the wrong sign. ``Le = M0 - M1`` lies within plus or minus 4,852 and ``LLR = Ls + La + Le`` within plus or minus 5,107, so both take 14 bits before the saturation. The alpha of an odd step, which the extrinsic stage recomputes from the stored even step, is relative to the state 0 of that even step rather than its own. The offset is common to all eight states and cancels in ``M0 - M1``, and the values stay within plus or minus 1149 + 383 = 1,532, so 12 bits hold them without a wrap.

The add-compare-select loop is one cycle by requirement. At 12 bits it is an adder, a comparator and a 2:1 multiplexer, about 6.5 ns at the slow corner with the derate. The period leaves about 8.3 ns after the 0.29 ns uncertainty, about 0.8 ns of clock-to-output and about 0.2 ns of setup.

Buffers and banks
~~~~~~~~~~~~~~~~~

The RE buffer holds two subframes of 168 REs, 336 of its 512 words. At K = 2560 a soft bank holds a quarter of each of the three streams, 3 x 640 = 1920 values or 480 words, and bank 3 adds the 12 tail values in words 480 to 491, 492 words of 512. An extrinsic bank holds Q = 640 values of its 1024 words. The hard-decision buffer holds 2560 bits in 80 words.

SRAM read margin
~~~~~~~~~~~~~~~~

The macros present read data after the falling edge of their clock, so the read register beside the macro has half a period, 4.81 ns. The macro's clock-to-output is about 0.41 ns in its typical view, about 1.00 ns with the 2.43 derate (estimate). With the 0.29 ns uncertainty and about 0.21 ns of setup, about 3.3 ns remain for the wire from the pin to the register (estimate). That is why no logic stands between a read pin and its register.

Crossbars
~~~~~~~~~

The systematic and extrinsic crossbars connect the engines of all four stripes to the banks of all four, a span of about 2.3 mm. Address and data each get a register stage at the centre, so that each leg is about half the span.

Uplink bus
~~~~~~~~~~

The 128-bit sample bus of the uplink transmitter and its valid cross from the west edge to the east edge through two register stages of ours, which makes three cycles from the sending register to the receiving one. The input and output delays are 4.3 ns each, so the first stage stands near the west edge and the second near the east edge, and the path between them spans about 2.9 mm. In the extraction settings of the platform met3 has about 0.16 ohm and 0.21 fF per um, about 0.45 kohm and 0.62 pF over that span. With repeaters about 1 mm apart for the 0.75 ns slew limit, we expect about 2 ns, which leaves most of the period.

The bus needs 129 horizontal tracks where it passes the stacks. At the met3 pitch of 0.68 um the corridor of about 80 um has about 117, so the rest run on met1, and its pins reach 60 um up into the end strips beside the north row.

Outline
~~~~~~~

The nine 512x32 macros measure 683.1 x 416.5 um and the four 1024x8 macros 455.3 x 446.5 um, 3.37 mm2 together, and their keep-out rings add 0.42 mm2. The figure of about 3.2 mm2 for the macros in the requirements is below their LEF size. The first estimate of 1.08 mm2 of cells gave a trial outline of 3030 x 1894 um. At RTL freeze the cells took 1.241 mm2 after scan substitution, so 56% needs 2.216 mm2 free of macros and rings. The core sits on the site grid about 5.5 um inside the die, and of the two nearest outlines 3116 x 1948 um, 6.07 mm2, comes nearer, at 55.85% (run record "RTL freeze and outline"). That is above the estimate of 5.3 mm2 in the requirements because of the macros' real size, their rings and the larger cell area.

The arrangement sets a minimum. The rows need four 512x32 macros, three gaps of at least 60 um and two end strips of 45 um, about 3002 um of width. The height needs both rows with their 35 um edge strips, the two stacked 1024x8 macros with a 40 um gap between them, about 30 um to the south row and a corridor of at least 60 um, about 1926 um. The outline at 56% clears both. At P = 1 or 2 it would not, and the arrangement would then change, with the utilization rule kept.

On this outline the middle band holds almost all of the logic. The placement packs connected logic closer than the uniform density to shorten the wires, and at global placement the middle band reads 68% against the 65% limit, while the other bands read 8% to 46%. The limit is not met and stays open.
