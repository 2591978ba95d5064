Outline for 56% utilization
===========================

The plan's trial outline of 3030 x 1894 um assumed 1.08 mm2 of cells. The
first netlists were larger: after scan substitution the cells fill 74.8%
(place-2, 1.415 mm2) and 65.0% (place-4 and place-5, 1.229 mm2) of the room
left free by the macros and their 15 um keep-outs. On the trial outline the
timing repair ran out of room at 89% of the core in place-1.

outline-3200 placed the place-2 netlist in a die of 3200 x 2000 um with the
same scripts, which gave 55.5% by the plan's definition. It met setup at
placement (+0.047 ns against -0.244 ns on the trial outline) and left 57
slew and 2 capacitance misses. Such misses have not come back since the flow
repairs slew and capacitance once more after the timing repair (place-4 and
place-5).

outline-3120 did the same for the netlist of place-6 (84,364 cells) in
3120 x 1950 um, at 55.1%, and met setup at +0.157 ns against +0.246 ns on
the trial outline, with hold at +0.053 ns.

.. list-table::
   :header-rows: 1

   * - Region at global placement
     - place-2 (3030 x 1894)
     - outline-3200
     - place-5 (3030 x 1894)
     - outline-3120
   * - North strip
     - 93.1%
     - 82.4%
     - 88.3%
     - 83.9%
   * - North row gaps
     - 94.4%
     - 63.1%
     - 79.2%
     - 66.2%
   * - Corridor
     - 91.6%
     - 69.0%
     - 78.1%
     - 64.3%
   * - Middle
     - 90.5%
     - 70.2%
     - 80.8%
     - 69.8%
   * - South row gaps
     - 93.9%
     - 71.8%
     - 80.2%
     - 64.7%
   * - South strip
     - 93.0%
     - 77.1%
     - 84.1%
     - 76.4%

At 55% to 56% the middle and both edge strips stay above the 65% of design
review DR5. The timing-driven global placement adds 18 to 22% of
cell area in buffers and sizing before the densities are taken, so the
cells fill about 67% of the free room on average by then. The
edge strips, which hold the SRAM read registers of both rows beside their
pins, are the fullest. For the place-6 netlist the floorplan check gives
about 3116 x 1948 um for 56%. The outline is fixed at RTL freeze.
