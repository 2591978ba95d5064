Timing repair after placement
=============================

The first placement of the full netlist (place-0, 88,594 cells, on the plan's
trial outline of 3030 x 1894 um) ended at -13.5 ns of setup slack with 3084
failing ends. The stock flow only repairs slew, capacitance and fanout during
placement and leaves timing repair to the clock tree step, so these figures
were those of the synthesized logic with wires and no sizing for them. The
worst paths ran through ``u_equalizer.shift_q`` to ``u_equalizer.rounded``
(22 to 29 cells) and through the engines' state metrics.

The flow now runs the stock timing repair after detailed placement
(``place_repair_timing``), with hold at the fast corner, before the placed
DEF is written. The next netlist, which differed from the first by 1% of its
cells, then placed at -0.569 ns (place-1).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Hold WNS (ns)
   * - place-0
     - -13.517
     - -3716.3
     - 3084
     - 0.159
   * - place-1
     - -0.569
     - -42.2
     - 268
     - 0.075

Timing in these records is the functional mode at ss_100C_1v60 with the
long-life derates and uncertainty, scan flops and clock gates in place,
ideal clocks and wires estimated from placement (``flow/report_timing.tcl``);
hold is at ff_n40C_1v95. Neither global routing nor DRC was run, so the
table of runs has no overflow or DRC figures for them.

The flow's constraints
----------------------

The layout flow reads the functional constraints with scan_en left free, so
that repair also sees the shift paths at the functional period. Up to
place-5 it left test_mode free as well. A trial clock tree on place-5's
netlist then showed the flow's own worst path starting at test_mode, through
the reset bypass of the synchronizers to the registers' reset pins, which
no mode times since test_mode is held in each. test_mode now stays at 0 in
the flow, and place-6 (the same netlist) placed at +0.246 ns against
+0.211 ns in place-5, with hold at +0.050 ns. The clock tree itself was
outside this stage and is not recorded as a run.
