Static drop of the first grid
=============================

The grid has met1 rails, met4 straps of 1.6 um every 25.76 um and met5
straps of 1.6 um every 27.2 um, one of each supply in each pitch, and each
SRAM's met4 supply bars meet the met5 straps in a macro grid. The met4 pitch
was set so that every 28 um piece of row between two row macros holds a
whole strap of each supply, since a rail piece without one would be cut off.

``make ir-estimate`` ran the layout tool's static analysis on place-5, with
the cells' power at the default switching activity (0.29 W in all, ideal
clocks) and 3 mW for each 512x32 and 2 mW for each 1024x8 macro. Every
shape of both supplies was connected.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Share of 1.60 V
     - Limit
   * - VDD
     - 4.2
     - 0.26%
     - 3%
   * - VSS
     - 4.0
     - 0.25%
     - 3%

This is an estimate. The sources were all of the met5 straps, which is the
analysis's default and also sign-off's unless it is given the real bumps,
and the activity was not the testbench's workload. The signed-off figure
comes from sign-off's own drop check on the routed design, which was not run.
