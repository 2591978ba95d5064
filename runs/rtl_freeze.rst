RTL freeze and outline
======================

The RTL is frozen again at the sources of commit 2c2af94, on the same
outline. Four changes came in after the first freeze at commit 8a10201,
each with its own reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Commits
     - Reason
   * - The engine's delay line and alpha store as register chains that
       reverse each window period
     - 1a0b753, 43885b9
     - route-5's wire demand report (runs/route_5.rst, "Where the overflow
       comes from"); on the full design it gave 43,300 against 52,510
       tracks of overflow (runs/route_6.rst), reviewed as WS1 to WS14
   * - The estimator's step moved by whole turns towards a slot-angle mean
       while the subframe distance repeats
     - 5f3217b, c4ba042
     - review finding AR7 and the failing model test ``make estimator``
       (3 of 16 runs at 0 Hz, 0 dB and one subframe in ten settled a whole
       turn off)
   * - The reception gap measured from arrival to arrival
     - 139af8b
     - review finding AR8 and the failing testbench case ``gap_wait``
   * - The hard-decision buffer as rings of words per engine, then back to
       its addressed words
     - 1c7deeb, 2c2af94
     - route-5's wire demand report; taken back because its own wire and
       the overflow rose (runs/route_6.rst)

Synthesis at ENGINES = 4 now gives 91,073 cells with 26,465 registers and
1.135 mm2 of cells, and 1.302 mm2 after scan substitution. On the frozen
outline that is 58.6% by the plan's definition below, against the 56% that
sized it; the outline does not move.

The first freeze
----------------

The RTL is frozen at the sources of commit 8a10201. The first full pass
called for no RTL change of its own: its setup misses came from the reset
constraints and from the layout, and both were fixed outside the RTL. The
review of the architecture changes (design review AR1 to AR6) called for
three, which are in: the estimator's loop correction and gains (AR1, AR2),
the angle of a zero vector (AR5) and the seeded acquisition over a short
last window (AR3). From here on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names it.

Synthesis at ENGINES = 4 gives 86,128 cells with 26,507 registers and
1.073 mm2 of cells. After scan substitution the cells take 1.241 mm2.

Outline
-------

Utilization is the standard-cell area after scan substitution over the core
area that the macros and a 15 um keep-out ring round each leave free. For
56% the free area must be 1.241 / 0.56 = 2.216 mm2. The 13 macros take
3.374 mm2 and their rings 0.42 mm2 inside the core, and the core sits on
the site grid about 5.5 um inside the die. At 1.6:1 the core steps by one
row of 2.72 um and one site of 0.46 um, so the outline comes in steps of
about 4 x 2.5 um. Of the two nearest outlines, 3112 x 1945 um leaves
2.206 mm2 free (56.3%) and 3116 x 1948 um leaves 2.222 mm2 (55.85%), and
the outline is the second, the nearer to 56%: 3116 x 1948 um, 6.070 mm2.

The macro arrangement of runs/floorplan_2.rst needs at least 3002 um of
width (four 32x512 macros, three gaps of 60 um and two end strips of
45 um for the side pins) and 1926 um of height (two rows with their edge
strips, the extrinsic stacks with a 40 um gap, a south gap of 30 um and a
corridor of 60 um), so the outline holds it with room to spare (DR9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Sources
     - commit 8a10201
   * - Cells, registers
     - 86,128, 26,507
   * - Cell area after synthesis, after scan
     - 1.073 mm2, 1.241 mm2
   * - Die
     - 3116 x 1948 um, 6.070 mm2
   * - Core
     - (5.52, 5.44) to (3110.06, 1942.08) um
   * - Utilization by the plan's definition
     - 55.85%

The outline is larger than the requirements' estimate of 5.3 mm2 because
the macros measure 3.37 mm2 in their LEF, not about 3.2, and the cells
after scan take 1.24 mm2, where the estimate left about 1.18.

The specification's limits are kept in signoff/nrx.limits.toml, which the
project does not edit, so the die area stands here and in the floorplan
check as the goal, not yet among those limits.
