Closure 3: the clock trunks at the grid's stripes, and the middle band's density
===============================================================================

The sign-off of commit 743cd46 (runs/closure_2.rst) passed, with two of the
project's own checks open: the trunk report (0.93 mm of 131.4 mm of trunk
wire off the rule) and the middle band's density at global placement
(73.1% against the 65% of DR5). This round read the trunk report's wire
piece by piece, changed what the report counts as trunk wire where the
requirement's rule cannot apply, found the cause of most of the rest, and
put the arithmetic of the density row on record. Each layout run started
from the placement and clock tree of that sign-off run (its saved database
after the tree step), routed and ECO'd at four threads in a clone; quick
sign-off runs (``signoff run --only slack,electrical``, and ``--only
clocks``) judged the layouts. The runs are in runs/runs.csv (r14 to r23).

The trunk report's ways into pins
---------------------------------

The requirements route the trunks "from the root down to the leaf buffers"
on met3 and met4 at double width. A leaf or relay buffer's input pin lies
on li1, so the last stretch of every trunk net is a via stack down through
met2 and met1. The router writes the short jogs between the stacked vias,
and its min-area stubs, as wire. On the layout of commit 743cd46, 0.62 mm of
the 0.93 mm that the report counted were 3,880 such pieces, 0.16 um long
on average, each wholly inside the outline of a cell on the net or within
one met2 track (0.46 um) of it. The report now lists such a piece as
``pin`` and sums those apart; every other piece must be on met3 or met4 at
double width, as before (commit 51a7c70). Its sample and negative run
gained a way into a pin just outside its cell (passes), a single-width met4
run and a way into a pin moved 1 um out of its cell (both fail). On that
layout 0.31 mm stayed off the rule: met3 236 um, met4 61 um, met1 and met2
11 um.

Single-width trunk wire at the grid's stripes
---------------------------------------------

All the single-width trunk wire on met3 and met4 is written by the detailed
router as TAPER where it could not keep the double width and spacing
(its notes in tools/logs/trunk_taper.txt); every trunk net still carries
the rule. The cause named in runs/closure_2.rst, the global router setting
the rule aside on congested trunk nets, explains little of it: 20 of the
53 nets with single-width pieces on r13 were among the 118 that it set
aside. Of the 106
such met3 pieces, 90 (198 um) lay within 2.3 um of a met4 stripe of the
grid. The stripes join the met1 rails through via stacks with met3 pads
0.33 um high on every rail under a stripe, the two stripes of a pair under
alternate rails, so a met3 wire that crosses a pair passes between pads
2.72 um apart. At double width and spacing its centre must keep 1.065 um
from a rail, which leaves a band from 1.065 to 1.655 um; the kit's met3
tracks lie 0.34, 1.02, 1.70 and 2.38 um from a rail, none in the band. Of
the 1,390 double-width met3 pieces that crossed a pair on r13, 1,090 did so
off the tracks at 1.19 to 1.53 um; the pieces that found the band taken
were written at single width. At the default rule a wire must keep 0.615 um
from a rail, so only two of the four tracks of a row crossed a pair.

- r14 (r13 with the trunk nets given to the detailed router's own option
  that routes a list of nets first and has them give way last): the same
  route to the last wire, setup +0.083 ns, hold +0.113 ns. Not kept.
- r15 (r13 with the met3 tracks laid half a pitch off the kit's before
  global routing, at 0, 0.68, 1.36 and 2.04 um from a rail, so that three
  tracks of a row cross a pair and a trunk crosses on the middle one; the
  form kept, commit 0eecd7b): trunk wire off the rule 309 -> 217 um (met3
  236 -> 155, met4 61 -> 40, met1 and met2 11 -> 22); of the met3 pieces
  left, 57 of 64 lie at stripes. Global routing as before (12,350 tracks
  of overflow at the end against 12,369, on the layer adjustments that
  foretell detailed routing); the route ends with no router violation.
  Quick sign-off: setup +0.254 ns, hold +0.098 ns, slack and electrical
  pass at every corner in both modes; the clocks check passes.
- r16 (r15 with a length bound far above any trunk's on every trunk net,
  the layout tool's other way to route nets first and have them give way
  last): trunk wire off the rule 558 um (met3 451, met4 93). Not kept.
- r17 (r15's routed database with every trunk net's wires removed and the
  trunks routed again among the finished signal nets): met3 445 um and
  met4 76 um off the rule (73 nets). Not kept; it shows that the trunks
  lose the crossings when the signal nets are there first.

- r18 (r15 with the grid's via stacks from met4 to met1 thinned before
  global routing to every other rail under each stripe, the other half
  under the next pair, so that each rail is fed every 51.5 um and a pair's
  pads lie 2.72 and 8.16 um apart in turn): global overflow at the end
  12,350 -> 9,990 tracks, but trunk wire off the rule 493 um (met3 378,
  met4 115), many pieces a few nanometres inside a pad's keep-out where
  the router had run the trunk off the tracks, and quick sign-off setup
  -0.247 ns. Not kept.
- r19 and r20 (r13 and r15 routed again with the detailed router's seed at
  1 in place of 0, to tell the tracks' effect from the route's chance):
  trunk wire off the rule 453 um on the kit's tracks (met3 324, met4 97)
  and 201 um on the shifted ones (met3 141, met4 37). With both seeds the
  shifted tracks leave less than half the single-width wire.

The remaining single-width pieces lie where another wire holds the one
crossing band of a row at a stripe pair, where the router has run a trunk
off the tracks into a pad's keep-out, or beside relay buffers where the
route turns. The cause stays open in ``signoff/pending`` with the figure of
the sign-off run below.

The middle band's density
-------------------------

DR5 asks for at most 65% in each band at global placement. In the sign-off
run of commit 743cd46 the bands held 0.0211 (north strip), 0.0334 (north
row), 0.0873 (corridor), 1.2493 (middle), 0.0359 (south row) and 0.0296 mm2
(south strip) of cells, taps included, 1.457 mm2 over 2.217 mm2 of rows:
65.7% on average. No spread of these cells meets 65% in every band, and the
other bands could take only 0.123 mm2 more at 65%, against the 0.138 mm2
that the middle band would have to give up. The cell area at global
placement is the frozen netlist with its scan flops and taps, and the
outline is fixed, so the row stays open with three attempts on record
(runs/closure_1.rst and the floorplan records).

Sign-off of commit 0eecd7b
--------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project, 53 minutes; its routed DEF is the same
file as r15's. Every check passed but the kit's DRC::

    FAIL  drc          3 of 4 items passed, 2588 s
        fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1197.27, 1325.91) in nrx, (1197.27, 1325.74) in nrx
    SIGNOFF FAIL nrx (not signed off): 28 passed; failed: drc; ...

The router had put a contact (mcon) onto the li1 port of an sdfstp_1's
SET_B, its centre 0.125 um from that of a contact that the cell's layout
holds there and its LEF leaves out, and the two merged into one contact
0.34 um long. The kit's layouts hold 23 such contacts in 23 cells, among
them the RESET_B and SET_B pins of the scan flops with reset or set, of
which the design has many; the layout of commit 743cd46 had met none of
them by chance. ``scripts/hidden_contacts.py`` finds them in the kit's GDS
and LEF and writes them as a Tcl file under build/, and
``flow/hidden_contacts.tcl`` adds each to its cell as an obstruction on
mcon. The rest of that run: setup +0.254 ns, hold +0.098 ns, all other
checks of sign-off pass; of the project's checks, the trunk report fails
(217 um off the rule) and the density row is as before, the others pass.

- r21 (commit 3dc1f60: the obstructions added before global routing): the
  whole route changed; trunk wire off the rule 159 um; the ECO's
  limits-only rounds were undone for the total slack they cost, and quick
  sign-off read setup +0.214 ns and hold +0.115 ns, but 75 pins over the
  slew limit at ss, the worst 1.24 ns on a 2.4 mm net behind a buf_16.
  Not kept.
- r22 (r21 with an unjudged repair_design on the extracted wires at the
  end of the ECO, 123 buffers in 79 nets): the new buffers' nets were
  routed round, and 44 pins were over at ss, the worst 2.5 ns; setup
  +0.117 ns. Not kept.
- r23 (the form kept, commits ca50bd8 and 6f72507: r15's route and ECO
  unchanged, then the obstructions, and a detailed route that mends the
  router's contacts that break the spacing to them): on r15's routed
  database the router's check found the one contact that sign-off's DRC
  had failed (a cut short on net18602 at the flop's SET_B) and rerouted
  that net alone, in seconds. A check of the merged contacts in the GDS
  (every mcon polygon 0.17 um square) finds one on r15's GDS and none on
  r23's.

Sign-off of commit 6f72507
--------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project, synthesis included, 51 minutes. Its
layout is that of r23. From its summary::

    PASS  electrical   19 of 19 items passed, 347 s
    PASS  slack        42 of 42 items passed, 351 s
    PASS  clocks       16 of 16 items passed, 645 s
    PASS  lvs          11 of 11 items passed, 1324 s
    PASS  drc          3 of 3 items passed, 2501 s
    figures: ... setup_slack_ns=0.253844 hold_slack_ns=0.097662 ...
    SIGNOFF PASS nrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.254 ns in func (tt +2.258, ff +3.047; shift +6.369), hold
+0.098 ns at ff in both modes, recovery +0.887 ns, no pin over a slew,
capacitance or fanout limit at any corner, port skew 0.311 ns, clock slew
141 ps at tt, power 199.6 mW and static drop 0.043% (both estimates). The
project's checks beside it: route check pass (setup +0.156 ns on the
flow's extraction, no router violation), layout findings pass (core_clk's
475 port registers within -0.229 to +0.201 ns of the mean arrival of
3.562 ns), scan shift, four-state reset and uplink simulations of the
routed netlist pass, derates pass, routed equivalence EQUIVALENT; the
floorplan check passes with its density row open (73.1%), and the trunk
report fails (216 um off the rule: met3 155, met4 40, met2 16, met1 5;
ways into pins 677 um), so the target ends in a failure. Figures in
runs/signoff.csv. A dry run of ``.ci/run`` from a clean clone of commit
2b5e494 in an empty environment passed in 21 minutes.
