Floorplan sizes and the RE buffer
=================================

route-5 ended global routing with 111,517 tracks of overflow, and the
middle band held its logic at 68% at global placement while the strips,
gaps and corridor stayed far emptier (runs/route_5.rst). This round asked
how much of the outline the floorplan itself gives away, and set every
strip, gap and channel from what its pins, rows or wires need (plan,
section Floorplan sizes). Each trial started from the synthesized netlist
of route-5 (commit 8a10201 of the RTL) and was judged at global placement
and at global routing, with 4 threads, never at detailed routing. The
flow's placement, repair and global-route settings were not changed. The
trials ran on variants of the layout scripts of commit f4a80e3.

Where the room goes
-------------------

Most of what looked like spare room is not. The strips and end strips were
already at their minimum: the tap step drops the rows of a strip narrower
than 14 um, and in a short end row it puts its tap in the middle, so each
side must take a register. Two trials that went below those sizes stopped
at placement (fp3-strip2, fp3-end14):

.. code-block:: text

   [ERROR FLW-0935] no free site near (1421.07, 1918.47) for u_soft_buffer.g_process\[0\].g_bank\[1\].u_soft.addr1_q\[0\]$_DFF_P_
   [ERROR FLW-0935] no free site near (3080.45, 789.31) for g_extr\[2\].u_extr.addr0_q\[3\]$_DFF_P_

The keep-out rings are the largest loss, 0.42 mm2, but they carry the pins'
escape wiring. With 10 um rings (fp3-keepout10) the middle band had 3% more
rows and read 65.4%, yet the overflow rose to 124,516 tracks, so the rings
stay at 15 um. The row gaps take only what the row leaves of the width, and
soft blockages over them (fp3-gap-soft) stopped placement, because they
raised the placer's lower density bound above what its addon of 0.35
allows.

What the sizes did change is inside the stack columns. The corridor is now
sized for the 129 bus tracks and the double-width trunk (94.1 um against
80.3), and its pins stay within it instead of reaching up beside the north
row's first bank. The gap between the stacked extrinsic banks gave the height for
that (22.7 um against 36.5). Neither stack channel holds a row, before or
after, so the registers of the faces that look into them stand in the
nearest rows, up to about 300 um away.

The RE buffer
-------------

The RE buffer is a hole in met1 to met4 in the middle of the engines, and
the worst gcells sat at its corners. With the new sizes alone, and the
buffer still 156 um below the north row (fp3-sizes), the overflow was
113,080 tracks. Moving the buffer up shortened the detours round it. Its
channel is now sized for the busiest cut above it, at its east end: the bus,
the trunk and the 49 port-0 wires of north bank 2 that stand over the
buffer, 181 tracks or 123.1 um of met3, which puts the buffer 128.6 um
below the north row.

A placement moved by one site changes the overflow by 7% to 23% here, so
each candidate channel was run twice, the second time with the RE buffer
one site (0.46 um) to the east:

.. list-table::
   :header-rows: 1

   * - RE buffer below the north row
     - Overflow (tracks)
     - Global route WNS (ns)
   * - 156 um, route-5 sizes (fp3-base, -shift)
     - 111,517 / 102,858
     - -1.02 / -1.41
   * - 156 um, new sizes (fp3-sizes)
     - 113,080
     - -1.91
   * - 135.5 um (fp3-re136, -shift)
     - 102,918 / 93,087
     - -1.69 / -2.01
   * - 128.6 um (fp3-re129, -shift)
     - 76,315 / 93,924
     - -1.17 / -1.86
   * - 121.7 um (fp3-re122, -shift)
     - 91,666 / 97,745
     - -3.44 / -1.54
   * - 94.1 um (fp3-re94)
     - 100,407
     - -1.66
   * - above the south row (fp3-re-south)
     - 117,767
     - -2.19

At 94.1 um placement missed recovery by 1.036 ns on the core reset's way
to SRAM select registers, which the other channels did not. Its cause was
not traced. Two arrangements that turn or stack the macros differently did
worse: the RE buffer above the south row, and the four extrinsic banks in
one row with the RE buffer along the corridor (fp3-macro-row, 163,954
tracks), which closes the band under the north row as the first floorplan
closed the middle.

Results
-------

The flow now takes fp3-re129, commit 94f2915. Its global routing:

.. code-block:: text

   met1            573069        365773           63.83%            10 /  0 / 16965
   met2            583902        449032           76.90%             0 / 12 / 19211
   met3            417640        330748           79.19%             6 /  0 / 24482
   met4            374159        273788           73.17%             0 /  5 / 15657
   [INFO GRT-9011] Tightest area (1214.4, 952.2) (1242.0, 979.8) um: 415% of what detailed routing can fill; 29.5% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - fp3-base (route-5's floorplan)
     - fp3-re129
   * - Band density at global placement: north strip, north row, corridor
     - 10.6%, 30.2%, 39.0%
     - 10.5%, 11.3%, 42.5%
   * - Middle band, south row, south strip
     - 67.6% of 1.691 mm2, 18.7%, 7.8%
     - 68.6% of 1.660 mm2, 18.4%, 7.8%
   * - Placed setup, hold (flow, ss and ff)
     - +0.168 ns, +0.060 ns
     - +0.170 ns, +0.049 ns
   * - Global route overflow (met1, met2, met3, met4)
     - 111,517 (21,185, 29,193, 35,305, 25,834)
     - 76,315 (16,965, 19,211, 24,482, 15,657)
   * - Worst gcell, share of the die above 100%
     - 673% at the RE buffer's south-west corner, 29.1%
     - 415% at the same corner, 29.5%
   * - Global route wire, half-perimeter after the tree
     - 13.25 m, 9.46 m
     - 12.86 m, 9.24 m
   * - Global route setup WNS, TNS (flow)
     - -1.02 ns, -385 ns
     - -1.17 ns, -467 ns
   * - Cell area at global routing
     - 1.635 mm2
     - 1.617 mm2

Commit 94f2915 run again gave the same global-route database. The picture
is the congestion map of fp3-re129, drawn by ``make wire-demand``
(``scripts/congestion_map.py``) and kept under its own name, so that
route-5's picture stays with its record.

.. image:: ../doc/images/nrx_congestion_floorplan_3.png
   :width: 480
   :alt: Global-route overflow of fp3-re129 with the macros drawn in

What failed or went unchecked
-----------------------------

The pair of runs with the chosen channel averaged 85,000 tracks of
overflow against 107,000 for route-5's floorplan, and the three channels
from 121.7 to 135.5 um 93,000, but the middle band is no better. Its rows now end
at the lower stack tops, so it reads 68.6% against the 65% of DR5, and the
share of the die above what detailed routing can fill is unchanged at about
30%. The floorplan alone does not close the route. Global-route setup moves
by up to 1.9 ns between twin runs, so these runs say nothing about setup
beyond that range, and hold was not judged at global routing. No detailed
route, sign-off run, equivalence check or layout findings were run on the
new floorplan. Keep-outs narrower only on the faces towards the die edge
were not tried, because the tap step takes one halo for all faces.

Not adopted
-----------

These trials ran on the flow of route-5, whose scan chains were stitched
before the main placement in the wrong order (runs/route_6.rst). Once that
was mended, the middle band no longer held the overflow, and the floorplan
of route-6 moved the RE buffer 250 um below the north row instead and kept
the corridor and the stack gap, whose port-0 faces need the gap's width.
The sizes of fp3-re129 (commit 94f2915, kept under the tag
``trial-floorplan-3``) were therefore not taken into the flow. The
findings that the keep-outs stay at 15 um and that the strips and end
strips are at their least stand.
