Denovo-NRX integration notes
============================

Denovo-NRX is the NB-IoT downlink shared-channel receiver of the modem chip. The modem top takes it as one hard block, ``nrx``, of 3116 x 1948 um on sky130hd. It runs on two clocks, ``core_clk`` at 104 MHz for the receiver and ``ring_clk`` at 25 MHz for its node on the register ring. It contains 13 SRAM macros and 91,073 standard cells at synthesis, which the clock trees and the repairs take to about 122,000 in the routed netlist. It also carries the uplink transmitter's 128-bit sample bus from the west edge to the east edge through two register stages.

The views described here come from the routed layout of route-6, with the RTL frozen at commit 2c2af94. Release 1.0's views were built by ``make handoff`` in the clean clone of the release's sign-off run at commit a52faf7, whose layout inputs are those of commit a1547e5, from which the figures below were first taken. Its detailed route ends with no violation, and an ECO stage after detailed routing repairs setup on the extracted wires. The block is not signed off, so every figure below is a figure of this layout, and the section What is open says what the top must not rely on yet. The ports' behaviour is specified in the Denovo-NRX interface document, and this note covers what the top needs to place, power, clock and time the block.

Outline and pins
----------------

The outline is a rectangle of 3116 x 1948 um with its origin at the lower left corner. Signal pins sit on the die edge, on met2 along the north and south edges and on met3 along the west and east edges, each pin 0.14 um wide and 0.49 um deep on met2, or 0.30 um wide and 0.8 um deep on met3.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 10 46

   * - Interface
     - Side
     - Layer
     - Pins
     - Span along the edge, um from the west or south corner
   * - Register ring, ``ring_clk``, ``ring_rst_n``
     - north
     - met2
     - 22
     - 1458.0 to 1467.6
   * - RE stream, ``core_clk``, ``core_rst_n``
     - north
     - met2
     - 45
     - 1478.2 to 1637.8
   * - Decoded blocks and HARQ status
     - south
     - met2
     - 49
     - 1685.7 to 1707.8
   * - Scan and test
     - south
     - met2
     - 34
     - 600.1 to 2516.0
   * - Uplink bus in
     - west
     - met3
     - 129
     - 1307.3 to 1568.4
   * - Uplink bus out
     - east
     - met3
     - 129
     - 1307.3 to 1568.4

The uplink pins are placed by ``flow/pins.tcl`` in a fixed order. On each side the data bits stand in bit order from the south, ``ul_in_data[0]`` lowest, with the valid last, and each pin lies three met3 tracks (2.04 um) above the one before. ``ul_in_data[n]`` on the west edge and ``ul_out_data[n]`` on the east edge are at the same height, so the top can run the bus straight across. Within the other spans the pin placer orders the pins freely, and their order can change when the layout is rebuilt. The table of every pin is therefore generated from the hand-off LEF by ``scripts/integration_tables.py`` (``make integration-tables``) and included at the end of this note.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``, both at 1.8 V nominal. Each is brought out as 71 horizontal met5 straps of 1.6 um, at a pitch of 27.2 um, that run from x = 5.52 um to the east end of the core (3110.06 um for VDD, 3110.14 um for VSS). The lowest VSS strap lies at y = 18.24 um and the lowest VDD strap 3.2 um above it, so the straps come in VSS and VDD pairs. These straps are the block's supply pins in the LEF. Below them the grid has met4 straps every 25.76 um and met1 rails along the rows, and the SRAMs' met4 supply bars join the met5 straps directly.

The top joins the grid on met5, either by running its own straps over ours at the same positions and widths or by meeting our straps at the west and east ends of the core. Every strap should be joined, because the block's drop below was computed with all of them fed.

The power of the sustained workload, the bench's workload run on the routed netlist with the extracted wires, is given by group below. It was measured by sign-off's power check, ``signoff run signoff/nrx.toml --only power,ir --out build/signoff/handoff2_power -j 3``, at commit a1547e5 on the route-6 database, in the func mode at tt_025C_1v80 over 2.49 ms of simulated time, with the activity of every pin annotated. The run took 9 minutes 38 seconds. The SRAMs have only a typical Liberty view, so the macro figure and the total are estimates. The macro figure holds the 3 mW for each 512x32 and 2 mW for each 1024x8 that the specification takes for an active macro (35 mW together), on top of the 67.5 mW that the SRAMs' Liberty gives for the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Power, mW
     - Note
   * - Clock network
     - 27.1
     -
   * - Registers
     - 55.1
     -
   * - Combinational logic
     - 13.8
     -
   * - SRAM macros
     - 102.5
     - estimate, typical view and the specification's allowance
   * - Total
     - 198.6
     - estimate; 132.3 internal, 31.2 switching, 0.2 leakage

At 1.80 V that is a mean current of 110 mA on each rail, or about 1.6 mA for each strap. Glitches are not counted, because the activity comes from a run without cell delays.

The static drop in the same run was 0.778 mV on VSS (0.043%) and 0.744 mV on VDD (0.041%), both worst at the process-1 bank-0 SRAM in the south-west corner. These are the figures of route-5 to the last digit. The worst point lies at an SRAM, whose current is the same in both runs, on a grid that route-6 did not change. The check feeds each net over the whole length of its met5 straps, so the figure leaves out the drop along the straps themselves. The specification allows 3% per rail for the chip, and since the drops of the levels add, the share is split between them. The block takes 0.5% of it, which leaves 2.5% for the top's grid down to our straps, including the drop along each strap from the points where the top feeds it. The block's own figure is about a tenth of its share. It is an estimate, because it rests on the SRAMs' typical view.

Clocks
------

``core_clk`` enters on the north edge at x = 1522.8 um and ``ring_clk`` at x = 1467.6 um, both on met2. The core_clk tree runs from there down the middle gap of the north macro row and out along the corridor below it. The ring_clk tree serves only the ring node and the ring side of the crossings in the north strip.

The insertion delays below are taken from each clock pin with a sharp edge at the pin, midway between the early and the late arrival of each sink, and they include the long-life derates. They were written by ``flow/clock_report.tcl`` in ``make handoff`` at commit a1547e5 from the route-6 database, with the layout tool's own timer and extraction. They have not been compared with sign-off's timer on this layout. On route-5 sign-off read the mean of the core_clk registers at ss 0.10 ns below this report, because it uses its own extraction and the port drivers of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 14 20

   * - Clock
     - Corner
     - Mean over registers, ns
     - Earliest register, ns
     - Latest register, ns
     - Skew over registers, ns
     - SRAM clock pins, mean and range, ns
   * - core_clk
     - ss
     - 4.302
     - 4.086
     - 4.732
     - 0.647
     - 4.292, 4.065 to 4.622
   * - core_clk
     - tt
     - 2.300
     - 2.174
     - 2.519
     - 0.345
     - 2.282, 2.160 to 2.446
   * - core_clk
     - ff
     - 1.498
     - 1.402
     - 1.618
     - 0.216
     - 1.467, 1.390 to 1.564
   * - ring_clk
     - ss
     - 1.080
     - 1.070
     - 1.097
     - 0.027
     -
   * - ring_clk
     - tt
     - 0.597
     - 0.576
     - 0.601
     - 0.024
     -
   * - ring_clk
     - ff
     - 0.402
     - 0.377
     - 0.405
     - 0.028
     -

core_clk reaches 26,103 registers, 26 SRAM clock pins and 6 clock gates, whose clock pins sit 2.2 to 3.6 ns after the core_clk pin at ss (2.76 ns on average). ring_clk reaches 362 registers. The core_clk tree spans the whole die, so its skew is larger than a small block's. It matters to the top only at the ports, since each port's budget counts from the mean arrival of the block's registers (4.30 ns at ss for core_clk). The top must therefore clock its own registers on each core_clk interface of nrx at that mean, that is, balance its tree to the block's core_clk pin plus the mean insertion delay of the corner. The ring interface is balanced the same way against the ring_clk mean.

ring_clk is asynchronous to core_clk. Every path between them inside the block crosses through a synchronizer or a held handshake and is bounded by the constraints, so the top must declare the two clocks asynchronous and must not balance one against the other. The Liberty models give each clock's range of insertion delay as its clock tree path arcs.

Resets
------

Each clock has its own active-low reset. It is asserted asynchronously and released through a two-stage synchronizer placed beside its pin, and ``test_mode`` bypasses both synchronizers. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum length
     - Own domain
     - Other domain
   * - ``core_rst_n``
     - 200 ns (5 ring_clk periods, 20.8 core_clk periods)
     - RE buffer emptied, running attempt abandoned without status, output transfer ended without ``tlast``, both HARQ processes idle until their next ``new_block``. ``re_ready``, ``m_axis_tvalid``, ``harq_valid`` and ``harq_busy`` are low during reset.
     - The ring node keeps its registers and sends all three configuration sets again. The core processes no subframe until they have arrived.
   * - ``ring_rst_n``
     - 200 ns (5 ring_clk periods, 20.8 core_clk periods)
     - All ring registers return to their reset values, and ring bytes are dropped during reset.
     - The core keeps its working copies and goes on. A transfer cut by the reset either completes with the data held before it or does not happen. If the core still waits for its sets after a core reset, it receives the ring's reset values, as after both resets.

After ``core_rst_n`` rises, the first RE can be taken at the fourth rising edge of core_clk. After ``ring_rst_n`` rises, the ring node takes its first byte at the third rising edge of ring_clk, and that byte must be byte 0 of a frame. The uplink stages have no reset, so neither reset disturbs the uplink bus. The length of 200 ns covers the three-stage path by which the ring sees a core reset, with a period to spare, and the Denovo-NRX plan derives it.

Port budgets
------------

The specification splits each functional path that crosses the boundary into a share outside the block, its budget, and the rest inside. The budgets count from the mean clock arrival at the block's registers, as the section Clocks describes. Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Outside the block, func
     - Outside the block, shift
   * - ``re_*`` (RE stream)
     - core_clk
     - 3.8 ns
     - 10 ns
   * - ``m_axis_*``, ``harq_*``
     - core_clk
     - 4.8 ns
     - 10 ns
   * - ``ul_in_*``, ``ul_out_*``
     - core_clk
     - 4.3 ns
     - 10 ns
   * - ``ring_rx_*``, ``ring_tx_*``
     - ring_clk
     - 16 ns
     - 10 ns
   * - Resets, ``scan_*``, ``test_mode``
     - own clock
     - 4.8 ns
     - 10 ns

The Liberty models do not hold these budgets. They describe the block from its pins, with the clock pin as the reference. An input has a setup and a hold time against the rising edge at core_clk or ring_clk, and an output has a clock-to-output delay from that edge. Both include the block's insertion delay, so the top times the block together with its own paths and its own tree. The long-life derates are in the models. The tool that writes them leaves the derates off the clock-to-output and clock tree arcs, so ``scripts/derate_model.py`` adds to each of those arcs the difference between the derated and the plain arrival at the 20 fF load. Away from that load the added amount is slightly too small.

The table below sets the models of route-6 against the budgets. An input's setup margin is the period less the setup uncertainty, the mean arrival, the budget and the setup time at the pin. An output's margin is the period less the uncertainty, plus the mean arrival, less the budget and the clock-to-output delay at 20 fF. Hold margins assume an outside path of zero against the mean arrival at ff. A negative margin would mean that the block misses its own budget there. The figures come from the models of ``make handoff`` at commit a1547e5, which the layout tool's timer wrote with its own extraction.

.. include:: integration_budgets.rst

Every interface meets its budget in these models. The smallest setup margin is 0.42 ns, on ``m_axis_tready``, and the smallest hold margin 0.19 ns, on the ring outputs. The decoded-block outputs, which missed by 0.38 ns on route-5, now have 0.70 ns to spare. Sign-off times the same ports with its own extraction, and its figures follow from the sign-off run of the release.

Uplink pass-through
-------------------

The uplink transmitter's 128-bit sample bus and its valid enter on the west edge and leave on the east edge, both at y = 1307.3 to 1568.4 um on met3 in the order given under Outline and pins. The window starts beside the upper extrinsic bank of each stack, whose top is at y = 1415.3 um, crosses the corridor above it and ends in the strip beside the north row, whose macros start at y = 1495.6 um. Inside, the bus passes through exactly two register stages on core_clk, the first within 20 um of the west edge and the second within 26 um of the east edge, about 3.07 mm apart. ``ul_out_valid`` and ``ul_out_data`` repeat ``ul_in_valid`` and ``ul_in_data`` two core_clk cycles later, so a sample takes three cycles from the top's sending register to its receiving register, which is the most the specification allows. The stages have no reset and are unknown until two cycles after the inputs are first driven.

The top's sending and receiving registers must be clocked at the block's core_clk mean like every other interface. By the clock report of the views every core_clk register of route-6, the uplink stages among them, is clocked between 0.22 ns before and 0.43 ns after that mean at ss, within the 0.5 ns that sign-off allows. In route-5 three second-stage registers at the east edge were clocked up to 1.06 ns late.

Scan
----

Scan is full scan with 16 chains. Each runs from ``scan_in[n]`` to ``scan_out[n]`` on the south edge and shifts on one clock only.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Registers on each chain (route-6)
   * - 0 to 14
     - core_clk
     - 1740, and 1741 on chains 2, 7 and 12
   * - 15
     - ring_clk
     - 362

In shift both ``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz and every port has a 10 ns budget. ``test_mode`` also bypasses the reset synchronizers and opens every clock gate, and both resets must stay high while the chains shift. In the func mode both are 0, which the models assume, so they carry no arcs on ``scan_en`` and ``test_mode``. The shift constraints are in ``nrx_shift.sdc``. The chains are stitched by location after the main global placement, so their order follows the placement and changes when the layout is rebuilt. The lengths above are those that the stitch reported for route-6 in the log of its placement (26,465 registers in all, every register of the synthesized netlist). The project's scan shift simulation has not been run on this netlist for these notes.

Keep-outs and layers
--------------------

The top must place no cell and route no wire over the block on li1 or met1 to met4, which the LEF closes over the whole core. Within 5 um of the edge the LEF keeps the block's real shapes instead, so that the pins can be reached and the top can see what lies beside them. On met5 the block uses only its supply straps, and the LEF leaves the rest of met5 open so that the top's straps can run over ours. The top may use met5 over the block only for such straps, at the positions and widths of ours. Signals of the top must not cross the block on any layer. The block's own cells start 5.5 um inside the outline, so the top can place its cells up to the outline.

Views
-----

``make handoff`` builds every view of the routed block into ``build/handoff`` and then runs the project's view check, which holds the pins of the LEF, the models, both netlists, the parasitics, the constraints and the GDS labels to each other and the GDS outline to the LEF. From a clean checkout it builds the layout first. On the route-6 database of commit a1547e5 the views took 1 minute 28 seconds with ``make -j 3 HANDOFF_THREADS=1``, and the check passed with all 408 signal pins and both supplies in agreement. ``make check-views-bad`` failed the damaged LEF as it should.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``nrx.gds``
     - Layout merged with the kit's cells and the SRAMs, with the pin shapes also on the drawing layers
   * - ``nrx.lef``
     - Abstract: size, pins, antenna data on every signal pin, obstructions as in Keep-outs and layers
   * - ``nrx_ss_100C_1v60.lib``, ``nrx_tt_025C_1v80.lib``, ``nrx_ff_n40C_1v95.lib``
     - Timing models with the long-life derates, func mode, each written in a session of its own from constraints without port drivers
   * - ``nrx.v``, ``nrx_pg.v``
     - Routed netlist without and with supply pins (the second keeps the fill and tap cells for LVS)
   * - ``nrx_ss_100C_1v60.spef``, ``nrx_tt_025C_1v80.spef``, ``nrx_ff_n40C_1v95.spef``
     - Parasitics with the kit's maximum, nominal and minimum RC rules
   * - ``nrx_func.sdc``, ``nrx_shift.sdc``
     - Constraints of each mode at the block's ports, with plain budgets against each clock
   * - ``clock_trunks.txt``
     - Layers and widths of every clock trunk net
   * - ``clocks.txt``
     - Insertion delay and skew of both clocks at each corner

What is open
------------

Release 1.0 of the block is the layout of route-6. It was built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit a52faf7, whose layout inputs are those of commit a1547e5, and its sign-off figures are recorded in ``runs/signoff.csv``. The block is not signed off. The sign-off run left these items open, each with its figure and cause in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for the top
   * - Setup at ss in func
     - -0.341 ns on 42 ends, in the estimator's CORDIC
     - none at the ports, whose budgets are met
   * - Recovery at ss
     - -0.358 ns on 2 select registers of process 1 bank 3
     - the core reset's release may take one more cycle to reach them
   * - Slew at ss
     - 16 pins up to 0.99 ns against 0.75 ns
     - inside the block
   * - Capacitance
     - the extrinsic banks' read pins up to 66 fF against the 27.6 fF of their view
     - inside the block
   * - Antennas
     - 2 nets into one soft bank's inputs, ratios 667 and 1662 against 400
     - the GDS breaks the antenna rule on these two nets
   * - Clock trunks
     - 4.9 of 132.8 mm of trunk wire off met3 and met4 or below double width
     - inside the block
   * - Region density (DR5)
     - 73.5% in the middle band against 65%
     - none

Every figure through the SRAMs rests on their typical view and is an estimate, and so are the power and the drop. The views will be built again with ``make handoff`` whenever the layout is rebuilt.

After release 1.0
~~~~~~~~~~~~~~~~~

The views and figures of this note remain those of release 1.0. The RTL and the flow have changed since. The held status does not load during a core reset or in the two core_clk cycles after it, so that ``STATUS0`` and ``STATUS1`` never show a status that changed under a transfer. The SRAMs take derates of 2.43 late and 0.87 early on their delays and on their setup and hold times, where release 1.0's views rest on 2.2 late and no derate on their checks. In the layout, the registers of the SRAM faces under the lower extrinsic banks stand in rows of the south gaps, nets into the SRAMs' inputs route on met1 to met3, the clock trunks and the core reset tree on met3 and met4, the reset tree carries repeaters of its own, and the clock tree is built to a skew limit of 0.50 ns with 606 capture registers clocked about 0.2 ns later on leaf cells of their own (none of them on a port path). The timing repairs from the clock tree on price 1% of the period at 20% of cell area. The ECO after routing extracts with the kit's max rules, repairs slew and capacitance in up to three kept passes and routes the nets that went far round again under a length bound, the met3 tracks lie half a pitch off the kit's, the contacts that the cells' layouts hold beside some pins and their LEF leaves out are kept clear, and the clock trunks are widened, routed again and lifted where the router left them off the rule (run records "Closure 1" to "Closure 9").

The recorded sign-off run of commit 9e33b79 meets setup at ss (+0.074 ns) and hold (+0.109 ns), and fails on slew at 5 pins inside the block and on the derate check, which takes the SRAMs' early check derate for one that relaxes their hold checks (run record "Closure 9"). Its port figures pass: core_clk's mean arrival is 3.622 ns at ss, its 475 port registers lie from -0.234 to +0.121 ns of it, and sign-off's port skew is 0.202 ns; ring_clk's 265 port registers lie within 0.013 ns of its mean arrival of 1.478 ns. ``make handoff`` on that layout builds views that pass their own check (pins, supplies, LEF antenna data, the three Liberty models, netlists, SPEF, SDC and GDS), but no release has been made from them, so the top should keep to release 1.0's views until one is.

Pins
----

.. include:: integration_pins.rst
