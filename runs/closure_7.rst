Closure 7: the held status under a core reset, the SRAMs' check derates, and a new placement
============================================================================================

Three faults were mended in one change of the layout:

- A core reset that came while a status transfer was under way opened the
  load of the held status at once, while the ring could still capture it
  for the request already in its synchronizer. The load now waits for
  ``status_settle``, two stages that a core reset clears (commit fdff3b7),
  and the crossing's unit bench checks the held status from each request to
  its capture with the core reset swept across a transfer (commit b281668:
  it fails in five of six clock pairings on the old RTL).
- The SRAMs' late derate lacked the variation term of the early one, and
  their setup and hold times were not derated. They now take 2.43 late and
  0.87 early on delays and checks (commit c7ffef5).
- ``make signoff`` passed the floorplan check with the density listed as
  open. Its checks now run strict, and a pending row holds its figure
  (commit 5566821).

The RTL change adds three cells and the constraints feed every stage of
the layout, so the layout was built again from synthesis: first from a
clone at commit c7ffef5 (four threads), then ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone at commit b281668, whose layout
inputs are the same. Both runs gave the same layout and figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f7f125f
     - b281668
   * - Half-perimeter wire after global placement
     - 5.26 m (492 iterations)
     - 5.48 m (392 iterations)
   * - Setup after placement, ideal clocks
     - -0.009 ns
     - +0.090 ns
   * - Global routing demand, overflow
     - 968,380 tracks, 12,350
     - 1,051,802 tracks, 16,834
   * - Setup after the repair at global routing
     - -0.038 ns
     - -0.700 ns (334 ends)
   * - Setup at the end of the ECO, max rules
     - +0.078 ns
     - -0.741 ns
   * - Trunk wire off the rule: routed, after 80 trials, widened, lifted
     - 214.8, 27.8, 7.2, 2.2 um
     - 540.8, 237.6, 59.7, 33.2 um
   * - Sign-off setup at ss (func)
     - +0.243 ns
     - -0.438 ns, 68 ends
   * - Sign-off hold
     - +0.100 ns
     - +0.120 ns
   * - Pins over the slew limit at ss
     - 0
     - 110 (worst 2.482 ns)
   * - Clock pins over 150 ps at tt
     - 0 (141 ps)
     - 44 (179.9 ps)
   * - Middle band at global placement
     - 73.1%
     - 72.4%
   * - Cell area, wire, power
     - 1.508 mm2, 6.75 m, 199.6 mW
     - 1.543 mm2, 7.39 m, 200.5 mW (estimate)

DRC, LVS, antennas, routing, the grid, IR drop, crossings, equivalence,
gate simulation and mutants pass as before. From the recorded run::

    FAIL  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 110 pins over; worst load_slew35719/A 2.482 ns (at most 0.75)
    FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.43839 ns (at least 0), u_turbo.block_size[3]$_DFFE_PP0P_/Q
            to u_turbo.u_crc.remainder[23]$_DFFE_PP0P_/D; 68 of 65913 endpoints miss, by 7.749 ns in all
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 179.91 ps (at most 150), u_turbo.g_engine[2].u_engine.hard$_DFF_P_/CLK;
            44 of 26467 pins over
    FAIL  sdc          21 of 23 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL nrx (not signed off): 25 passed; failed: slack, clocks, electrical, sdc;
      not applicable: frozen, rebuilt, levels, faults, record

Beside it, the trunk report, the route check (strict, -0.638 ns of setup on
the flow's extraction) and the floorplan check (strict, the listed density)
fail; the layout findings, the routed scan, four-state and uplink
simulations, the derate check and the routed equivalence pass.

Derates
-------

The new derates do not move the design's timing where it was decided. On
the global-routed database of b281668, with the flow's SDC as written and
again with the macros at 2.2 late and no check derate, the worst setup is
-1.81 ns, the total -26.37 ns and 124 ends miss in both. The paths through
the macros keep far more slack than the derates take.

Sign-off's sdc check fails the early check derate of 0.87 on both macros
as a derate that helps by 13%::

    fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
      sky130_sram_1kbyte_1rw1r_8x1024_8 -early -cell_check: the derate helps, by 13%

That is so for a positive hold time. Every hold value of both views is
-0.056 ns, and the timer scales it to -0.049 ns, a harder check. On a
netlist of one flop and one macro, factors of 2.0 late and 0.5 early took
the setup time from 0.103 to 0.206 ns and the hold time from -0.056 to
-0.028 ns. The row stands in
``signoff/pending`` as a fault of the command, and ``make check-derates``
now fails if any hold or removal value of the macros is above 0.

The placement
-------------

The same flow placed the new netlist quite differently. In the old
placement the decoder sat west of the RE buffer with its CRC beside the
decision registers; in the new one the decoder stretches along the south
band from the west end to the middle, the decision registers spread over
1.1 mm, and the CRC sits near the output logic 1 mm east of them. Global
placement reached its overflow target a hundred iterations earlier at 4%
more wire, and routing asked for 8.6% more tracks.

With ideal clocks the placement looked better than the old one (+0.090
against -0.009 ns). On the database written at global routing, once the
tree is built, the paths into the CRC
remainder start and end on branches of core_clk that share only the
first three levels, and the long-life derates then part launch and
capture by about 0.9 ns::

    u_turbo.u_decisions.read_data[17] clock at 5.24 ns (clkbuf_leaf_200)
    u_turbo.u_crc.remainder[23]       clock at 4.33 ns (clkbuf_leaf_318)
    data over two nets of 0.5 mm each and 20 levels of XOR: -0.724 ns

The repairs after the tree and at global routing took the worst to -0.29
and -0.70 ns, and the ECO could not go further. Sign-off's worst path runs
from the block size to the same remainder register.

The router took nets round the congested south band. net7127, from
rebuffer7143 at (1138, 497) to a slew buffer at (261, 467) and a soft
bank's mask register at (924, 478), carries 2.72 mm of wire. The ECO's
limits repair saw 5 such pins on the flow's extraction; sign-off finds
110 over 0.75 ns at ss.

The trunk repair started from 540.8 um off the rule, two and a half times
the old layout's, and ended at 33.2 um after widening and lifting (21
pieces lifted, 376 candidates). The route stage took about 85 minutes at
four threads, against 27 to 30.

Checks
------

The dry run of CI after the pending rows showed two faults of this
round's own. CI's early runs count only pending rows named
``early/nrx:...``, so the derate item needed a row of that form as well.
And the floorplan check's figure bound printed a miss that no row names as
OPEN: its failing input (a macro turned over, a pin on the wrong edge)
passed. Commit 05802b6 mends the check. The recorded run's strict
floorplan check ran with the script before that commit; it had no miss
but the listed density, which it failed as it must.

What was not done
-----------------

No further run was made on this layout or on another placement. The flow's
closing steps (the tree's skew limit, useful skew, the ECO's repairs, the
trunk repair) were tuned on the placement of commit f7f125f, and each miss
above comes from the new placement rather than from the three changes.
A run that changes only the placement's settings would be a trial of a
different placement, judged at global routing; none was started in this
round. Setup, the slews, the clock-pin slews and the trunks stand in
``signoff/pending`` with their figures and causes, and the density row
holds 72.4%.
