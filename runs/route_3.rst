Route of the frozen outline
===========================

route-3 took the placed design of place-9 (3112 x 1945 um, the floorplan
of runs/floorplan_2.rst, commit ac8ebae) through clock trees, global and
detailed routing, filler cells and the GDS, with the settings of
``flow/config_route.mk``. The route is still not clean, but it is far
closer than route-1: global routing ends with about a third of the
overflow, and the router leaves half the violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (3030 x 1894 um)
     - route-3 (3112 x 1945 um)
   * - core_clk latency at ss, skew
     - 3.94 to 4.09 ns, 0.154 ns
     - 4.10 to 4.20 ns, 0.098 ns
   * - Hold buffers after the tree, at global route
     - 6,324, 2,816
     - 6,037, 1,902
   * - Global route overflow, first and last
     - 634,729 and about 410,000 tracks
     - 270,217 and 129,160 tracks
   * - Global route wire
     - 17.0 m
     - 13.9 m
   * - Setup at global route (flow, ss)
     - -5.31 ns
     - -2.92 ns
   * - Router violations
     - 872,015 (stopped at its time limit)
     - 456,889 (stopped after three rounds)
   * - Antenna nets after detailed routing
     - 2,992
     - 2,240
   * - Standard-cell area at the end
     - 1.639 mm2
     - 1.626 mm2 (62.0% of the core free of macros)

The timing repair after the tree met setup with +0.167 ns. At global
routing the detours of the overflow took setup to -2.92 ns, and the repair
there reached -2.88 ns, on the reset tree into the soft banks' chip
selects among others. The router then stopped on its
own:

.. code-block:: text

   [WARNING DRT-9910] 456889 violations are left after 3 rounds; this layout does not close.
   [INFO DRT-9984] Why: 132873 nets met in far more places than rounds can part.

The tightest place of the global route is the west end strip where the
uplink bus comes in beside the north row (609% of what detailed routing can
fill near (41, 1490) um). Most of the overflow lies in the middle band,
where the engines and the turbo centre are, and round the RE buffer.

Route check and equivalence
---------------------------

``make route-check`` on this database, with the flow's own extraction
(which reads the shorts as faults and keeps going):

.. code-block:: text

   func: setup WNS -2.569 ns, hold WNS 0.038 ns, slew 211, capacitance 51
   shift: setup WNS 5.566 ns, hold WNS 0.038 ns, slew 211, capacitance 51
   router DRC violations 456889
   setup_wns_ns -2.569 stands under pending row route-setup
   router_drc -456889 stands under pending row route-drc
   ROUTE CHECK PASS

No end is unconstrained and no constraint matches nothing in either mode,
no macro is illegal, no supply pin is open, both grids are connected, and
every net has wire. The check failed as it should on a copy of the
constraints with one port misnamed (``make route-check-bad``).

The equivalence check (``make equivalence-route``) proved the routed
netlist equal to the RTL with scan_en at 0 (EQUIVALENT, 126,719 fill,
decap, tap and diode cells ignored).

Layout findings of the review
-----------------------------

``make layout-findings`` on the routed database at ss. The SRAM figures
rest on the macros' typical-only view with the 2.2 derate and are
estimates.

.. code-block:: text

   DR6   282 SRAM address and mask pins, worst 0.420 ns at u_soft_buffer.g_process[0].g_bank[0].u_soft.u_macro/addr1[6], 0 over 0.5 ns
   DR10  core_clk: mean arrival 4.923 ns, 475 port registers from -0.339 to +0.204 ns, worst u_re_input.in_data[18]$_DFFE_PP_, 0 outside +-0.5 ns
   DR10  ring_clk: mean arrival 1.247 ns, 265 port registers from -0.010 to +0.017 ns, worst u_ring_node.global_cfg[31]$_DFFE_PP0P_, 0 outside +-0.5 ns
   DR11  576 read registers, worst slack 2.042 ns at g_extr[2].u_extr.b_rdata[6]$_DFF_P_/D, 0 negative
   LAYOUT FINDINGS PASS

The check failed as it should on a copy of the report with one slew raised
to 0.612 ns.

What is open
------------

The layout is not routable as it stands. The middle band holds almost all
of the logic at 68% density, and its wires ask for more of met1 to met4
than the band has, while the edge strips and the row bands stay nearly
empty. Placement settings no longer move this much (runs/floorplan_2.rst).
The next steps are structural: less wire in the engines and the turbo
centre, whose register stores and multiplexers make most of the demand,
or more routing room in the middle band than the RE buffer island leaves.
