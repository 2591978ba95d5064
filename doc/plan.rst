Denovo-NRX plan
===============

.. This file is being written section by section. The sections below fix
   the arithmetic that the RTL and the reference model share.

Transmission conventions
------------------------

The model's transmitter and the receiver use these conventions.

QPSK maps bits (b0, b1) to ``((1 - 2*b0) + j*(1 - 2*b1)) / sqrt(2)``, so a positive soft value means bit 0.

Within a subframe, data symbol n carries codeword bits ``e = 304*i + 2*n`` and ``e + 1``, where i is the codeword subframe index. Data symbols fill the data REs in RE order (symbol by symbol, subcarrier ascending), skipping the NRS REs of both ports.

NRS follow the standard (TS 36.211, section 10.2.6): in symbols 5, 6, 12 and 13, at subcarriers ``6*m + (v + cell_id % 6) % 6`` for m = 0 and 1, with v = 0 for port 0 and 3 for port 1 in the first NRS symbol of a slot and swapped in the second. The value is ``r(m + 109)`` of the sequence of that symbol and slot, ``r(m) = ((1 - 2*c(2m)) + j*(1 - 2*c(2m+1))) / sqrt(2)``, with ``c_init = 2^10 * (7*(ns + 1) + l + 1) * (2*cell_id + 1) + 2*cell_id + 1``, ``ns = 2*subframe + slot`` and l = 5 or 6 the symbol in the slot. Both ports use the same sequence.

Transmit diversity pairs the data symbols of each OFDM symbol in subcarrier order (12 or 8 data REs give 6 or 4 pairs). For the pair x0, x1 on REs A and B, port 0 sends x0 on A and x1 on B, and port 1 sends ``-conj(x1)`` on A and ``conj(x0)`` on B, both scaled by ``1/sqrt(2)``. The receiver forms ``conj(h0)*yA + h1*conj(yB)`` for x0 and ``conj(h0)*yB - h1*conj(yA)`` for x1.

Scrambling uses the Gold sequence of TS 36.211, section 7.2, with ``c_init = rnti * 2^14 + frame_odd * 2^13 + subframe * 2^9 + cell_id``, taken from the subframe that restarts it. Soft bit j of a subframe is descrambled with ``c(304*g + j)``, where g counts the groups of ``m_rep`` subframes of the process since the last restart (``g = (s - s_restart) / m_rep``, s counting subframes since ``new_block``). A set sequence bit inverts the soft value. The codeword subframe index is ``i = (s / m_rep) % n_sf``, and a repetition cycle ends with the subframe for which ``(s + 1) % (n_sf * m_rep) == 0``.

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

Segments and windows: engine j of P covers steps ``[j*W, (j+1)*W)`` with ``W = K / P``, in windows of 32 steps from the segment start (the last may be shorter). Alpha runs through the whole segment. At the segment start it is the known state 0 for j = 0, and otherwise the alpha that engine j - 1 reached at its segment end in the previous iteration's same half-iteration (unknown in the first iteration). Beta at the end of a window that is not the segment's last comes from an acquisition that starts unknown at the end of the next window and runs back over that window. At the end of segment j < P - 1 it is the beta that engine j + 1 reached at its segment start in the previous iteration's same half-iteration (unknown in the first iteration). At K it is found from the tail: beta(K+3) is the known state 0, and each of the three tail steps uses only the terminating transition ``u = r2 ^ r3`` with La = 0, on (x(K+t), z(K+t)) in the first half-iteration and (x'(K+t), z'(K+t)) in the second.

Iterations and early stop: iteration n runs the first and then the second half-iteration. The hard decisions of each first half-iteration fill the hard-decision buffer, and the CRC-24A (generator 0x864CFB, register starting at 0) over a(0) to a(K-1) is found during the following second half-iteration. When early stop is on and the remainder is 0 with no zero LLR flagged, the attempt ends there with ``n`` iterations and passes. Otherwise it ends after ``max_iterations`` iterations, passing if the check of the last first half-iteration passed. The decoded block is a(0) to a(K-25).
