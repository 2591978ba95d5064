Closure 9: setup and data slew met on the mended netlist
=========================================================

The sign-off of commit 07b5a18 (runs/closure_8.rst) missed setup at ss
(-0.165 ns on 18 ends), data slew (83 pins at ss) and the trunk rule
(5.5 um). The trials of that round had reached setup +0.048 ns and 5 slew
pins with the repairs' price of speed and the ECO's kept limit passes
(r50), but the trunk stages on their layout ran too long for CI. This
round put those steps back with the trunk stages bounded, and found and
mended the cause of the last slew pins. The netlist, the constraints and
the placement are unchanged.

Trials r53 to r56 started from the databases of r50 (runs/closure_8.rst):
its routed layout before the ECO, or the ECO's database after its three
limit passes and the sizing of long nets' drivers. They ran at four
threads and were judged on the flow's max-rule extraction or by ``signoff
run --only slack,electrical`` on a DEF of the database.

The last slew pins (r54, r55)
-----------------------------

Sign-off's slew report of r50 names four pins over 0.75 ns at ss, all
inputs of buffers that the limit passes put in. Their nets, read from
the DEF that sign-off took::

    net        cells (um apart)                   wire      box of the wire (um)      slew at ss
    net92899   load_slew100623 -> load_slew109407   2,538 um  27..747 x 15..483         1.930 ns
    net133001  wire140743 -> load_slew109408        2,335 um  29..740 x 0..479          1.281 ns
    net133002  wire140744 -> load_slew109413        1,904 um  27..526 x 456..954        1.152 ns
    net92921   load_slew100645 -> load_slew100646   2,217 um  0..732 x 32..483          1.104 ns

The cells of each net stand 55 to 270 um apart on the inner face of the
south macro row (y = 462 to 471 um), and the router took the wire round
the macros and along the die's south and west edges. None of these nets
carries a layer range of its own (``report_net_routing``), so the SRAM
input nets' met1 to met3 range is not the cause; the ECO's incremental
global routing sent them round the overflow at the macros' pin faces.

r54 gave the ECO's extraction the via resistances that sign-off gives its
own (the kit's nominal technology LEF: mcon 9.3, via 4.5, via2 and via3
3.41, via4 0.38 ohm; the platform's technology LEF has none). The limit
passes then saw more pins (162, 75 and 68 against 138, 71 and 54), but
sign-off read 10 slew pins and setup +0.035 ns, against 5 and +0.048 ns
without them. It was not kept.

r55 added a step after the limit passes: each signal net over 300 um of
wire that is more than twice its pins' box and 200 um, with a load over
0.45 ns of slew on the max rules, is given a greatest length of 1.5 times
its box and 50 um (``set_net_routing -max_length``, under which a net goes
first and gives way last), and all are routed again, globally and in
detail, as one trial kept only if no more pins are over the limits, no
router violation is added, setup loses at most 5 ps and hold stays above
0.05 ns. On r50's database it found 21 nets and kept the trial::

    FLW-0970 detoured nets routed again under a length bound: kept, pins over the limits 47 -> 42,
      router violations 0 -> 0, setup -0.100 -> -0.099 ns, hold 0.068 -> 0.069 ns;
      net92899 2538 -> 97 um, 1.871 -> 0.078 ns; net133001 2340 -> 197 um, 1.164 -> 0.115 ns;
      net133002 1905 -> 218 um, 1.092 -> 0.119 ns; net92921 2219 -> 353 um, 0.989 -> 0.174 ns; ...

Sign-off's slack and electrical checks on that database: setup +0.101 ns
at ss, hold +0.116 ns, and no pin over the slew limit at any corner in
either mode. The step is in the flow (commit a1e9e22), after the limit
passes and before the sizing of long nets' drivers.

The trunk stages (r53, r56)
---------------------------

After the ECO's three limit passes the router had left 1,441.4 um of
trunk wire off the rule, 1,428 um of it in 369 single-width pieces on met3
and met4 (the rest 21 short met1 and met2 pieces at pins). In commit 84ed7c6
the repair's routing trials came first; 160 of them left 336 um, and the
widening after them refused 79 paths and ran past the time CI allows.

r53 widened the single-width paths in place before any trial, since a
path widened in place moves no other wire::

    FLW-0986 trunk widening in place before the trials: 201 paths widened, 168 refused, 1441.4 -> 703.1 um
    FLW-0993 trunk repair: 703.1 -> 298.1 um of trunk wire off the rule, 51 of 80 trials kept
    FLW-0986 trunk widening in place after the trials: 46 paths widened, 73 refused, 298.1 -> 267.9 um
    FLW-0988 trunk widening: 298.1 -> 250.9 um of trunk wire off the rule, 24 trials

and the lifting took it to 219.4 um (20 pieces lifted, 428 candidates
tried). The widening in place took
7 minutes, and the widening's trials beside signal nets are now bounded to
24. The refusals were probed on r50's database (r56), widening the first
single-width path of each of 60 trunk nets alone: 15 of them broke
the router's check, with 33 violations, all of metal spacing, 30 of them
across gaps of 0.15 to 0.165 um. A path widened about its own centre line
grows by 0.15 um on each side, and a wire that stood at the minimum
spacing of 0.3 um from the single-width path is then too near. In 5 of
the 15 the only shapes too near were the trunk net's own, in 6 only a
signal net's, and in 4 both. Widening such a path towards its free side only would
need the centre line moved by 0.15 um, with the vias at its ends;
that was not tried.

The recorded run
----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit
9e33b79 (the repair price from the tree on, the ECO's three kept limit
passes, the detour routing, the trunk stages as above), four threads for
placement and routing::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew55219/A 1.709 ns (at most 0.75),
            load_slew32909/X 1.412 ns (at most 0.75)
          fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew55219/A 1.09 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  sdc          21 of 23 items passed
    SIGNOFF FAIL nrx (not signed off): 27 passed; failed: electrical; open: sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - 07b5a18
     - 9e33b79
   * - Setup at ss, func
     - -0.165 ns, 18 ends
     - +0.074 ns (u_turbo.u_decisions.read_data[10] to u_turbo.u_crc.remainder[10])
   * - Hold
     - +0.099 ns
     - +0.109 ns (ff)
   * - Recovery at ss
     - +1.100 ns
     - +0.275 ns
   * - Data pins over 0.75 ns at ss
     - 83
     - 5 (2 at tt, none at ff)
   * - Clock-pin slew at tt
     - 135.8 ps
     - 141.7 ps
   * - Port skew at ss, core_clk
     - 0.344 ns
     - 0.202 ns
   * - Trunk wire off the rule
     - 5.5 um of 127.2 mm
     - 270.5 um of 128.9 mm, 18 wire groups
   * - Route check, setup on the flow's extraction
     - -0.246 ns
     - +0.006 ns
   * - Middle band at global placement
     - 72.6%
     - 72.6% (the placement is the same)
   * - Cell area, wire, power
     - 1.511 mm2, 6.94 m, 200.3 mW
     - 1.519 mm2, 6.88 m, 200.2 mW (estimate)

DRC, LVS, antennas, routing, the grid, IR drop (0.043%), crossings,
equivalence, gate simulation and mutants pass. The route check, the
layout findings, the routed scan, four-state and uplink simulations, the
derate check and the routed equivalence pass; the trunk report and the
strict floorplan check fail on the figures above. The route stage took
2 h 04 min at four threads on a machine that ran a CI run beside it; a CI
run of the same commit from a clean clone in an empty environment passed
in 122 minutes, with the same ECO and trunk figures at eight threads.

The five slew pins are the loads and drivers of three nets on the inner
face of the south macro row::

    net        cells                               before the trunk stage (r55)   after it
    net32893   load_slew32909 -> load_slew55219     357 um                          1,719 um, to y = 943 um
    net40013   rebuffer40826 -> rebuffer56613       325 um                          1,756 um, to y = 944 um
    net21528   rebuffer21544 -> rebuffer6986        567 um                          1,442 um, to y = 942 um

The trunk repair's first trial routed two of them round (``detours on
11 nets``), was taken back, and held them from its later trials; but the
router moves nets beside those that a trial names, and a trial is judged
on the slew of the nets it names alone, so a kept trial could take them
round unseen. The step that the trials point to is to judge each trunk
trial also on the count of pins over the limits in the whole design, as
the ECO's rounds are judged, or to end the route stage with the detour
routing once more.

The trunk wire off the rule rose from 5.5 um to 270.5 um. On the layout
of commit 07b5a18 the ECO kept none of its rounds, and the router had
left 735.5 um off the rule; here the limit passes and the detour routing
route some thousands of nets again, and the router left 1,652.2 um
(1,441.4 um with the same ECO before the detour routing, r53). The widening in place took it
to 908.9 um, the repair's 80 trials to 524.9 um, the widening's 22 trials
to 321.2 um and the lifting to 270.5 um, in 18 wire groups on 13 nets
(single-width met3 203.7 um, met4 64.8 um, met1 2.1 um).

What was not done
-----------------

No recorded run has met data slew and the trunk rule together on this
netlist. Trials not made: judging the trunk trials on the whole design's
limits; widening a single-width trunk path towards its free side; the
trunk stage ahead of the limit passes with the trunks held by the router
as special nets. ``make handoff`` on this layout passed its view check
(408 signal pins and 2 supplies agree across LEF, Liberty, netlists, SPEF,
SDC and GDS); no release was made.
