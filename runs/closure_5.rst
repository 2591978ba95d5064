Closure 5: single-width trunk paths widened in place, and the ports' pin access
===============================================================================

The sign-off of commit 564e53e (runs/closure_4.rst) passed with the trunk
report failing on 25.8 um of 133.7 mm of trunk wire off the rule, in 60
pieces on 23 nets. This round read those pieces one by one: 17.8 um were
paths of the trunk nets on met3 and met4 that the router had written at
the layer's default width (TAPER) for a few tenths of a micron, most of them
with no other wire within spacing of a double-width wire; 1.5 um were the
leads from the met2 clock ports; the rest are jogs beside the cells' pins.

All trials started from the routed and ECO'd database of that sign-off run
(flow and router at four threads); the sign-off run below rebuilt
everything from a clean clone.

The ports' pin access in the trunk report
-----------------------------------------

The report counts a wire wholly within the outline of a cell on the net,
widened by one met2 track (0.46 um), as the way into that cell's pin. The
root net of each clock starts at its port, a met2 pin placed with the
other north pins, and the router's lead from the port to the first via up
to met3 is the same kind of wire: 0.54 um of met2 on core_clk, 0.54 um of
met2 and 0.46 um of met1 on ring_clk, within 0.4 um of the port's shape.
The report now treats the shapes of a port on the net as it treats the
cells' outlines (commit 0c271d7). Its sample gained a met2 lead into the
core_clk port just outside its shape, listed as a way into a pin, and the
negative run moves it 1 um out, where it fails. Every other rule of the
report is unchanged.

Widening in place (r29)
-----------------------

The router's detailed route of a net with a non-default rule may write a
path at the default width; those paths carry no rule in the database. The
new last step of the trunk repair (``tools/trunk_widen.tcl``) reads each
trunk net's wire, and for each path on met3 or met4 without a rule that
holds a piece off the rule, writes the wire again with the net's own
double-width rule on that path, centre line and vias unchanged. A path is
kept widened if the router's check of the whole layout finds no more
violations than before; else its wire is written back as it was. Where the
check named a signal net beside the path, the path is widened and that
net's wires are routed again, under up to three router seeds, and kept
only under the trunk repair's terms (trunk wire off the rule goes down, no
router violation, no detour, slew within 0.60 ns and setup and hold within
5 ps on the max rules).

On the database of commit 564e53e's sign-off, with the ports counted as
above (24.3 um): all 50 paths widened at once left three router violations,
each a metal spacing (two to VSS via stacks, one to net2315); one at a
time, 44 paths kept, 6 refused, 24.3 -> 14.9 um; the refused met4 path of
clknet_7_0_0_core_clk by the west edge, widened with net2315 routed again,
was taken back under the first seed (trunk wire rose to 27.8 um where the
router moved the trunk's own wire) and kept under the second (-> 8.8 um),
with no router violation and setup and hold as before. The step takes
about two minutes at four threads.

What stays off the rule on that database, 8.8 um in 11 pieces on 7 nets,
all within 0.8 um of a cell on the net:

- two met3 paths beside VSS via stacks of the grid (clknet_6_32__f__000641_
  1.3 um, clknet_0__000642_ 0.9 um), which no widening can clear;
- jogs on met1 and met2 between a via stack and a pin just beyond the one
  met2 track that the report allows: clknet_7_8_0_core_clk 2.2 um and
  clknet_7_5_0_core_clk 1.0 um at buffers of the tree, clknet_6_21__f__000641_
  0.3 um, and the two nets between a useful-skew delay cell and the buffer
  right after it (skew_delay_net_14, 0.9 um of met1 between the pins of two
  abutting cells; skew_delay_net_103, 2.2 um of met2 between cells in
  neighbouring rows).

Not kept
--------

- r30: the non-default rule on met3 and met4 alone (default width and
  spacing on li1 to met2), on the idea that the double spacing on met1 and
  met2 keeps the via stacks away from the pins. The whole route changed:
  357 um off the rule before the repair against 215, the ECO ended at
  -0.251 ns of setup on the max rules (r27: +0.078 ns), and after the
  repair and widening 10.5 um stayed off the rule, with the same jogs at
  skew_delay_net_14 and clknet_7_8_0_core_clk. The cause is not the rule's
  lower layers. Not kept.
- Probes on the routed database of the sign-off run below, moving a cell
  beside a jog by one or two sites: 25 of 28 moves had no free sites in the
  row, and the three legal ones, with the cell's nets routed again from
  scratch, left 51 to 113 um off the rule. Not pursued.
- r31, on the routed database of the sign-off run below (7.2 um): the
  trunk repair's trials again for the five nets left, halos of 3, 6 and
  10 um and two router seeds each, now with the trial's trunk net widened
  in place before the trial is judged. All 30 trials were taken back: the
  nets routed again left 33 to 150 um off the rule, most of it on other
  trunk nets whose wires the router moved, which the trial's widening does
  not reach. None had a router violation or a detour, setup and hold stayed
  within 5 ps, and eight left a pin over 0.60 ns of slew on the max rules.
  The 7.2 um left are the best this repair finds from that route.

Sign-off of commit fc6006a
--------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project, synthesis included, 85 minutes. Its
trunk repair went 214.8 -> 27.8 um in 80 trials, 49 kept (r27, with the
ports' leads counted, went 216.3 -> 25.8 um), and the widening 27.8 ->
7.2 um: 41 paths widened in place, 4
refused, and the west-edge path of clknet_7_0_0_core_clk kept under the
second seed. From its summary::

    PASS  electrical   19 of 19 items passed, 618 s
    PASS  slack        42 of 42 items passed, 626 s
    PASS  clocks       16 of 16 items passed, 1124 s
    PASS  lvs          11 of 11 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 3030 s
    figures: ... setup_slack_ns=0.24513 hold_slack_ns=0.10012 ...
    SIGNOFF PASS nrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.245 ns in func (tt +2.254, ff +3.043; shift +6.369), hold
+0.100 ns at ff in both modes, recovery +0.879 ns, no pin over a slew,
capacitance or fanout limit at any corner, port skew 0.302 ns, clock slew
141 ps at tt, power 199.6 mW and static drop 0.043% (both estimates). The
kit's DRC and LVS pass with the widened paths. The project's checks beside
it: route check pass (setup +0.154 ns on the flow's extraction), layout
findings pass (core_clk's 475 port registers within -0.230 to +0.196 ns of
the mean arrival of 3.564 ns), scan shift, four-state reset and uplink
simulations of the routed netlist pass, derates pass, routed equivalence
EQUIVALENT; the floorplan check passes with its density row open (73.1%),
and the trunk report fails::

    729 trunk nets, 5 wire groups breaking the rule, 0 nets without wires
    wire off the rule, um: met1 0.9, met2 5.4, met3 0.9
    ways into pins, 3950 pieces, um: met1 111.3, met2 508.3, met3 33.4

7.2 um in 7 pieces on 5 nets, all within 0.8 um of a cell on the net: the
jogs at clknet_7_8_0_core_clk (2.2 um), clknet_7_5_0_core_clk (1.0 um),
skew_delay_net_14 (0.9 um) and skew_delay_net_103 (2.2 um), and the met3
path of clknet_0__000642_ beside a VSS via stack (0.9 um). The target
therefore ends in a failure. Figures in runs/signoff.csv. ``make handoff``
on this layout in the same clone passed its view check (408 signal pins
and 2 supplies agree); no release was made.
