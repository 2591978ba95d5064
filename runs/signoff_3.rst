Whole sign-off of route-3
=========================

``signoff run signoff/nrx.toml`` with every check, in both modes at the
slow, typical and fast corners, on the routed GDS of route-3 (commit
ac8ebae, 3112 x 1945 um, the RTL before the review of the architecture
changes). The run took 45 minutes. It was made without ``--record``; the
figures below are from its report.

.. code-block:: text

   SIGNOFF FAIL nrx (not signed off): 21 passed; failed: slack, electrical, record;
     open: routing, antenna, drc, lvs, clocks; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, size, bench, structure, grid, placement, coverage,
crossings, equiv, macros, parasitics, corners, exceptions, constrained,
clocks except the three items below, sdc, power, ir, rtl, gatesim,
mutants and goals. ``record`` failed only because runs/signoff.csv still
held route-1's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - route-1 (runs/signoff_1.rst)
     - route-3
     - Cause
   * - Setup, func, ss
     - -4.400 ns, 1,762 ends
     - -1.873 ns, 1,504 ends
     - detours round the overflow; worst from a soft bank's read register to another bank's write register
   * - Recovery, func, ss
     - -4.197 ns
     - -2.768 ns, 92 ends
     - the reset tree into the soft banks' chip-select registers across the die
   * - Hold, both modes, ff and tt
     - -0.097 ns
     - met
     -
   * - Slew at ss
     - 55 pins, 1.709 ns
     - 175 pins, 3.496 ns
     - antenna diodes and buffers on detoured nets
   * - Capacitance at ss
     - 1 pin
     - 55 pins, 360 fF
     - repeaters on detoured nets; the extrinsic banks' read pins at tt and ff
   * - Port skew, core_clk
     - 0.729 ns, 42 registers
     - 0.569 ns, 2 registers
     - two read registers of process 0's bank 1
   * - Clock slew at tt
     - 202.8 ps, 1,058 pins
     - 200.2 ps, 4,203 pins
     - the tree aims at 0.25 ns at ss, which is about 0.20 ns at tt
   * - Antenna
     - 2,999 nets
     - 2,244 nets
     - the router stopped before its antenna cure
   * - Routing markers
     - 55,680
     - 35,726
     - the unfinished detailed route (met3 and met1 spacing, met1 shorts, cut shorts)
   * - LVS
     - 296 shorts, 16,189 macro-edge faults
     - 484 shorts, 1,741 macro-edge faults
     - the same
   * - DRC markers of the kit's deck
     - 146,749
     - 102,009
     - the same (40,949 m3.2, 32,898 m1.2, 16,451 m2.2, 10,184 m4.2 and the rest)

The layout findings DR6, DR10 and DR11, the route check and the routed
netlist's equivalence on this database are in runs/route_3.rst. The
design is flat, so timing across a hierarchy of levels does not arise.
