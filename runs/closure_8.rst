Closure 8: the placement of the mended netlist closed
=====================================================

The sign-off of commit b281668 (runs/closure_7.rst) placed the netlist
with the held status's settle stages and the SRAMs' new derates anew, and
missed setup at ss (-0.438 ns on 68 ends), data slew (110 pins at ss),
clock-pin slew at tt (179.9 ps on 44 pins) and the trunk rule (33.2 um).
This round placed the netlist again and worked through the closing
steps on the new placement. The netlist and the constraints are unchanged.
A lower target density stays in the flow (commit 07b5a18, recorded below);
the repairs' price of speed, the ECO's split into setup rounds and kept
limit passes, and 160 trials of the trunk repair were committed and then
taken out again, because the recorded run of them did not finish (see the
last section).

Every trial started from the synthesized netlist of that run, with the
flow and the router at four threads, and was judged at global routing,
after the ECO on the flow's max-rule extraction, or by ``signoff run
--only slack,electrical`` on a DEF of the ECO's database. The numbers
r37 to r52 are those of ``runs/runs.csv``.

Congestion: the target density (r37 to r39)
-------------------------------------------

At global routing the repair had ended at -0.153 ns on its own view, but
the report after it read -1.60 ns and -19.1 ns in all. The nets that the
last incremental routes sent round the overflow (16,772 tracks) cost the
difference. Timed on placement estimates the same database read -0.20 ns.

Three placements of the same netlist, to global routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow
     - Setup after the repair at global routing
   * - b281668
     - density 0.10 above uniform, swelling to 80% of the tracks
     - 16,772
     - -1.60 ns, -19.1 ns in all
   * - r37
     - density 0.05 above uniform
     - 13,750
     - +0.02 ns, 0 in all
   * - r38
     - swelling to 70% of the tracks
     - 15,988
     - -0.86 ns, -4.4 ns in all
   * - r39
     - both
     - 17,364
     - -0.18 ns, -2.1 ns in all

r37 was kept (commit 07b5a18). Its middle band reads 72.6% at global
placement, within the 73.1% of the layouts before the change. The sign-off
of that commit (recorded, from a clean clone) read setup -0.165 ns on 18
ends, 83 pins over the slew limit at ss, clock-pin slew 135.8 ps at tt
(passed), hold +0.099 ns, and 5.5 um of trunk wire off the rule. The ECO
kept none of its rounds there: each lost setup and was taken back.

The repairs' price of speed (r40 to r42)
----------------------------------------

The repairs after the tree and at global routing stopped short of the
clock with a third of the rows free::

    RSZ-9933 Room was not short (543115 um^2 free, 35.0 % of the cells):
      further steps gained less than they cost (rows marked x). At this
      slack 1 % of the period is worth 2.8 % of area.

With 1% of the period worth 20% of cell area from the clock tree on
(``tools/repair_price.tcl``), the repair at global routing met setup on its
own view (+0.040 against -0.089 ns) and the routed layout read -0.273 ns
(-5.4 ns in all) in place of -0.413 ns (-13.5 ns) before the ECO (r41).
The same price in the ECO alone took -0.413 to -0.264 ns (r40). A setup
margin of 0.2 ns at the tree and at global routing on top of the price
made the routed layout worse, -0.442 ns (r42), and was not kept.

The ECO (r43 to r50)
--------------------

On this placement every round of the ECO that repaired the limits lost
setup and was taken back. The first round of r41::

    repair_design  413 slew violations (25% margin), 597 buffers in 453 nets
    repair_timing  setup -0.413 -> -0.270 ns, 67 cells resized
    repair_timing  hold 0.088 -> 0.129 ns, 1,246 delay buffers on scan inputs
    EST-0312 3392 routed nets lost their wires
    RCX-0912 Round 1 undone: setup slack -1.651, total -37.944

Repeaters for slew on a routed layout go where their wires went round, and
the nets routed again for them went round in turn. A hold margin of
0.05 ns alone left the rounds as they were (r43). With the limits left out
of the setup and hold rounds (``-skip_design``) and the same hold margin,
three rounds were kept: -0.273 to -0.138 ns, -5.4 to -0.5 ns in all (r44).
The limits then need a repair of their own, which the old judged rounds
kept taking back (r45: signoff setup +0.079 ns, 61 slew pins at ss).

So the limits are now repaired in passes that are kept, each followed by
setup and hold rounds that win back what its repeaters cost:

.. list-table::
   :header-rows: 1

   * - Run
     - Limit passes
     - Sign-off setup at ss
     - Slew pins over at ss
   * - r45
     - none kept (the judged repair)
     - +0.079 ns
     - 61
   * - r46
     - one, no margin
     - +0.094 ns
     - 26
   * - r47
     - one, 10% margin
     - +0.100 ns
     - 14
   * - r48
     - three, no margin, drivers not sized
     - -0.183 ns
     - 12
   * - r49
     - three, no margin
     - -0.024 ns
     - 10
   * - r50
     - three, 10% margin
     - +0.048 ns
     - 5
   * - r51
     - three, 25% margin
     - -0.044 ns
     - 5

The passes' own repeaters land where their wires go round, so each pass
leaves fewer pins over but not none. The flow's max-rule extraction reads
the slew of long nets 10 to 20% below sign-off (0.704 against 0.793 ns,
0.645 against 0.778 ns on r49), hence the margin. The last pins over are
nets of up to 2.5 mm for boxes of 70 to 500 um along the inner faces of
the south and north macro rows, which the router took round the macros
through the die-edge strips (net92847 of r46: pins at y = 471 um, 183 um
apart, wire down to y = 26 um). In commit 84ed7c6 the ECO ended its passes when one left no fewer pins
than the one before, up to five.

The trunks (r44, r52)
---------------------

The router left 735.5 um of trunk wire off the rule on r37 and 1,160.6 um
on r44, against 214.8 um on the placement of commit f7f125f. 80 trials of
the trunk repair took r44 to 239.6 um and 160 to 96.9 um; the widening
then left 10.4 um and the lifting 3.6 um, in three pieces on useful-skew
nets::

    skew_delay_net_25   met3 0.30 um wide   1.8 um   single-width branch, in no branch between two longer wires
    skew_delay_net_93   met1                0.9 um   delay cell to the buffer beside it, no lift passed
    skew_delay_net_117  met1                0.9 um   delay cell to the buffer beside it, no lift passed

All three are links from a
useful-skew delay cell, which stands at the old leaf cell's place, to the
cell after it. r52 put each new leaf cell at the centre of the registers
that it clocks instead, so that the link becomes a trunk of some length.
The router then left 482.3 um off the rule, but the repair stopped at
139.5 um after 138 trials, and the widening and the lifting at 12.1 um in
six pieces, four of them single-width met3 and met4 on tree nets; the ECO
ended at -0.410 ns on the max rules. It was not kept.

The recorded runs
-----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit
07b5a18 (the density of r37, and the flow otherwise as at b281668), four
threads for placement and routing::

    OPEN  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 83 pins over; worst load_slew53915/A 2.074 ns (at most 0.75)
    OPEN  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.16521 ns (at least 0), u_chest.slot_mean[3]$_DFFE_PP0P_/Q
            to u_chest.slot_mean[23]$_DFFE_PP0P_/D; 18 of 65913 endpoints miss, by 1.231 ns in all
    FAIL  clocks       16 of 17 items passed
          fail pending/slew/*: nothing fails under the pending row nrx:clocks:slew/*: remove the row
    OPEN  sdc          21 of 23 items passed
    SIGNOFF FAIL nrx (not signed off): 25 passed; failed: clocks; open: slack, electrical, sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - b281668
     - 07b5a18
   * - Global-route overflow
     - 16,834 tracks
     - 13,750 tracks
   * - Setup at ss, func
     - -0.438 ns, 68 ends
     - -0.165 ns, 18 ends
   * - Hold
     - +0.120 ns
     - +0.099 ns
   * - Data pins over 0.75 ns at ss
     - 110
     - 83
   * - Clock-pin slew at tt
     - 179.9 ps
     - 135.8 ps
   * - Trunk wire off the rule
     - 33.2 um
     - 5.5 um
   * - Route check, setup on the flow's extraction
     - -0.638 ns
     - -0.246 ns
   * - Middle band at global placement
     - 72.4%
     - 72.6%
   * - Cell area, wire, power
     - 1.543 mm2, 7.39 m, 200.5 mW
     - 1.511 mm2, 6.94 m, 200.3 mW (estimate)

DRC, LVS, antennas, routing, the grid, IR drop, crossings, equivalence,
gate simulation and mutants pass. The clocks check fails only on its
pending row, which had nothing left under it; the row is removed. The
layout findings, the routed scan, four-state and uplink simulations, the
derate check and the routed equivalence pass; the trunk report, the strict
route check and the strict floorplan check fail on the figures above.
The sdc check's row, a fault of the command, was tried again with the
same version (1.6d) on the early run and fails as before.

A second recorded run from a clean clone at commit 84ed7c6 (the price
from the tree on, the ECO of r50 with up to five limit passes, 160 trials
of the trunk repair) reproduced r50 up to its third pass; a fourth pass
left 47 pins as before and took the ECO's setup from -0.100 to -0.142 ns.
The router had left 1,427.3 um of trunk wire off the rule, 160 trials took
it to 336.2 um, and the widening refused 79 paths and went on to route
their neighbours again under three seeds each, about 25 s a trial. At that
pace the route stage would have taken about four hours at four threads,
and a CI run more than its three hours, so the run was stopped before
sign-off. The
flow changes after commit 07b5a18 were taken out again; the trials above
keep their figures.

What was not done
-----------------

No recorded run has met setup, data slew and the trunk rule on this
netlist. The next steps that the trials point to: the ECO of r50 with its
passes bounded to three, and trunk stages whose trials are bounded in
number so that their time does not follow the wire that the router leaves
off the rule; the nets that stay over the slew limit run along the inner
faces of the macro rows and out of the strips beside the extrinsic banks,
where the SRAM input nets keep to met1 to met3.
