Closure 4: a repair step for the clock trunks on the routed database
====================================================================

The sign-off of commit 6f72507 (runs/closure_3.rst) passed with the trunk
report still failing: 216 um of 133.5 mm of trunk wire off the rule, in 108
pieces on 53 nets, most of them single-width met3 where a trunk crosses a
pair of the grid's met4 stripes and a signal wire had taken the one band in
which a double-width wire can cross. The router gave the trunks no
precedence whatever we asked of it before or during the main route (r14,
r16, r17). This round adds a step at the end of the ECO that routes the
broken trunk nets again together with the nets beside them, one trunk at a
time, and keeps only what helps.

All trials started from the routed and ECO'd database of that sign-off run
(flow and router at four threads). ``scripts/trunk_pieces.py`` applies the
trunk report's own rule, now a function that both share, to a DEF written
from the database, and lists the pieces off the rule with the nets whose
wires lie within a halo of them.

First trials
------------

- All 53 nets and the 566 nets within 1.5 um of their pieces had their
  wires removed and were routed again together: 216 -> 107 um, with no
  router violation, in 19 s. The router's route-first option on the trunk
  nets, and dont_touch on the neighbours, gave the same route to the wire.
- The same step repeated five times without judging each result (halo of
  3 um): 216, 78, 196, 69, 52, 28 um. The route of a few hundred nets is
  as chaotic as the whole route, so each step has to be judged.
- r24: trials over all the pieces at once, each with a router seed of its
  own and a wider halo after a trial that did not help, kept only if the
  wire off the rule went down and the router left no violation: 216 ->
  41.5 um in 14 trials (5 kept). Quick sign-off: setup +0.248 ns and hold
  +0.100 ns, but 9 pins over the slew limit at ss, the worst 2.05 ns at
  rebuffer2348/A. Two nets by the west edge (net2329 and net32958) had gone
  from 483 and 430 um of wire to 2,075 and 2,124 um. Not kept.
- r25 and r26: r24 with every trial held to the ECO's limits as well (no
  net routed again over 1.25 times its length plus 25 um, slew on those
  nets within 0.60 ns on the max rules, setup and hold on the max rules not
  below where they stood), r26 also holding a net that had taken a detour
  to its wires in later trials. With some thousand nets routed again in
  each trial, each of them broke one of these: none kept in five trials.

Trials by trunk net (the form kept)
-----------------------------------

r27 (commits a17e5a8, a1b31e3, 564e53e): each trial takes one trunk net
with pieces off the rule and the nets within a halo of those pieces (9 to
100 nets), largest first, in passes with halos of 3, 6 and 10 um, at most
80 trials. A trial is kept only under the limits of r26, setup and hold
within 5 ps of where they stood. A trial takes about 12 s, the whole step
16 minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunk wire off the rule
     - met1 / met2 / met3 / met4, um
     - Setup / hold at quick sign-off, ns
     - Slew, capacitance and fanout
   * - sign-off of 6f72507 (r23)
     - 216 um, 76 wire groups
     - 5.3 / 16.3 / 154.8 / 39.9
     - +0.254 / +0.098
     - pass
   * - r24, all pieces a trial
     - 41.5 um, 19 groups
     - 0.5 / 1.8 / 18.9 / 20.3
     - +0.248 / +0.100
     - 9 pins over at ss
   * - r27, a trunk net a trial
     - 25.8 um, 26 groups
     - 1.6 / 6.5 / 11.6 / 6.2
     - +0.242 / +0.101
     - pass

From the repair's log of r27::

    [INFO FLW-0994] trunk repair: setup and hold on the max rules held to 0.078 and 0.100 ns
    [INFO FLW-0992] trunk repair trial 1 (clknet_4_9_0__000642_, 63 nets, halo 3 um): kept, 216.3 -> 175.9 um off the rule, slew 0.504 ns, setup 0.078 ns, hold 0.104 ns
    [INFO FLW-0992] trunk repair trial 13 (clknet_7_0_0_core_clk, 59 nets, halo 3 um): taken back, 113.3 um off the rule, 0 router violations, detours on 1 nets (held from now on: net2329), slew 1.989 ns, ...
    [INFO FLW-0993] trunk repair: 216.3 -> 25.8 um of trunk wire off the rule, 47 of 80 trials kept

What is left
------------

The 25.8 um left on r27 lie in 60 pieces:

- 9.9 um in 17 pieces on 10 nets within 2.5 um of a buffer on the net. The
  router enters the buffer through a via stack placed just beyond the one
  met2 track round the cell that the report counts as the way into a pin,
  with a single-width jog of up to 2.2 um. The one at clkbuf_8_8_0_core_clk
  is in every layout of this round.
- 6.2 um of met4 on clknet_7_0_0_core_clk by the west edge among the uplink
  bus's pins and buffers, where every trial that took its neighbours sent
  one of them round a detour.
- 1.5 um at the clock ports. They are met2 pins, placed by the pin placer
  with the other north pins, so the way from each port to its trunk is
  met2 and met1 at single width outside any cell.
- 8.2 um in 38 short pieces elsewhere along the trunks, most under 0.5 um.

Trial with the clock ports on met4
----------------------------------

r28 placed core_clk and ring_clk as met4 pins 0.6 um wide at the north
edge, so that a trunk could leave its port at double width. The router
still wrote the first 1.2 um from each pin at single width (TAPER), 1.5 um
at each port against 0.5 and 1.0 um on met2. Moving the pins changed the
placement and so the whole route: 174.8 um off the rule before the repair,
and the ECO ended at -0.720 ns of setup on the max rules, where r27's
ended at +0.078 ns. Stopped during the repair and not kept.

Not run: a whole sign-off of r24 to r26 and r28. r24 and r27 were judged
by the trunk report and quick sign-off runs, r25, r26 and r28 by the
repair's own figures.

Sign-off of commit 564e53e
--------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project, synthesis included, 71 minutes. Its route
and repair are those of r27, trial for trial. From its summary::

    PASS  electrical   19 of 19 items passed, 447 s
    PASS  slack        42 of 42 items passed, 455 s
    PASS  clocks       16 of 16 items passed, 856 s
    PASS  lvs          11 of 11 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 2636 s
    figures: ... setup_slack_ns=0.24234 hold_slack_ns=0.1011 ...
    SIGNOFF PASS nrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.242 ns in func (tt +2.254, ff +3.043; shift +6.370), hold
+0.101 ns at ff in both modes, recovery +0.877 ns, no pin over a slew,
capacitance or fanout limit at any corner, port skew 0.302 ns, clock slew
141 ps at tt, power 199.6 mW and static drop 0.043% (both estimates). The
project's checks beside it: route check pass (setup +0.155 ns on the
flow's extraction, no router violation), layout findings pass (core_clk's
475 port registers within -0.231 to +0.197 ns of the mean arrival of
3.564 ns), scan shift, four-state reset and uplink simulations of the
routed netlist pass, derates pass, routed equivalence EQUIVALENT; the
floorplan check passes with its density row open (73.1%), and the trunk
report fails (25.8 um off the rule: met3 11.6, met4 6.2, met2 6.5, met1
1.6; ways into pins 654 um), so the target ends in a failure. Figures in
runs/signoff.csv. ``make handoff`` on this layout in the same clone is
recorded in the integration notes.

