Second floorplan and wire-length placement
==========================================

route-1 showed that the first floorplan could not route on met1 to met4
(runs/route_1.rst). We placed the same netlist again in the outline of 56%
utilization, 3116 x 1948 um, and judged each change at global routing of
the placed design, before any timing repair, with the flow's layer
adjustments of 0.2 and 20 rounds of congestion repair.

The first two trials kept timing-driven placement. The old arrangement and
the new one (below) both asked for about 104% of the derated tracks, with
about 360,000 tracks of overflow spread over 87% of the die. The cause was
not the macros. The placed wire was 11.3 to 11.6 m of half-perimeter, and
the cells of one engine lay as far apart as 690 and 1886 um in x, with the
delay line of engine 0 in the west end strip. The timing-driven mode
weighted nets by slacks of -12 to -16 ns, which came from nets of 4,000 to
26,000 loads before any buffering, and added 22% of cell area on the way.

Placed for wire length alone, the same netlist needs 8.9 m, and 7.7 m once
the target density lets connected logic pack closer. The timing repair
after placement then met setup with +0.164 ns and added 1.8% of area,
where the timing-driven run had reached +0.119 ns after adding 22%.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Placement
     - Placed wire (m)
     - Global route wire (m)
     - Track use
     - Overflow (tracks)
   * - base
     - first arrangement
     - timing-driven, density addon 0.15
     - 11.34
     - 17.81
     - 102.5%
     - 365,919
   * - c3
     - stacks at the ends
     - timing-driven, density addon 0.15
     - 11.63
     - 17.97
     - 103.8%
     - 351,828
   * - c3_td2
     - stacks at the ends
     - timing-driven, scan_en setup cut, addon 0.35
     - 10.46
     - 16.13
     - 92.8%
     - 291,819
   * - c3_nt
     - stacks at the ends
     - wire length, addon 0.15
     - 8.88
     - 14.74
     - 84.4%
     - 198,762
   * - c3_d80
     - stacks at the ends
     - wire length, addon 0.35
     - 7.81
     - 13.19
     - 75.0%
     - 136,289
   * - c3g_0.35
     - stacks, row gaps 104 um
     - wire length, addon 0.35
     - 7.81
     - 13.13
     - 74.6%
     - 135,046
   * - c3r8_0.35
     - stacks, row gaps 104 um
     - as c3g_0.35, routes aimed at 80% of the tracks
     - 7.67
     - 12.79
     - 72.4%
     - 130,848
   * - c3r8_0.2
     - stacks, row gaps 104 um
     - as c3r8_0.35, addon 0.2
     - 8.23
     - 13.63
     - 77.8%
     - 159,356

The flow now takes c3r8_0.35. The new arrangement keeps the soft-bank rows
but moves the extrinsic banks out of the middle band into two stacks at the
west and east ends, where nothing needs to cross them. In the first
arrangement the RE buffer and the four extrinsic banks left 527 um of the
die's width to the 5,831 nets that crossed the middle band. The row gaps
grew from 58 to 104 um, because the first trial of this arrangement had
its worst overflow at the side pins of the south row in the 60 um gaps.

What is left is still far from routable. The overflow sits in the middle
band, densest below and beside the RE buffer (644% of what detailed routing
can fill at its south-west corner), where engine logic of about 5,800 cells
and 900 registers fills 0.09 mm2, and along the corridor below the north
row. Lowering the layer adjustments to 0.05 on the timing-driven placement
still left 87% use and 226,000 tracks, so the adjustments are not what
holds the route back. The region densities at global placement are now
10% to 45% outside the middle and 67.4% in it, against 79% to 89% before.
