Denovo-NRX interface
====================

This document gives what is seen at the ports and registers of ``nrx``. It is complete enough to build a testbench from. The processing inside is described in the Denovo-NRX plan.

Ports
-----

All core-domain ports are sampled and driven on the rising edge of ``core_clk``. Ring ports use ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Functional clock, 104 MHz (9.615 ns)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously and released through a two-stage synchronizer
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 25 MHz, asynchronous to ``core_clk``. It may stop between frames while neither reset is asserted. The core goes on with the sets it holds, and sets and status cross when ``ring_clk`` runs again.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low, same scheme as ``core_rst_n``
   * - ``re_data[31:0]``
     - in
     - core
     - Resource element, I in [31:16] and Q in [15:0], two's complement
   * - ``re_first``
     - in
     - core
     - First RE of a subframe
   * - ``re_user[7:0]``
     - in
     - core
     - Subframe sideband, sampled with ``re_first`` (see below)
   * - ``re_valid``, ``re_ready``
     - in, out
     - core
     - Handshake; an RE is taken in a cycle with both high
   * - ``ring_rx_data[7:0]``, ``ring_rx_valid``, ``ring_rx_last``
     - in
     - ring
     - Ring bytes from the previous node
   * - ``ring_tx_data[7:0]``, ``ring_tx_valid``, ``ring_tx_last``
     - out
     - ring
     - Ring bytes to the next node
   * - ``m_axis_tdata[31:0]``
     - out
     - core
     - Decoded block bytes
   * - ``m_axis_tkeep[3:0]``
     - out
     - core
     - Byte enables, all ones except on the last word
   * - ``m_axis_tlast``
     - out
     - core
     - Last word of a block
   * - ``m_axis_tuser[0]``
     - out
     - core
     - First word of a block
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - core
     - AXI4-Stream handshake
   * - ``harq_valid``
     - out
     - core
     - One-cycle pulse at the end of each decode attempt
   * - ``harq_proc``
     - out
     - core
     - HARQ process of the attempt, valid with ``harq_valid``
   * - ``harq_crc_ok``
     - out
     - core
     - The attempt passed its CRC, valid with ``harq_valid``
   * - ``harq_iterations[3:0]``
     - out
     - core
     - Iterations run in the attempt, valid with ``harq_valid``
   * - ``harq_busy[1:0]``
     - out
     - core
     - Bit p is high while process p is held (from the end of its repetition cycle to the end of its attempt). It is low in the cycle of the attempt's ``harq_valid`` pulse.
   * - ``ul_in_data[127:0]``, ``ul_in_valid``
     - in
     - core
     - Uplink sample bus from the west
   * - ``ul_out_data[127:0]``, ``ul_out_valid``
     - out
     - core
     - Uplink sample bus to the east, two register stages later
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains; chain 15 is clocked by ``ring_clk``, chains 0 to 14 by ``core_clk``
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - Test mode, 0 in functional mode; bypasses the reset synchronizers and opens every clock gate

RE stream
---------

REs of one subframe arrive in symbol order, 12 subcarriers each, so RE n of a subframe is subcarrier ``n % 12`` of symbol ``n / 12``, for n = 0 to 167. ``re_first`` is high with RE 0 and low with every other RE. ``re_first`` and ``re_user`` are read only in a cycle that takes an RE, and ``re_user`` only in the cycle that takes RE 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``proc``
     - HARQ process of the subframe (0 or 1)
   * - [4:1]
     - ``subframe``
     - Subframe number in its frame, 0 to 9
   * - [5]
     - ``frame_odd``
     - Frame number modulo 2
   * - [6]
     - ``new_block``
     - First subframe of a new transport block for ``proc``; clears its soft buffer and copies its configuration set
   * - [7]
     - ``scramble_restart``
     - Restart the descrambling sequence at this subframe; ``new_block`` implies it

Every subframe on the stream carries NPDSCH for its process. Time between subframes is counted from ``subframe`` and ``frame_odd`` modulo 20, and also by a ``core_clk`` counter from the arrival of one processed subframe to the arrival of the next (see Reception gap).

A subframe is taken into the RE buffer once all 168 REs have arrived, and it arrives in the cycle in which its RE 167 is taken. If ``re_first`` comes before RE 167, the REs before it are dropped and the new subframe starts. REs after RE 167 without ``re_first`` are dropped. After a core reset, REs are dropped until the first ``re_first``.

``re_ready`` is low while the core is in reset, and while both halves of the RE buffer hold subframes that have not been processed, and high otherwise. A half is freed once its subframe has been equalized, or at once when it is dropped. ``re_ready`` can stay low for as long as ``m_axis_tready`` is held low, because the subframes of a held process wait in the buffer.

Reception gap
~~~~~~~~~~~~~

A processed subframe restarts the channel and phase filters, as after a core reset, when the gap from the arrival of the last processed subframe to its own arrival exceeds ``GAP_LIMIT``. The gap counts the 1024-cycle boundaries of a counter that runs freely from the core reset, up to 65,535, so an interval of L ``core_clk`` cycles reads ``floor(L / 1024)`` or one more. A ``GAP_LIMIT`` of 65,535 therefore never restarts them. The time a subframe waits in the RE buffer before its processing starts does not count, and dropped subframes do not end the gap. Cycles in which ``re_ready`` holds the stream back delay the arrivals and do count. For example, with the reset value of 1016, subframes 10 apart (1,040,000 cycles) never restart the filters and subframes 11 apart always do.

Decoded blocks
--------------

A block of ``K - 24`` bits (the transport block without its CRC) leaves as ``ceil((K - 24) / 32)`` words. Bits a(0), a(1), ... of the block are packed most significant bit first into bytes, and byte i of the block goes to ``m_axis_tdata[8*(i%4)+7 : 8*(i%4)]`` of word ``i / 4``. Bytes whose ``m_axis_tkeep`` bit is low are 0. For example, at K = 2560 the block is 317 bytes, so 80 words are sent, and the last carries ``m_axis_tkeep = 4'b0001``. At K = 40 the block is 2 bytes in one word, which carries ``m_axis_tkeep = 4'b0011`` with both ``m_axis_tuser[0]`` and ``m_axis_tlast``.

``m_axis_tuser[0]`` is high on the first word of every block and low on every other word. A receiver must discard an unfinished block when a word with ``m_axis_tuser[0]`` arrives. This happens only after a core reset cut a block short, because the reset ends the transfer without ``m_axis_tlast``.

``m_axis_tvalid`` stays high from the first word of a block to its last, and once it is high, ``tdata``, ``tkeep``, ``tlast`` and ``tuser`` hold until the word is taken. A core reset is the only exception.

HARQ status
-----------

Every decode attempt ends with one ``harq_valid`` pulse. ``harq_proc``, ``harq_crc_ok`` and ``harq_iterations`` keep the values of the last attempt between pulses, and are 0 after a core reset. ``harq_iterations`` is the number of iterations run, which is ``max_iterations`` (as limited in the register map) unless early stop ended the attempt sooner. For an attempt that passes its CRC, the block's first word is offered on ``m_axis`` three cycles after the pulse. Status pulses come in the order in which the attempts end, and the block of an attempt is always sent completely before a later attempt starts.

An attempt passes only when the CRC-24A of the hard decisions is zero and no log-likelihood ratio of the attempt's last decision was exactly 0. After a pass, the process ignores its subframes until the next ``new_block``. After a failed attempt, the process goes on accumulating.

Register ring
-------------

The ring is a chain of nodes. Every byte a node receives is sent on, one ``ring_clk`` cycle later, with ``ring_tx_valid`` and ``ring_tx_last`` copied from the input. There is no back-pressure. ``ring_rx_valid`` can be low between the bytes of a frame.

A frame is six bytes, the last marked with ``ring_rx_last``:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - [6:0] node address, [7] done flag
   * - 1
     - [6:0] register address, [7] write (1) or read (0)
   * - 2 to 5
     - Register data, bits [7:0] in byte 2 up to [31:24] in byte 5

The node address of ``nrx`` is the parameter ``NODE_ADDRESS`` (default 7'h21). A frame whose byte 0 has this address and a clear done flag is executed by the node, which forwards it with the done flag set. For a read, the node replaces bytes 2 to 5 with the register value, all four from one copy of the register taken when byte 1 arrives. For a write, the data bytes pass unchanged, and the register is written when byte 5 arrives with ``ring_rx_last``. Frames for other nodes and frames already done pass unchanged.

Every byte leaves one cycle after it arrives, so the node knows the length of a frame only at its end. A frame for the node whose ``ring_rx_last`` comes on a byte other than byte 5 writes nothing, but the bytes it has already forwarded are changed as for a six-byte frame (the done flag and, for a read, the data bytes up to that point). The bytes after byte 5 of a longer frame pass unchanged.

A read of an address that is not in the map returns 0, and a write to it or to a read-only register changes nothing. Fields not listed read as 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 16 50

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E52_58xx
     - [31:8] block identifier 0x4E5258; [7:0] engine count ``ENGINES``
   * - 0x01
     - ``GLOBAL``
     - RW
     - 0x0008_1000
     - [8:0] ``cell_id`` (0 to 503); [12] ``early_stop``; [19:16] ``max_iterations`` (1 to 8, 0 acts as 1, above 8 acts as 8); [27:24] ``soft_shift`` (signed, added to the soft-bit scale's shift)
   * - 0x02
     - ``GAP_LIMIT``
     - RW
     - 0x0000_03F8
     - [15:0] gap in units of 1024 ``core_clk`` cycles; a processed subframe that arrives more than this after the last processed one restarts the channel and phase filters (1016 is about 10 subframes, see Reception gap)
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for the host; not sent to the core
   * - 0x08, 0x0C
     - ``K0``, ``K1``
     - RW
     - 0x0000_0028
     - [11:0] ``K``, code block size with CRC, a QPP size from 40 to 2560
   * - 0x09, 0x0D
     - ``QPP0``, ``QPP1``
     - RW
     - 0x000A_0003
     - [8:0] ``f1``; [25:16] ``f2``
   * - 0x0A, 0x0E
     - ``RATE0``, ``RATE1``
     - RW
     - 0x0000_0101
     - [3:0] ``n_sf``, subframes per codeword (1 to 10); [10:8] ``m_rep``, consecutive transmissions of each subframe (1 to 4)
   * - 0x0B, 0x0F
     - ``RNTI0``, ``RNTI1``
     - RW
     - 0
     - [15:0] ``rnti`` for the scrambling sequence
   * - 0x10, 0x11
     - ``STATUS0``, ``STATUS1``
     - RO
     - 0
     - [0] ``held``; [1] ``last_crc_ok``; [7:4] ``last_iterations``; [15:8] ``attempts`` (count modulo 256 since core reset); [16] ``done`` (a block passed, subframes ignored until ``new_block``)
   * - 0x12
     - ``SYNC``
     - RO
     - 0
     - [0] global set, [1] set 0 and [2] set 1 written, or sent again after a core reset, and not yet taken by the core; [3] ``core_up``, the core is out of reset and holds the sets

The reset values are those of K = 40 (f1 = 3, f2 = 10) with one subframe and one transmission per codeword. ``f1`` and ``f2`` must be the pair that the standard's QPP table (TS 36.212, table 5.1.3-3) gives for ``K``. The decoder relies on f2 being even and K a multiple of 8, as they are in that table. Other values, and values outside the ranges listed above, give undefined decoded data and status.

The three sets (``GLOBAL`` with ``GAP_LIMIT``, set 0, set 1) are sent to the core after each write to one of their registers, one set at a time and in turn. While the core is up, the core holds the values of a write, and the set's ``SYNC`` bit is clear, within 24 ``ring_clk`` cycles after byte 5 of the write arrives, unless the set is written again in that time. This includes a wait for both other sets. When a write arrives while an earlier write to the same set is still waiting or being sent, the set can be sent once more, and the bound is then 32 cycles. A change of a process's status in the core shows in ``STATUS0`` and ``STATUS1`` within 12 ``ring_clk`` cycles, also when it has to wait for a status transfer under way. Each transfer carries the status held when it starts, so a status that is replaced while a transfer is under way may never show.

A process copies its set when the processing of its next ``new_block`` subframe starts. The global set applies from the next subframe whose processing starts and from the next attempt. The codeword length is ``E = 304 * n_sf`` soft bits.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two soft values for one word inside the read-modify-write (same bank and word, distance 1, 2 or 3 cycles)
     - Each value is added to the latest sum of its own byte lane, never to stale read data, and the other lanes of the word keep their values because writes are byte-masked. Every sum is therefore the one that adding the values one at a time in stream order gives. With the soft-buffer layout the two values always lie in different lanes, at distance 1 in the systematic part and at 2 or 3 in the parity part (the Denovo-NRX plan gives their counts at K = 2560 in the section Read and write of one word).
   * - An SRAM read in the cycle of a write to the same word on the other port
     - The read data of the macro is not used. The design never depends on it. The combiner takes such a word from its own pipeline (distance 3), and the decoder never reads a word in the cycle it writes it.
   * - Both processes ready for decode at once
     - Attempts start in the order in which the repetition cycles ended. Only one subframe is combined at a time, so two cycles never end in the same clock cycle.
   * - A configuration write during a block
     - The process keeps the set it copied when the processing of its ``new_block`` subframe started. The new values are used when the processing of its next ``new_block`` subframe starts, once they have reached the core.
   * - A global write during a block
     - Used from the next subframe whose processing starts (``cell_id``, ``soft_shift``, ``GAP_LIMIT``) and from the next attempt (``early_stop``, ``max_iterations``).
   * - A ``new_block`` for a held process
     - The subframe waits in the RE buffer until the attempt ends. The new block then clears the soft buffer. Subframes behind it wait too, so the order on the stream is kept.
   * - A subframe for a process that is held
     - It waits, as above. ``re_ready`` falls once both halves of the RE buffer are full.
   * - A subframe without ``new_block`` for a process that has passed, or that has had no ``new_block`` since a core reset
     - It is dropped. A subframe with ``new_block`` starts a new block as usual.
   * - A ``new_block`` for a process that is accumulating
     - The block in progress is abandoned without a status pulse. The soft buffer is cleared, the set is copied and the new block starts.
   * - A ring frame during a ring reset
     - Bytes are neither executed nor forwarded. The node takes bytes again from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and the first byte it takes is byte 0 of a frame. The host must start no frame earlier, because the rest of a cut frame would be read as a new frame.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. Under ``test_mode`` the synchronizers are bypassed. The minimum length of each reset is 200 ns (5 ``ring_clk`` periods, 20.8 ``core_clk`` periods), with both clocks running. This covers the two-stage synchronizer of each domain and the three-stage path by which the ring sees a core reset.

A synchronizer releases its domain at the second rising edge of its clock after the reset input rises, when the release meets the setup time of the first edge, and one edge later otherwise. ``re_ready`` rises at the next edge, so an RE offered from the first cycle after ``core_rst_n`` rises is taken at the fourth rising edge of ``core_clk`` at the earliest. The ring node takes its first byte at the third rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Own domain
     - Other domain
   * - ``core_rst_n`` alone
     - RE buffer emptied, attempt abandoned without status, output transfer ended without ``tlast``, both processes inactive until their next ``new_block``. ``re_ready``, ``m_axis_tvalid``, ``harq_valid`` and ``harq_busy`` are low during reset.
     - The ring node keeps its registers and sends all three sets again. The core starts processing subframes only when all three have arrived. ``STATUS0`` and ``STATUS1`` read 0 after the next status transfer.
   * - ``ring_rst_n`` alone
     - All registers return to their reset values, and bytes are dropped during reset. ``STATUS0`` and ``STATUS1`` then read 0 until the next status transfer, which follows the next change of a process's status or completes one that was under way when the reset came.
     - The core keeps its working copies and goes on. A transfer cut by the reset either completes with the data held before the reset or does not take place, because the held copy has no reset and changes only while the handshake is idle. The core therefore holds either the old or the new set, never a mix. The reset values are not sent to a core that is up. If the core still waits for its sets after a core reset (``core_up`` in ``SYNC`` reads 0), it receives the reset values, as after both resets.
   * - Both
     - As above for each domain.
     - The core receives the ring's reset values once both are out of reset.

The uplink stages have no reset, so neither reset disturbs the uplink bus. ``ul_out_valid`` and ``ul_out_data`` repeat ``ul_in_valid`` and ``ul_in_data`` exactly two ``core_clk`` cycles later. After power-up they are therefore unknown until two cycles after the inputs are first driven.
