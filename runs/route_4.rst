Route and whole sign-off of the frozen RTL
==========================================

route-4 is the layout of the frozen RTL (commit 8a10201) on the frozen
outline of 3116 x 1948 um, built from a clean checkout of commit 6e5a882
with ``make gds FLOW_THREADS=8 ROUTE_THREADS=8``, followed by the whole
sign-off with ``--record`` (runs/signoff.csv) and the project's own checks.
It routes no better than route-3 (runs/route_3.rst) in kind: the middle band
still overflows, and the router stops on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (3112 x 1945 um, RTL before AR1 to AR6)
     - route-4 (3116 x 1948 um, frozen RTL)
   * - Cells after synthesis
     - 84,788
     - 86,128
   * - Placed setup, hold (flow, ss and ff)
     - +0.169 ns, +0.050 ns
     - -2.421 ns on 4 ends, +0.056 ns
   * - core_clk latency at ss, skew
     - 4.10 to 4.20 ns, 0.098 ns
     - 4.60 to 4.68 ns, 0.079 ns
   * - Hold buffers after the tree, at global route
     - 6,037, 1,902
     - 6,212, 2,209
   * - Global route overflow, first and last
     - 270,217 and 129,160 tracks
     - 271,389 and 109,962 tracks
   * - Router violations
     - 456,889
     - 465,918
   * - Standard-cell area at the end
     - 1.626 mm2
     - 1.637 mm2

The four placed ends that miss are the reset tree into the chip-select
registers at the row ends, 36 cells deep from the core reset synchronizer at
the north edge. The repair after the tree brought setup to +0.060 ns, and
the repair at global routing to -1.78 ns.

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF FAIL nrx (not signed off): 21 passed; failed: slack, electrical;
     open: routing, antenna, drc, lvs, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - route-3 (runs/signoff_3.rst)
     - route-4
   * - Setup, func, ss
     - -1.873 ns, 1,504 ends
     - -1.640 ns, 1,372 ends (turbo block size into the CRC remainder)
   * - Recovery, func, ss
     - -2.768 ns, 92 ends
     - -1.242 ns, 52 ends (reset tree into the chip-select registers)
   * - Hold, both modes, ff and tt
     - met
     - -0.0008 ns at tt, -0.0003 ns at ff, one uplink input port
   * - Slew, ss
     - 175 pins, 3.50 ns
     - 206 pins, 3.29 ns
   * - Capacitance, ss
     - 55 pins
     - 59 pins
   * - Port skew, core_clk
     - 0.569 ns, 2 registers
     - 0.570 ns, 1 register
   * - Clock slew at tt
     - 200.2 ps, 4,203 pins
     - 191.0 ps, 5,919 pins
   * - Antenna nets
     - 2,244
     - 2,358
   * - Routing markers
     - 35,726
     - 40,873
   * - LVS
     - 484 shorts, 1,741 macro-edge faults
     - 498 shorts, 745 macro-edge faults
   * - DRC markers of the kit's deck
     - 102,009
     - 105,950

Passed: design, size, bench, structure, grid, placement, coverage,
crossings, equiv, macros, parasitics, corners, exceptions, constrained,
sdc, power, ir, rtl, gatesim, mutants (28 of 30, 16 of 20 in control) and
goals, and the clocks check but for the two items in the table. Every
failing item stands in signoff/pending. The design is flat, so timing
across a hierarchy of levels does not arise. Static drop passed with the
grid fed over its met5 straps; the real bumps are not known.

The project's own checks
------------------------

Run on this database beside the sign-off, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Route check (``make route-check``)
     - PASS with the pending rows route-setup (-1.893 ns) and route-drc (465,918); no unconstrained end, no unmatched constraint, no illegal macro, no open supply, no unrouted net
   * - Layout findings (``make layout-findings``)
     - PASS: DR6 worst SRAM address pin slew 0.400 ns (limit 0.5); DR10 port registers -0.185 to +0.233 ns from the core_clk mean; DR11 worst read path +1.974 ns (estimates, typical-only SRAM view)
   * - Trunk report (``make trunks``)
     - FAIL: 6.3 mm of 107.5 mm of trunk wire breaks the rule (4.1 mm on met2, 1.6 mm on met1, 0.5 mm at minimum width on met3 and met4)
   * - Scan shift simulation of the routed netlist
     - PASS, all 16 chains
   * - Four-state run after reset, routed netlist
     - PASS in all five reset orders
   * - Uplink pass-through, routed netlist
     - FAIL on structure: scan chain 14 ends on the second stage of ul_out_data[105], so that flop also drives scan_out[14]; the three-cycle simulation passes with no mismatch
   * - Floorplan and settings check
     - PASS but the middle band's density, 67.7% (limit 65%)
   * - Derates in every mode's SDC
     - PASS
   * - Equivalence check of the routed netlist against the RTL
     - EQUIVALENT

Not run on this layout: an ECO. With the route unfinished there is nothing
for an ECO to close yet.
