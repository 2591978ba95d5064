Closure 2: recovery and setup at their causes
=============================================

The layout of commit fa3b9a1 (closure-f, runs/closure_1.rst) missed setup
in func at ss by 0.371 ns on 82 ends and recovery by 0.375 ns on 5 ends.
This round read both on that layout with sign-off's own parasitics, found
the cause of each, and ran the whole flow from the synthesized frozen
netlist (91,073 cells) in clones at four threads, each change added once
its cause was shown. Quick sign-off runs (``signoff run --only
slack,electrical``, and ``--only clocks`` where the tree changed) judged
each layout. The runs are in runs/runs.csv under the names used here
(r1 to r8).

Recovery: the core reset tree
-----------------------------

All five recovery misses ran from the core reset synchronizer at the north
edge to SRAM select registers at the south-east corner. The worst path had
37 cells between the synchronizer's bypass multiplexer and the register's
SET_B: the flow's own tree (``flow/reset_tree.tcl``, five levels of
buffers by place), and between its levels 25 repeaters that the repairs had
added, 8.4 ns of buffer delay over 3.7 mm. The repeaters carried the names
of four different repair passes, each cutting the wire between the last
one's repeaters again; the root net alone had 20. The layout tool reported
the reset nets as nets that neighbours could flip (RSZ-9970/9971), which
its repair buffers too; no limit of the specification asks for that.

The tree now puts its own repeaters on its long nets: a load farther than
600 um from its driver gets a chain of buf_16 from beside the driver along
the L-shaped way, one each 600 um (20 repeaters in all), and the tree's
nets above the leaves are kept from repair. The leaf nets stay open to it.

- r1 (this change alone on commit fa3b9a1's flow): recovery met at ss in
  func (the pending row's check reports that nothing fails under it).

Setup: the clock tree's derates
-------------------------------

The layout tool's failing-path report (``report_failing_paths``) on
closure-f, with sign-off's slow parasitics, put the worst ends' skew at
-0.64 to -0.72 ns: block size to the CRC remainder and to the interleaver
places, the sequence generators, the decision buffer's read. The tree had
3.5 ns of latency, 11 to 14 cells deep, and these register pairs share only
its top two levels, so the long-life derates (cell delays 1.10 late, 0.92
early) part launch and capture by about 0.65 ns. Paths inside an engine,
which share the gated subtree, saw -0.06 to -0.16 ns.

Trials of the tree step alone on closure-f's placement (placement
estimates, worst setup before repair):

=====================================================  =============  ======
tree step                                              latency, ns    worst
=====================================================  =============  ======
as before (-max_skew 0.20 -max_slew 0.20)              3.48 - 3.53    -0.29
-useful_skew 0.5, or -may_skew 0.3, or effort top      3.48 - 3.53    -0.29
-sink_clustering_size 64                               4.27 - 4.40    -0.21
-distance_between_buffers 600                          4.62 - 4.70    -0.40
-max_slew 0.25                                         4.05 - 4.13    -0.22
only the largest clock buffers and inverters           4.84 - 5.07    -0.37
-no_inverters                                          6.08 - 6.15    -0.60
-clone_clock_gates                                     3.75 - 3.89    -0.39
-max_skew 0.50                                         3.36 - 3.45    -0.18
=====================================================  =============  ======

With -max_skew 0.20 the builder kept back 416 ps for what cells and routing
may add (CTS-0911), which took up the whole limit. At 0.50 it balanced to
97 ps at a lower latency. The clocks check (port registers within 500 ps of
the mean arrival, clock slew at typical) passed on that layout.

- r2 (r1 and -max_skew 0.50): setup -0.200 ns on 28 ends (1.93 ns in all),
  hold +0.112 ns, electrical and clocks pass.

The 28 ends of r2 were capture registers whose own paths out had 0.9 ns
or more in hand (CRC remainder, interleaver places, parity sequence, the
channel estimator's noise and angle, a few engine metrics). The tree step's
hook (``flow/useful_skew.tcl``) now clocks such registers later: after the
tree, on placement estimates, each register whose worst path in has less
than 0.30 ns and whose worst path out has 1.0 ns or more, and which is on
no path from or to a port, moves to a leaf cell of its own on the same
trunk net behind a clock delay cell.

- r7 (r2 and a delay buffer hung from each such register's leaf net):
  518 registers on 180 leaf nets; setup +0.105 ns, hold +0.109 ns,
  recovery met, electrical pass; the route check's setup on the flow's
  extraction -0.017 ns. But each of the 180 leaf nets now fed a buffer and
  so became a trunk net, which took the trunk rule and the access to its
  register pins onto met3 and met4: trunk wire off the rule rose from
  0.62 mm of 128.1 mm to 2.52 mm of 167.9 mm.
- r8 (r2 and the registers on clkbuf_4 leaves of their own behind the
  delay cell): setup +0.135 ns, hold +0.129 ns, electrical pass, but the
  clocks check failed its 150 ps slew at typical on 29 register clock pins
  (205 ps): a clkbuf_4 drives too little for some of the groups.
- r9 (r2 and the registers on copies of their old leaf cell behind the
  delay cell, the form kept, commit dc2be0b): 518 registers on 180 leaf
  cells; setup +0.087 ns, hold +0.120 ns, recovery met, clocks pass, the
  route check's setup on the flow's extraction +0.021 ns; trunk wire off
  the rule 0.92 mm of 131.4 mm. But the ECO undid its rounds 3 to 5 and
  left 63 pins over the slew limit at ss and 10 at tt.

Slew after the ECO
------------------

The pins over the limit in r9 were the inputs of repeaters whose nets the
router had taken round the macros: a bounding box of about 600 x 10 um and
1.7 to 2.2 mm of routed wire, mostly from the west edge strip eastwards. The
ECO's rounds are judged on setup, hold and limits together, and its rounds
that mended these slews cost setup slack and were undone (RCX-0912). The
ECO stage now ends with a repair of the limits alone, in which setup counts
as met down to -1 ns.

- r10 (r9 and that last repair, two rounds): slack passes (setup
  +0.084 ns, hold +0.113 ns); 7 pins over at ss, none at tt or ff. Three of
  them were inputs of the new repeaters, whose own nets went round again
  (0.87 to 1.46 mm for boxes of 350 to 570 um), and one the input of a
  reset tree cell behind a repeater whose 600 um net was routed with
  2.24 mm of wire (0.76 ns); the reset tree's nets are kept from repair.
- r11 (r10 with four rounds and more in that repair, and the reset tree's
  repeaters every 400 um, 43 of them): the new tree moved the placement,
  and the routed design started the ECO at -0.777 ns in the ECO's view
  against -0.410 ns in r10, ending at -0.584 ns. Not kept: the reach stays
  600 um.
- r12 (r10 with four rounds and more, and every reset tree net opened to
  that repair): the repair buffered the reset nets against neighbours'
  noise, and recovery went from +0.98 ns to -0.115 ns; six pins stayed
  over. Not kept.
- r13 (r10 with four rounds and more; only the reset tree nets with a load
  over 0.60 ns of slew on the max-rule extraction opened to that repair;
  then the buffers and inverters that drive nets of over 500 um with a load
  over 0.65 ns take the largest cell of their kind, legalized and routed
  again; the form kept): one reset net opened, two drivers sized up
  (buf_4 and buf_6 to buf_16); slack and electrical pass at every corner
  in both modes (setup +0.083 ns, hold +0.113 ns); the route check passes
  with setup +0.021 ns on the flow's extraction, router violations 0; trunk
  wire off the rule 0.93 mm of 131.4 mm.

Clock trunks
------------

The single-width pieces on met3 and met4 have a cause: the global router
gives up the double-width rule of a trunk net where the net's gcells are
congested (GRT-0273, 118 trunk nets in the first global route of r10, 231
over the ECO's routes), and the layout tool has no option that forbids it.
The pieces on met1 and met2 are the router's access to the cells' pins.
Both stay open in ``signoff/pending``.

Sign-off of commit 743cd46
--------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project, synthesis included, 56 minutes. Its
layout is that of r13 (the same tree, reset tree, ECO log lines and trunk
figures). From its summary::

    PASS  electrical   19 of 19 items passed, 484 s
    PASS  slack        42 of 42 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 849 s
    PASS  lvs          11 of 11 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 2451 s
    figures: ... setup_slack_ns=0.083396 hold_slack_ns=0.1129 ...
    SIGNOFF PASS nrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks beside it: route check pass (setup +0.021 ns on the
flow's extraction, no router violation), layout findings pass (core_clk's
475 port registers within -0.142 to +0.121 ns of the mean arrival), scan
shift, four-state reset and uplink simulations of the routed netlist pass,
derates pass, routed equivalence EQUIVALENT; the floorplan check passes
with its density row open (73.1%), and the trunk report fails (0.93 mm of
131.4 mm), so the target ends in a failure. Figures in runs/signoff.csv.

Repair settings that did not help
---------------------------------

- Price of area. Each setup repair ended with room to spare (RSZ-9933, 1 %
  of the period worth 1.4 to 2.8 % of area). With the price set to 20 %
  in the ECO alone (r3 on r1's layout, r6 on r2's), the ECO's first round
  lost total slack and was undone, and the layout ended as routed. With it
  from the tree step on and a setup margin of 0.2 ns in the repairs after
  the tree (r4), the global-route repair ended at -0.631 ns, against
  -0.153 ns in r2: its last step resized 16,750 cells, 10,221 of them down,
  and sign-off read -0.546 ns on 27 ends. Neither is kept.
- Effort high in the ECO (r5 on r2's layout): the same rounds and the same
  result as r2.
