Closure 6: the trunks' pin jogs lifted onto met3 and met4, and the placement's own buffering
============================================================================================

The sign-off of commit fc6006a (runs/closure_5.rst) passed with two of the
project's own checks open: the trunk report, 7.2 um of 133.7 mm of trunk
wire off the rule in 7 pieces on 5 nets, and the floorplan check's density
row, 73.1% in the middle band at global placement against 65%. This round
took each again at a cause not tried before.

All trials started from the build of that sign-off run (synthesized
netlist, routed and ECO'd database), flow and router at four threads.

Trunk pieces at the pins: lifting (r33)
---------------------------------------

Six of the seven pieces are met1 or met2 wires at a pin. Three are jogs of
a tree net between the trunk's via down from met3 and a buffer's pin,
just outside the pin's reach (the cell's outline widened by one met2
track, the report's rule):

- clknet_7_8_0_core_clk at clkbuf_8_16_0_core_clk: the via down from the
  met3 trunk stands 0.34 um outside the reach, and 2.16 um of met2 run from
  it to the pin;
- clknet_7_5_0_core_clk at clkbuf_8_8_0_core_clk: an L of met2 from the via
  (0.56 um down, 0.46 um across) into the reach.

The other three are the links from two useful-skew delay cells to the
buffers right after them (skew_delay_net_14, 0.92 um of met1 between the
pins of cells one site apart; skew_delay_net_103, 2.2 um of met2 between
cells in neighbouring rows). Of the 180 delay cells, 55 drive a buffer that
the first slew repair put in front of their leaf cells.

A new last step of the trunk repair, ``tools/trunk_lift.tcl``, rewrites the
wire of such a piece in the database: the part outside the pin's reach (or
the whole piece) goes onto met3, or met4 for a vertical one, at the net's
double width, with via stacks at its ends; an L from the trunk's via goes
round the other corner on met3. Each candidate is tried with the new
segment running on past its ends by half its width and stopping at them,
and, at a pin, with the via stack one or two tracks further out within the
reach. The first candidate of a piece that leaves the router's check of
the whole layout with no more violations than before and lowers the
trunk wire off the rule (the report's own rule) is kept; else the wire is
written back as it was.

On the routed database of the sign-off of fc6006a (7.2 um)::

    clknet_7_5_0_core_clk met2 0.56 um  candidate 2 kept   7.2 -> 6.6 um
    clknet_7_5_0_core_clk met2 0.46 um  candidate 4 kept   6.6 -> 6.2 um
    clknet_7_8_0_core_clk met2 2.16 um  candidate 5 kept   6.2 -> 4.0 um
    skew_delay_net_103    met2 2.21 um  left as it is (every candidate met VSS or net56990)
    skew_delay_net_14     met1 0.92 um  left as it is (signal nets on met2 or net49417)
    95 candidates, about 8 minutes at four threads

The first candidate of clknet_7_5_0_core_clk's L, round the other corner,
met a VSS via stack's met3 within spacing; the vertical jog lifted whole
onto met3 was kept, and the rest, lifted for the part outside the reach
with the met3 stopping at the via, then passed. clknet_7_8_0_core_clk's
jog was kept lifted for its part outside the reach, the via stack 5 nm
inside it.

The delay cells' links meet, at every place tried, the via stacks of the
next trunk net of the same buffer (net49417, net56990), a VSS via stack or
a signal wire on met2 over the pin. Routing those signal nets again round
the lift (net46335, net30515; three trials) left no router violation and
timing as before, but the router rewrote trunk wire nearby, 98.3 to
98.7 um off the rule after each, so the step was taken out again. A
further set of candidates for the two links, with both via stacks moved
off the segment's line by the same half or whole met3 track (one or two
met2 tracks for the vertical one), met the same neighbours in all 106
candidates (one to 17 router violations each, always with net46335,
net49417, net56990, another signal net or VSS) and was not committed. The
met3 path of clknet_0__000642_ beside a VSS via stack (0.9 um) is at
single width on met3 and is not a lift's case.

The kit's DRC (``sky130A_mr.drc`` with the sign-off's switches) on windows
of 24 x 24 um round the five places, cut from the GDS before and after the
lift, found no marker more than 2 um inside any window in either; the
markers along the cut edges were the same in both (1,261). The sign-off
run below judges the whole layout.

Stacks nearer the other end, and the short branches redrawn (r35)
-----------------------------------------------------------------

Two additions to the same step, each tried on the routed database of the
sign-off of a5c3dbd below (4.0 um):

- At a pin, the via stacks may also stand one or two tracks nearer the
  other end, within the pin's reach, the stacks kept in the segment's
  order a track apart. skew_delay_net_14 was lifted at the 127th candidate of that run:
  a met1 lead of one track from the delay cell's pin out to a stack, a
  met1 lead of one track from the buffer's pin in towards it, and 0.92 um
  of met3 at double width between them (4.0 -> 3.1 um). skew_delay_net_103
  stays: the buffer's own output trunk (net56990) crosses right over the
  link on met3, and a VSS stripe of the grid runs along it on met4, so
  every candidate met one or the other.
- A single-width piece on met3 or met4 that the widening left is drawn
  again with its short branch: the chain of segments under 1 um joined to
  it, between the two longer wires that it links, replaced by a straight
  wire, either L or a Z at the net's double width. clknet_0__000642_'s
  branch (five segments, a zigzag round a VSS via stack's met3 pad) became
  an L that turns 0.4 um further east, clear of the pad (3.1 -> 2.2 um).

Both were committed; the kit's DRC on the same windows as above, before
and after, again found no marker inside them. The sign-off run of commit
f7f125f at the end of this record rebuilt the layout with them from a
clean clone.

The delay cell one size up (r34)
--------------------------------

The two links left are each the net between a useful-skew delay cell
(``flow/useful_skew.tcl``) and the buffer that the first slew repair puts
in front of a large leaf cell (clkinv_8 or clkinv_16), which the delay
cell (clkdlybuf4s15_1) cannot drive within the clock's slew; the leaf cell
follows at once, so three cells of one branch stand side by side with two
short trunk nets between them. With clkdlybuf4s15_2, whose output may take
0.18 pF against 0.10, only 2 of the 180 delay cells had a buffer behind
them (55 before). The route stage from the same placement, flow at four
threads: the whole route changed, the ECO ended at -0.276 ns of setup on
the max rules (+0.078 ns before), the trunk repair went 216.5 -> 55.2 um,
the widening to 16.2 um and the lifting to 15.6 um (11 wire groups; met3
10.8 um, met4 3.7 um, met1 1.2 um). Sign-off was not run
on it. Not kept: the two links are a small part of what one route leaves,
and a new route leaves more.

Density at global placement: the placement's own buffering (r32)
-----------------------------------------------------------------

The density row counts the cells at the end of global placement. Of the
1.457 mm2 there (taps 0.037 mm2), 0.133 mm2 are 22,322 buffers that the
timing-driven placement itself inserts and keeps (``rebuffer*``; its log:
repair_design +8.86%, +0.88%, +0.39%, 10.25% in all), and 0.832 mm2, 57%,
are the 26,471 scan flops. The question was whether that buffering is
more than the later repairs would add: if so, the middle band would be
lower at global placement and no fuller after the repairs.

The same netlist placed twice, once as in the flow and once with the
timing-driven placement keeping none of its repairs (the flow's
``GPL_KEEP_OVERFLOW = 0``):

.. list-table::
   :header-rows: 1

   * - placement
     - cells at global placement, mm2
     - middle band
     - cells after the placement's repairs, mm2
     - setup after placement, ns
   * - as in the flow (same as the sign-off of fc6006a)
     - 1.457
     - 73.1%
     - 1.456
     - -0.009 (1 end)
   * - repairs not kept at global placement
     - 1.327
     - 66.2%
     - 1.467
     - -0.133 (6 ends)

The later repairs add back more than the placement kept (1.467 against
1.456 mm2) and end 0.12 ns worse; measured before them the middle band is
still over 65%, and measuring there would only move the count ahead of
cells that the layout needs. Not kept. The cause stays the one recorded:
the cells that the layout needs fill 65.7% of all the rows, so no spread
meets 65% in every band, with this netlist and outline.

Sign-off of commit a5c3dbd
--------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project, synthesis included, 85 minutes; the route
stage took 30 minutes (26 before), of which the lifting about 8. Up to the
widening it is the route of fc6006a, the same figures step for step
(214.8 -> 27.8 um in the repair, 7.2 um after the widening); the lifting
then took it to 4.0 um as on the trial database (``tools/logs/trunk_lift.txt``
now holds the log of the later run of f7f125f, whose first four lines of
lifting are the same).
From its summary::

    PASS  electrical   19 of 19 items passed, 641 s
    PASS  slack        42 of 42 items passed, 649 s
    PASS  clocks       16 of 16 items passed, 1141 s
    PASS  lvs          11 of 11 items passed, 1708 s
    PASS  drc          3 of 3 items passed, 2770 s
    SIGNOFF PASS nrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.243 ns in func (fc6006a: +0.245; tt +2.254, ff +3.043;
shift +6.369), hold +0.100 ns at ff in both modes, recovery +0.877 ns, no
pin over a slew, capacitance or fanout limit at any corner, port skew
0.302 ns, clock slew 141 ps at tt, power 199.6 mW and static drop 0.043%
(both estimates). The kit's DRC and LVS pass with the lifted wires. The
project's checks beside it: route check pass (setup +0.154 ns on the flow's
extraction, no router violation), layout findings pass (core_clk's 475
port registers within -0.230 to +0.196 ns of the mean arrival of 3.564 ns),
scan shift, four-state reset and uplink simulations of the routed netlist
pass, derates pass, routed equivalence EQUIVALENT; the floorplan check
passes with its density row open (73.1%), and the trunk report fails::

    729 trunk nets, 3 wire groups breaking the rule, 0 nets without wires
    wire off the rule, um: met1 0.9, met2 2.2, met3 0.9
    ways into pins, 3952 pieces, um: met1 111.3, met2 510.3, met3 33.4

4.0 um in 3 pieces on 3 nets: skew_delay_net_14 (0.9 um of met1),
skew_delay_net_103 (2.2 um of met2) and the met3 path of clknet_0__000642_
beside a VSS via stack (0.9 um). The target therefore ends in a failure.
Figures in runs/signoff.csv. ``make handoff`` on this layout in the
same clone passed its view check (408 signal pins and 2 supplies agree);
no release was made. A clean-clone run of ``.ci/run`` in an empty
environment at commit 10b82be (the same flow) passed in 44 minutes; its
route stage, at eight threads, took 22 minutes and also ended at 4.0 um.

Sign-off of commit f7f125f
--------------------------

The same command from a clean clone at commit f7f125f, with the two
additions of r35, 69 minutes (route stage 27 minutes). The route is again
that of fc6006a up to the widening (7.2 um); the lifting took it to 2.2 um
in 134 candidates, 5 pieces lifted (``tools/logs/trunk_lift.txt``)::

    PASS  electrical   19 of 19 items passed, 412 s
    PASS  slack        42 of 42 items passed, 418 s
    PASS  clocks       16 of 16 items passed, 716 s
    PASS  lvs          11 of 11 items passed, 1352 s
    PASS  drc          3 of 3 items passed, 2118 s
    SIGNOFF PASS nrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.243 ns in func (tt +2.254, ff +3.043; shift +6.369), hold
+0.100 ns at ff in both modes, recovery +0.877 ns, no pin over a slew,
capacitance or fanout limit, port skew 0.302 ns, clock slew 141 ps at tt,
power 199.6 mW and static drop 0.043% (both estimates); the kit's DRC and
LVS pass. Route check, layout findings, the routed scan, reset and uplink
simulations, derates and routed equivalence pass as before; the floorplan
check passes with its density row open (73.1%), and the trunk report
fails::

    729 trunk nets, 1 wire groups breaking the rule, 0 nets without wires
    wire off the rule, um: met2 2.2
    ways into pins, 3954 pieces, um: met1 112.2, met2 510.3, met3 33.4

2.2 um in one piece: skew_delay_net_103's met2 link between the delay cell
and the buffer in the row above, under its buffer's own output trunk on
met3 and a VSS stripe on met4; all 100 lifts tried for it met one or the
other. Figures in runs/signoff.csv. ``make
handoff`` on this layout in the same clone passed its view check (408
signal pins and 2 supplies agree); no release was made. A clean-clone run of ``.ci/run`` in an empty environment
at commit f7f125f passed in 38 minutes; its route stage, at eight threads,
took 20 minutes and also ended at 2.2 um.
