Engine count at the first synthesis
===================================

The first synthesis of the full RTL was run at each accepted engine count to
choose ``ENGINES``. The netlists come from ``make synth ENGINES=P`` with the
functional constraints, registers kept under their RTL names and plain
flip-flops only (scan comes in at the floorplan). The RTL was the units'
first versions, which were still being edited, so the counts will move.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
     - Cell area (mm2, without macros)
     - Estimated slack at 9.615 ns (ns)
   * - 1
     - 46,089
     - 14,475
     - 0.593
     - -0.60
   * - 2
     - 60,669
     - 20,068
     - 0.801
     - -0.39
   * - 4
     - 90,335
     - 31,249
     - 1.222
     - -0.40

Four engines come nearest to the 85,000 cells of the requirements (5,335
over, against 24,331 under at two), and match the plan's estimate of about
89,000, so ``ENGINES`` stays at 4. The slack column is synthesis's own
estimate of the layout (its wire and clock tree model), not a timing of a
placed design. At four engines the latest path ran from
``u_turbo.block_size`` to ``u_turbo.u_crc.zero``; at one engine it ran
through ``u_chest.channel_q``.

A second count on the units' next versions, an hour later, gave the same
choice:

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
     - Cell area (mm2, without macros)
     - Estimated slack at 9.615 ns (ns)
   * - 1
     - 41,350
     - 12,818
     - 0.524
     - +0.01
   * - 2
     - 55,290
     - 17,355
     - 0.706
     - +0.01
   * - 4
     - 84,364
     - 26,438
     - 1.062
     - +0.07

The cell area at four engines is larger than the plan assumed. With scan
flops in place it was 1.415 mm2 in the netlist of place-2 (90,306 cells) and
1.229 mm2 in that of place-4 (84,364 cells). They fill 74.8% and 65.0% of the
room that the plan's 3030 x 1894 um outline leaves free of macros and
keep-outs, and need outlines of about 3198 x 1999 um and 3114 x 1946 um for
56%.
