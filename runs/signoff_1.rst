First whole sign-off
====================

The whole sign-off ran on the layout of route-1 (runs/route_1.rst), the
first one taken to GDS, with both modes at the slow, typical and fast
corners:

.. code-block:: text

   signoff run signoff/nrx.toml --out build/signoff/full -j 8 --record

That layout does not route. Global routing overflows met1 to met4 by about
410,000 tracks and the detailed route stopped with 872,015 violations, so
the layout checks measure a layout with shorts, and the timing rests on
detoured wires. The checks of the sources, the netlists and the grid pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst figure
   * - lock, design, size, bench, coverage, mutants
     - pass
     -
   * - gatesim, equiv, rtl
     - pass
     -
   * - structure, crossings, placement, macros, grid
     - pass
     -
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     -
   * - slack
     - 8 of 42 items fail
     - setup -4.400 ns (func, ss), hold -0.097 ns (ff)
   * - electrical
     - 6 of 19 items fail
     - slew 1.709 ns at ss, 55 pins
   * - clocks
     - 3 of 16 items fail
     - port skew 0.729 ns, clock slew 202.8 ps at tt
   * - antenna
     - fails
     - 2,999 nets, ratio up to 986.5
   * - routing
     - 18 of 22 items fail
     - 55,680 markers
   * - lvs
     - 3 of 11 items fail
     - 296 shorts, 16,189 faults at macro edges
   * - drc
     - 17 of 20 items fail
     - 146,749 markers, most of them m1.2 to m4.2 spacing

The run ended ``SIGNOFF FAIL nrx (not signed off): 22 passed; failed:
routing, antenna, drc, lvs, slack, clocks, electrical``. It started before
signoff/pending held these misses, and it was not run again. The figures it
recorded are in runs/signoff.csv (setup -4.400 ns, hold -0.097 ns, 12.87 m of
signal wire, 204.6 mW, 1.61 mm2 of cells).

Lines of the report
-------------------

.. code-block:: text

   FAIL  slack        34 of 42 items passed
     fail setup/func/ss_100C_1v60: -4.4001 ns (at least 0), core_rst_n to _061628_/A1; 1762 of 65779 endpoints miss, by 660 ns in all
     fail recovery/func/ss_100C_1v60: -4.197 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_PN0_/RESET_B; 9 of 2145 endpoints miss
     fail hold/func/ff_n40C_1v95: -0.097327 ns (at least 0), u_turbo.g_engine[1].u_engine.alpha_store[0][18]$_DFFE_PP_/Q
          to u_turbo.g_engine[3].u_engine.acquire[56]$_DFFE_PP_/SCD; 24 of 65768 endpoints miss
   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/ss_100C_1v60/core_clk: 0.72893 ns (at most 0.5), u_turbo.tail_beta_half[0][1]$_DFFE_PP_/CLK at 5.918, mean 5.189; 42 of 424 port registers over
     fail slew/func/tt_025C_1v80: 202.81 ps (at most 150), u_turbo.g_engine[2].u_engine.store_address_d[1][0]$_DFF_P_/CLK; 1058 of 26438 pins over
   FAIL  antenna      0 of 1 items passed
     fail nets: 2999 nets break an antenna rule: re_data[13] on met3 at input717/A (ratio 986.52, at most 400.00)
   FAIL  routing      4 of 22 items passed
     fail rules/Metal_Spacing/met3: 11198
     fail rules/Cut_Short/via3: 5996
   FAIL  lvs          8 of 11 items passed
     fail shorts: 296 shorts: VDD [ANTENNA_102/VPB (40.02, 276.08)] with VSS [ANTENNA_102/VNB (40.02, 276.08)] ...

Diagnosis
---------

Most misses have one cause, the routing deficit of runs/route_1.rst: the
routing and lvs faults, the antennas (the router stopped before its antenna
cure), the slew and capacitance misses on detoured nets, the clock slew at
the leaves, the port skew of the turbo's registers after hold repair on
those wires, and most of the 1,762 setup misses. Two misses stand apart and
would remain on a routed layout. The core_rst_n input has both a 4.8 ns
input delay from the mean clock arrival and a 9.6 ns set_max_delay that
ignores clock latency, so its paths start at about 9.2 ns against the
9.6 ns bound. The read data of process 1's bank 3 reaches the write data of
process 0's bank 0 across the die and misses by 2.1 ns.

Figures on the SRAM paths are estimates, because the macros have a typical
view only. The project's own clock trunk report fails on the same layout
(17.7 mm of 173 mm of trunk wire off the rule).
