Scan chains stitched after the fixed registers
==============================================

In place-4 the chains were stitched after the first global placement, before
the SRAM pin registers and the uplink stages moved to their fixed places. A
register that moved took its chain neighbours' wires with it, across up to
the whole die. The uplink stages were worse: each first stage joined the
second stage it feeds (the rule that keeps a synchronizer's two stages
together), so every chain through the bus went to the east edge and came
back for the next bit.

The chains are now stitched right after the registers are fixed, from the
first placement of everything else, and the rule that joins a flop to the
flop its Q alone feeds leaves out flops that take an input port. place-5 is
the same netlist as place-4.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Slew / cap misses
     - Hold WNS (ns)
   * - place-4
     - -0.300
     - -1.8
     - 25
     - 0 / 0
     - 0.053
   * - place-5
     - 0.211
     - 0.0
     - 0
     - 0 / 0
     - 0.051

All sixteen chains run from their ``scan_in`` to their ``scan_out`` pin on a
single clock, the fifteen on core_clk hold 1737 to 1739 flops, the one on
ring_clk 362, and none ends on the first stage of a synchronizer.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Slack (ns)
     - Depth
     - Start
     - End
   * - place-4
     - -0.300
     - 18
     - ``u_turbo.g_engine[2].u_engine.alpha_x1[72]``
     - ``alpha_x2[47]``
   * - place-4
     - -0.134
     - 35
     - ``u_turbo.g_engine[3].u_engine.acquire[61]``
     - ``acquire[43]``
   * - place-4
     - -0.113
     - 35
     - ``u_turbo.block_size[4]``
     - ``u_turbo.u_crc.remainder[23]``
   * - place-5
     - 0.211
     - 33
     - ``u_turbo.g_engine[0].u_engine.alpha[36]``
     - ``alpha_end_q[0][23]``
   * - place-5
     - 0.225
     - 16
     - ``u_turbo.g_engine[0].u_engine.alpha_x1[25]``
     - ``alpha_x2[68]``
   * - place-5
     - 0.265
     - 29
     - ``u_turbo.block_size[4]``
     - ``u_turbo.u_sys_sequence.forward_step[4]``

The nearest paths are all in ``u_turbo``: the engines' state-metric
recursions and the address sequences, which hang on the block size.
