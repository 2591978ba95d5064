Route-5: wire demand, the reset tree and the chain ends
=======================================================

route-4 left the frozen RTL on the frozen outline with about 110,000 tracks
of global-route overflow and a detailed route that stopped far from clean
(runs/route_4.rst). This round asked why, and changed four things in the
layout scripts that sign-off had tied to causes of their own: the reset
tree, the place of the reset synchronizers, the end of scan chain 14 and the
clock tree's slew aim. route-5 is the layout of commit a58611d, built from a
clean checkout with ``make signoff ROUTE_THREADS=8 FLOW_THREADS=8``, with a
second whole sign-off run with ``--record`` from the project's own folder.

Where the overflow comes from
-----------------------------

Cell area does not drive the overflow. The flow grows the placed cells from
1.278 mm2 after global placement to 1.637 mm2 at global routing, 0.06 to
0.07 mm2 of that in hold cells. A trial from the same placement with a hold
margin of 0.05 ns and no repair at global routing (grt-e1) ended at
1.530 mm2 with 3,768 hold cells, and its overflow was 109,807 tracks against
109,990. Its hold then missed by 0.39 ns and its setup by 3.02 ns on the
global routes, so the flow keeps its hold margin of 0.15 ns and the repair.

Nor do the placement settings move it. A target density 0.15 higher
(place-p1) shortened the placed wire from 7.83 to 7.49 m, but 29% of the die
still asked for more than detailed routing can fill, against 32%, and more
gcells stood over 115%. Turning the routability mode off gave the same
placement as before, to the byte of the congestion report. Global routing
with the adjustments that served a smaller flat block (0.45, 0.35, 0.1 and
0.1 on met1 to met4) and no routes off the tracks (grt-y1) left the detailed
router with 533,585 violations after three rounds, against 462,058.

The demand is the engines' own wire. ``make wire-demand`` sums the
half-perimeter of every net after the clock tree of route-5 and sets it
against the tracks of met1 to met4, derated by the flow's 20%:

.. code-block:: text

   half-perimeter wire 9.46 m in 125563 nets; share of the derated tracks in the band 520,480,2590,1470:
     under 100 um      2.25 m  mean 0.167  90th percentile 0.282
     100 to 500 um     5.13 m  mean 0.337  90th percentile 0.558
     500 um and over   2.08 m  mean 0.107  90th percentile 0.184
     all               9.46 m  mean 0.611  90th percentile 0.918  highest 2.10

By half-perimeter alone the middle band needs 61% of its derated tracks on
average and 92% in a tenth of it. Routed wire comes out about 1.4 times the
half-perimeter (13.25 m at global routing), so the band asks for about 86%
on average and more than all of it in a third of it, which is what the
router reports. Most of it is in nets of 100 to 500 um, the span of one
engine, and each engine carries about 5 um of half-perimeter wire for each
um2 of its cells:

.. code-block:: text

   u_turbo.g_engine[1]      0.263 mm2  1.36 m   5.2 um/um2
   u_turbo.g_engine[0]      0.251 mm2  1.26 m   5.0 um/um2
   u_turbo.g_engine[3]      0.238 mm2  1.19 m   5.0 um/um2
   u_turbo.g_engine[2]      0.202 mm2  1.03 m   5.1 um/um2
   u_turbo.u_decisions      0.168 mm2  0.83 m   4.9 um/um2

At that rate logic routes on met1 to met4 with the flow's derating only
below about 70% of local density. The middle band holds its logic at 85 to
90%, because the macro rows, the stacks and the RE buffer leave it 1.8 of
the 2.2 mm2 that the utilization rule counts free, and the strips and gaps
are too narrow and too far away for the engines. The router says as much:

.. code-block:: text

   [WARNING DRT-9910] 462058 violations are left after 3 rounds; this layout does not close.
   [INFO DRT-9984] Why: 135032 nets met in far more places than rounds can part. Cure: more room
     at the places above: a lower density or more padding, a larger die, or more layers.
   [INFO DRT-9921] 44.7 % of the wire lies off the tracks of the design.

No setting of the layout scripts closes that. It needs less wire in the
engines (their 16-entry alpha store and 65-stage delay line of flops with
their multiplexers), or more room than the 56% outline gives once repair and
the tree have added their 0.36 mm2. The picture shows the global router's
overflow over the engines, worst at the south-west corner of the RE buffer.

.. image:: ../doc/images/nrx_congestion.png
   :width: 480
   :alt: Global-route overflow of route-5 with the macros drawn in

Reset tree and synchronizers
----------------------------

Sign-off of route-4 failed recovery by 1.242 ns at 52 SRAM select
registers. Repair had buffered the reset net as a chain of repeaters along
its Steiner tree, 36 cells deep. ``flow/reset_tree.tcl`` now builds the tree
before the first repair: it takes out the buffers and inverter pairs on the
net, groups the 1,845 sinks into clusters of 24 within 150 um under a buf_4
each, and those in groups of eight whose span doubles at each level, and
keeps the tree's buffers from repair, which had taken them out again.

That alone moved the worst placed recovery only from -0.89 to -0.17 ns,
because the scan chains had pulled the core reset synchronizer 800 um west
of ``core_rst_n``, so that the tree started at one end of the die and the
port path needed 30 repeaters. Both synchronizers are now fixed beside their
ports before global placement, like the uplink stages.

Scan chain ends
---------------

The uplink check failed on route-4's netlist because chain 14 ended on the
second stage of ul_out_data[105], so that flop also drove the scan_out
buffer. The stitch now ends each chain on a flop whose Q net drives no port
and is not an SRAM pin net kept from repair. A first version of the rule
ended chain 14 on an extrinsic bank's address register, whose kept net then
carried the scan_out wire with a slew of 3.65 ns, hence the second
condition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (commit 6e5a882)
     - route-5 (commit a58611d)
   * - Placed setup, hold (flow, ss and ff)
     - -2.421 ns on 4 ends, +0.056 ns
     - +0.168 ns, +0.060 ns
   * - Global route setup, TNS (flow)
     - -1.78 ns, not recorded
     - -1.02 ns, -385 ns
   * - Global route overflow, routed wire
     - 109,962 tracks, 13.2 m (the wire from a rebuild of the same commit)
     - 111,517 tracks, 13.25 m
   * - Router violations
     - 465,918
     - 462,058
   * - Setup, func, ss (sign-off)
     - -1.640 ns, 1,372 ends, TNS -500 ns
     - -0.941 ns, 833 ends, TNS -206 ns
   * - Recovery, func, ss
     - -1.242 ns, 52 ends
     - -0.031 ns, 1 end
   * - Hold, both modes
     - -0.0008 ns at one uplink input
     - met, +0.090 ns
   * - Slew and capacitance at ss
     - 206 and 59 pins
     - 156 and 61 pins
   * - Clock slew at tt (limit 150 ps)
     - 191.0 ps, 5,919 pins
     - 155.7 ps, 39 pins
   * - Port skew of core_clk at ss (limit 0.5 ns)
     - 0.570 ns, 1 register
     - 1.058 ns, 3 uplink second stages at the east edge
   * - Antenna nets, routing markers
     - 2,358, 40,873
     - 2,182, 39,884
   * - LVS shorts, DRC markers
     - 498, 105,950
     - 531, 105,270
   * - Trunk wire off the rule
     - 6.3 of 107.5 mm
     - 8.9 of 125.7 mm
   * - Uplink check on the routed netlist
     - fails on the chain end
     - passes

The recorded sign-off of route-5, run with ``--record`` from the project's
folder once ``signoff/pending`` held route-5's figures, reads:

.. code-block:: text

   SIGNOFF OPEN nrx (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
     electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack is open on setup and recovery, clocks on port skew and clock slew at
tt, and routing, antenna, DRC, LVS and electrical on the unfinished route,
each under its row in ``signoff/pending``. Lock, bench, mutants (28 of 30,
16 of 20), coverage, equivalence, crossings, the grid, static drop, power
and the gate-level simulations pass. The run of ``make signoff`` before it,
in a clean clone outside the project's folder, gave the same figures, but
failed on the four hold rows that no longer failed and on the record, and
could not compare the lock there.

Beside it: the route check passes with its pending rows (-1.206 ns setup on
the flow's extraction, 462,058 router violations); the scan shift, the
four-state run and the uplink check (structure and three cycles) pass on the
routed netlist; the equivalence check proves it equal to the RTL; the
floorplan check passes but for the middle band's 67.6%; the derates pass.
The trunk report fails (8.9 mm of met1 and met2 on trunks in the overflow),
and so do the layout findings: DR6 (0.413 ns at most) and DR11 (+1.945 ns
at least, an estimate on the typical SRAM view) hold, but an uplink second
stage at the east edge sits 0.723 ns after the port registers' clock mean
(DR10), as sign-off's port skew says too.

The clock tree's aim of 0.20 ns in place of 0.25 ns took the clock slew at
typical from 191 to 156 ps, on 39 pins, at the cost of more trunk wire.
No ECO was run: the route is too far from clean for one to close anything.
