First route
===========

route-1 took the placed design of place-7 (84,364 synthesized cells, the
plan's trial outline of 3030 x 1894 um) through clock trees, global and
detailed routing, filler cells and the GDS merge, with the settings of
``flow/config_route.mk``. It did not route. Global routing ended with about
410,000 tracks of overflow, and detailed routing left 872,015 violations,
so every later figure is that of a layout with shorts and detours.

Clock trees
-----------

Both trees were built with a skew bound of 0.20 ns and a sink slew aim of
0.25 ns at ss. The SDC was read again after the tree so that the port
budgets count from the mean arrival, and the timing repair ran after that.
The first try left the repair idle: with scan_en free in the flow, its
setup at the functional period (-3.0 ns into 26,000 SCE pins) was the worst
end, and the repair gave up on all the others. We now cut that setup check
in the flow alone (func holds scan_en at 0 and shift runs at 40 ns), and
hold repair still sees the shift paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ns, ss)
     - Skew (ns)
     - Largest sink slew (ns)
     - Trunk nets
   * - core_clk
     - 26,102
     - 1,645
     - 3.94 to 4.09
     - 0.154
     - 0.250
     - 516
   * - ring_clk
     - 362
     - 18
     - 1.07
     - 0.004
     - 0.146
     - 6

The engine clock gates sit 2.3 ns ahead of the last registers, which
``report_clock_skew`` counts as 2.84 ns of setup skew. In func the gating
checks meet. After the repair (6,324 hold buffers, hold margin 0.15 ns) the
flow's own timing in func at ss was -1.13 ns, all of it on the core_rst_n
paths described below, with 20 real logic ends short by up to 0.36 ns.

Global routing
--------------

Every macro blocks met1 and met2 whole and most of met3 and met4, so with
signals on met1 to met4 the 13 macros (59% of the die) leave the logic
about 2.4 mm2 of routing area. Global routing asked for 17.0 m of wire.

.. code-block:: text

   [INFO GRT-9038] Overflow: 409661 tracks on 244867 gcell edges, 170752 edges short of tracks.
   [WARNING GRT-9012] 81% of the die asks for more than detailed routing can fill, up to 3174% near (1173.0, 924.6) um.
   [WARNING GRT-1285] 5831 nets must cross the edge of the area from (0.0, 448.5) to (3030.0, 972.9) um,
     but at these settings the router counts 2128 tracks across it

The worst places are the corridor below the north row between x = 1100 and
1900 um, the 40 um channels on both sides of the RE buffer, and the row gaps.
The band of the extrinsic banks and the RE buffer (y = 534 to 980 um) leaves
about 530 um of its width to vertical wires, and 5,831 nets must cross it.
The router dropped the trunk rule on 317 clock nets to ease congestion.
A change of layer adjustments cannot close a deficit of this size. The
wires need a larger routing area (the outline, the macro arrangement), or
fewer long nets across the macro band.

The route was then taken on with ``-allow_congestion`` and a detailed
route limited to 480 s, so that sign-off could measure the misses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route, start
     - overflow 634,729 tracks, wire 16.98 m
   * - Global route, end of repair
     - overflow about 410,000 tracks, 80% of the die above capacity
   * - Timing repair at global route
     - taken back (WNS -7.8 ns after it), 2,816 hold buffers
   * - Antennas after global route
     - 1,986 found, 420 diodes and 207 repeaters, 59 nets left
   * - Detailed route
     - 1,776,106 violations after the first pass, 872,015 left; the router stopped
   * - Antennas after detailed route
     - 2,992 nets, 3,218 pins
   * - Design area
     - 5,015,582 um2 with macros, 88% of the rows

Extraction in the final report stopped on the layout's faults (RCX-0577,
90,609 faults), so the flow has no parasitics for this layout. The final DEF
and the GDS were written all the same.

Clock trunk report
------------------

``scripts/check_clock_trunks.py`` on the routed DEF fails. Of 522 trunk
nets, 155.4 mm of wire lies on met3 and met4 at 0.60 um, and 17.7 mm breaks
the rule: 3.1 mm on met1 and 8.8 mm on met2 where the router left the trunk
layers in the congestion, and 5.9 mm on met3 and met4 at minimum width,
where the rule was dropped or the wire tapers at pins.

Sign-off
--------

Timing and electrical checks on this layout (``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Item
     - Worst (ns)
     - Failing ends
   * - setup/func/ss_100C_1v60
     - -4.400
     - 1,762 (TNS -660 ns)
   * - recovery/func/ss_100C_1v60
     - -4.197
     - 9
   * - hold/func/ff_n40C_1v95
     - -0.097
     - 24
   * - hold/func/tt_025C_1v80
     - -0.080
     - 9
   * - slew/func/ss_100C_1v60
     - 1.709 (limit 0.75)
     - 55 pins
   * - capacitance/func/ss_100C_1v60
     - 225.6 fF (limit 197.8)
     - 1 pin

Shift meets setup at both corners and has the same hold and electrical
misses as func. The worst setup and recovery ends are the core_rst_n paths:
the input has a 4.8 ns input delay taken from the mean clock arrival (about
4.4 ns) and also a 9.6 ns set_max_delay that ignores clock latency, so the
arrival starts at about 9.2 ns against a 9.6 ns bound before any wire. Of the
real logic, the read data of process 1's bank 3 into the write data of
process 0's bank 0 (corner to corner of the die) misses by 2.1 ns, and
the reset tree into the SRAM wrappers' chip selects by up to 3.3 ns.

The whole sign-off run and its failing lines are in the record of that run.
Nothing here was judged against the plan's figures beyond these reports.
