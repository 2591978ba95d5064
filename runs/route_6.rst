Route-6: a routable layout of the frozen outline
================================================

route-5 ended global routing with 111,517 tracks of overflow and detailed
routing far from clean (runs/route_5.rst). This round worked the causes
side by side and judged every step at global routing, with the same
outline, four engines and signals on met1 to met4. The trials ran from
clones at four or six threads; each row below is in runs/runs.csv under the
name given here.

The largest cause was not in the RTL. The scan chains were stitched by the
places of a first placement and then ordered wrongly, and the main
placement pulled every flop towards that order. With that mended and the
placer timing-driven again, the placed half-perimeter wire fell from 9.7
to about 6 m.

Global-route layers
-------------------

The flat adjustment of 0.2 on met1 to met4 told the global router that
met1 is as free as met3. It is not: the rails take two of eight tracks a
row, the flops' met1 obstructions 19% of the rest over the cells (weighted
by route-5's cell mix, from the kit's LEF), and each of about 0.8 pins per
um of row lands an mcon pad on met1. ``flow/global_route.tcl`` now gives
met1 0.41, met2 0.26 and met3 and met4 0.20, derived in the script. The
placer keeps the flat 0.2, because it inflates its cells by the
adjustments too. On route-5's own clock-tree database (grt-c1) the same
routes then show 175,995 tracks of overflow instead of 111,517, so the
figures below are harder than route-5's.

Scan chain order
----------------

``make wire-demand`` splits the wire by net, and a net that also feeds a
scan input carried on average 52 um more than without that pin: scan added
1.36 m to 9.68 m (grt-e3). The stitch sorted its strands first by their
20 um band and then by x, and since Tcl's lsort is stable the last sort
led. Each chain therefore went along x within its slice of the die and
jumped the whole die height at nearly every flop. Stitched before the main
placement, these chains pulled the flops apart. The engine's alpha store
chain of bit 5, for example, hopped 150 to 180 um between neighbouring
entries.

The stitch now runs after the main global placement (``PRE_RESIZE_TCL``,
ahead of the reset tree) and sorts by band last. The placed wire fell from
9.68 to 6.88 m and the overflow from 226,105 to 43,300 tracks (grt-s1).
With that, timing-driven placement no longer spreads the engines over the
die as it did in floorplan-2: it took the overflow to 7,575 tracks and the
routed wire to 8.54 m, and the setup miss at global routing after repair
from -2.11 to -0.75 ns (grt-t1). ``GPL_TIMING_DRIVEN`` is 1 again.

.. code-block:: text

   grt-e3 (chains before placement)  placed half-perimeter 9.68 m, scan pins add 1.36 m
   grt-s1 (stitched after placement) placed half-perimeter 6.88 m
   grt-t1 (and timing-driven)         global placement 4.72 m, routed 8.54 m, overflow 7,575

Engine window storage
---------------------

The engines' delay line and alpha store are now register chains that
reverse each window period (commit 1a0b753). On the full design the
storage's own wire changed little, because the placer had already laid the
old multiplexer trees out tightly: engine 1 carried 0.97 m before and 0.90 m
after, and the storage 48% of it either way. Against the old engines with
the same scan and placement settings (grt-s0) the chains still gave less:
7.16 against 6.88 m placed, 52,510 against 43,300 tracks of overflow and
10.09 against 9.94 m routed. They are kept. The change costs 0.051 mm2 of
cells (90,632 against 86,128 cells at synthesis) and, by the review's
estimate, about 14 mW while decoding. The review of the change is in
doc/design_review.rst (WS1 to WS14).

Hard-decision buffer
--------------------

A version of the hard-decision buffer as one ring of words per engine
(commit 1c7deeb) was placed with the chained engines (grt-h1). Its own wire
rose from 0.28 to 0.44 m, the overflow from 7,575 to 30,606 tracks and the
setup miss at global routing after repair to -5.2 ns. Each ring's move
enable reaches 640 registers, and the folded rings span the unit. The
buffer went back to its addressed words (commit 2c2af94). This is one
comparison, and placement moves a good deal from one netlist to the next,
but the unit's own wire points the same way.

Channel blockages
-----------------

With the estimator changes in (grt-i2), the overflow was 39,429 tracks, in
the end strips, the stack gaps, the north row's middle gap and at the
uplink's west pins. The placer filled the narrow channels between the
macros with engine logic at its target density. ``flow/channel_blockages.tcl``
sets partial blockages of 40% over every channel under 150 um during the
main global placement only, since the detailed placer takes them as hard
for the fixed taps and macro registers in them. The overflow fell to
30,747 tracks (grt-i3).

Detailed routing of grt-i3
--------------------------

The first detailed route of this round (route-i3, 20 minutes at eight
threads) ended with 14,587 violations after 15 rounds, against 462,058 in
route-5, and with one open on li1, so the flow stopped with "Design has
unrouted nets". Most of the violations stood at the uplink's west pins:

.. code-block:: text

   573 at ( 39.67 1482.33 ) - ( 58.42 1500.47 ): more nets than tracks
   492 at ( 27.07 1476.19 ) - ( 41.83 1499.88 ): more nets than tracks
   330 at ( 27.07 1489.72 ) - ( 41.70 1514.01 ): more nets than tracks

RE buffer, density and the uplink pins
--------------------------------------

Three further changes followed from the congestion report, which the
script ranks by 150 um squares with the nets in them:

* The RE buffer moved from 150 to 250 um below the north row (grt-r1). The
  RE input and the combiner's read-modify-write no longer share one
  channel with the corridor, and the overflow fell from 30,747 to 23,869.
* The placement density addition fell from 0.35 to 0.20 and 0.10 (grt-d20,
  grt-d10), 15,565 and 11,688 tracks. Packing had been asked for by the
  long wires that the scan chains caused. Lowering the south gap to widen
  the corridor (grt-g22) gained nothing, and the edge strips cannot shrink,
  since the port-1 registers of the soft banks then find no site.
* The uplink pins stood one met3 track apart, 129 in 88 um, with their
  input buffers and first stage packed behind them. The pins script now
  places them in bit order three tracks apart, so that the window reaches
  down beside the upper extrinsic bank. The global overflow moved little
  (14,274 at 0.20, grt-p20), but the detailed router's count at the same
  stage fell by half: 2,248 against 5,241 after six rounds (grt-d10
  without, route-p10 with).

The hard-decision buffer
------------------------

With the pins spread, the detailed route of that placement (route-p10)
stopped after seven rounds with 680 violations, which the router said
stand at obstructions and pins and do not move. 450 of them lay in the nets
of the hard-decision buffer's words and read multiplexer, east of the lower
west extrinsic bank, where the placer had packed the unit's 2,900
registers and their multiplexer to its target density:

.. code-block:: text

   (500, 600) 205   (500, 500) 109   (500, 700) 45   (700, 400) 37   (600, 500) 29
   (0, 1400) 192    (0, 1500) 20     violations by 100 um square, route-p10

Two sites of padding on each side of the unit's cells at global placement
took the unit's hotspot out of the congestion report (grt-q1, 18,293 tracks
of overflow in all, most of it now west in the corridor), and the detailed
route then ended clean after eight rounds in 131 s (route-q1):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 307.
   [INFO DRT-9993] 300 violations give way slowly: the die is routed as a hard one from here.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report of route-q1 reads setup at -1.57 ns on 208 ends
(TNS -41 ns) in the estimator's CORDIC, recovery at -0.18 ns on an
extrinsic bank's select register, 147 slew and 61 capacitance violations
and no hold violation. Those are the next work, on the routed database.

ECO on the routed database
--------------------------

``tools/eco_route.tcl`` runs after detailed routing in the route step: the
layout tool's repair on extracted wires fixes setup, hold, slew and
capacitance, places, routes and extracts again, and takes back a round that
brings violations. On route-q1's database two rounds were kept and the
third taken back:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack -0.473, total -7.839, hold slack 0.060, pins at or over limits 64.
   [INFO RCX-0911] Round 2 kept: setup slack -0.294, total -6.434, hold slack 0.061, pins at or over limits 63.
   [INFO RCX-0934] Undone, since it brought violations: setup slack -0.294, total -6.477, ...

The route stayed clean (no router violation, no antenna violation by the
flow's check). The stage took about three minutes with the routing.

Cell growth
-----------

``make cell-growth`` reads the cells of each saved stage and sorts what the
steps add by the names they give their cells. On route-5 the placed cells
grew by 0.359 mm2 (28%) from global placement to global routing:

.. code-block:: text

   slew, capacitance and fanout repair     +0.115 mm2  (15,319 buffers at the first repair)
   setup repair, buffers                   +0.136 mm2
   setup repair, rebuilt logic             +0.113 mm2
   resizing                                +0.064 mm2
   hold repair                             +0.051 mm2
   clock tree                              +0.028 mm2
   reset tree                              +0.004 mm2
   cells taken out                         -0.151 mm2

Every kind answers a limit: the 0.75 ns slew at ss, setup, hold and the
trees. The repair's cures against switching neighbours, which no limit asks
for, touched 39 to 104 nets a stage (RSZ-9970), too few to matter. The
largest item, the setup repair at placement, followed from a placed miss
of 2.6 ns before repair, most of it in the engines' alpha store enables;
with the scan order mended that start is -1.1 to -2.4 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed half-perimeter
     - Overflow (tracks)
     - Routed wire
     - Setup after repair at global routing
   * - grt-c1
     - route-5's tree, calibrated layers
     - 9.36 m
     - 175,995
     - 13.04 m
     - -1.28 ns
   * - grt-e3
     - chained engines
     - 9.68 m
     - 226,105
     - 13.80 m
     - -1.61 ns
   * - grt-s0
     - old engines, stitch after placement
     - 7.16 m
     - 52,510
     - 10.09 m
     - not judged
   * - grt-s1
     - chained engines, stitch after placement
     - 6.88 m
     - 43,300
     - 9.94 m
     - -2.11 ns
   * - grt-t1
     - and timing-driven placement
     - 5.72 m
     - 7,575
     - 8.54 m
     - -0.75 ns
   * - grt-h1
     - and the buffer as rings
     - 6.82 m
     - 30,606
     - 9.75 m
     - -5.17 ns
   * - grt-i2
     - addressed buffer, estimator changes
     - 6.86 m
     - 39,429
     - 9.73 m
     - -0.46 ns
   * - grt-i3
     - and channel blockages
     - 6.66 m
     - 30,747
     - 9.48 m
     - -0.94 ns
   * - grt-r1
     - and the RE buffer 250 um down
     - not summed
     - 23,869
     - 9.55 m
     - -1.49 ns
   * - grt-d10
     - and placement density +0.10
     - not summed
     - 11,782
     - 9.46 m
     - -0.28 ns
   * - grt-p10
     - and the uplink pins spread
     - not summed
     - 15,376
     - 9.43 m
     - -1.11 ns
   * - grt-q1
     - and the buffer padded
     - not summed
     - 18,293
     - 9.25 m
     - -0.93 ns

Placed half-perimeter is summed over the placed DEF's nets; the other
figures come from the global router's final report and the repair tables
of the flow's logs.

The detailed routes of the last three: route-i3 stopped with 14,587
violations and one open, grt-d10's route was stopped by hand at 5,241
after six rounds to free its cores, route-p10 stopped with 680 and route-q1
ended clean. Release 1.0 is route-q1's layout with the ECO stage, built
again from a clean clone (commit a1547e5, sign-off at commit a52faf7); the
layout came out the same to the figure, since every step repeats exactly at
a fixed thread count.

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=8`` from a
clean clone beside the project's folder, at commit a52faf7 (the layout built
at commit a1547e5, whose later commits changed only the pending list and
documents), gave the verdict below and wrote runs/signoff.csv. The project's
checks beside it pass, except the trunk report, which stands in the pending
list: route check, layout findings (DR6, DR10, DR11), scan shift, reset and
uplink simulations of the routed netlist, the floorplan check with the
middle band open, the derates and the routed equivalence. ``make handoff``
built every view from the same clone in 85 s and its view check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 129 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  placement    4 of 4 items passed, 251 s
   OPEN  antenna      0 of 1 items passed, 328 s
   PASS  crossings    10 of 10 items passed, 364 s
   PASS  coverage     3 of 3 items passed, 431 s
   PASS  macros       11 of 11 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 602 s
   OPEN  electrical   11 of 19 items passed, 603 s
   PASS  corners      12 of 12 items passed, 609 s
   OPEN  slack        40 of 42 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  exceptions   3 of 3 items passed, 1212 s
   PASS  clocks       16 of 16 items passed, 1214 s
   PASS  constrained  19 of 19 items passed, 1214 s
   PASS  sdc          23 of 23 items passed, 1215 s
   PASS  power        4 of 4 items passed, 1343 s
   PASS  routing      6 of 6 items passed, 1399 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  gatesim      24 of 24 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1907 s
   PASS  rtl          7 of 7 items passed, 2084 s
   PASS  lvs          11 of 11 items passed, 2195 s
   PASS  drc          3 of 3 items passed, 3215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nrx (not signed off): 26 passed; open: antenna, slack, electrical

The open items are setup (-0.341 ns on 42 ends) and recovery (-0.358 ns on
2 ends), slew at ss on 16 pins, capacitance at the extrinsic read pins and
two antenna nets into one soft bank's inputs, each with its cause in
signoff/pending. A clean-clone run of the test command took 24 minutes.

What failed or went unchecked
-----------------------------

Global-route overflow moves by a fifth or more between netlists and
settings that should not matter to it, so a single comparison decides
little; the detailed router's count at a fixed round was the better judge
here. The hard-decision buffer as rings was judged on one comparison. The
floorplan trials of runs/floorplan_3.rst ran on the flow before the scan
order was mended and were not repeated. The ECO's third round was taken
back, and its repair left the estimator's CORDIC paths and two recovery
ends open; recovery is not among the checks that the ECO's rounds weigh.
