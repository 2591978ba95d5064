Closure 1: the open classes of route-6 at their causes
=====================================================

Route-6 (release 1.0, commit a52faf7) left setup, recovery, slew,
capacitance and antennas open at sign-off, and the project's trunk report
and floorplan density check (DR5) failing. This round looked for the cause
of each on route-6's own database first, then ran the whole flow from the
floorplan in clones at four threads, with each change added once its cause
was shown. Quick sign-off runs (``signoff run --only``) judged each layout.
The runs are in runs/runs.csv under the names used here.

Antennas
--------

Sign-off's antenna check reported two nets into process 1 bank 0's din0[18]
and din0[19] at ratios of 667 and 1662, while the layout tool's own check
found none. The two checks differ at an SRAM pin: sign-off's counts the
net's met4 against the pin's gate area alone (0.06 um2 in the run-time
LEF), with no credit for the driver's diffusion, which allows about 14 um
of met4; the layout tool counts the gates and the driver of the whole net.
Both nets reached their pins over a 59 um run of met4 near their driver.

Rerouted on met1 to met3 by the layout tool's per-net layer setting, with
met4 only for the access to the pin, the two nets passed sign-off's check
(OpenROAD's check_antennas on the rerouted DEF: 0 net violations). The flow
now sets this range on every net into an SRAM input before global routing
and again before the ECO (``tools/net_layers.tcl``, 641 nets). Every layout
since, closure-c to closure-e, passed sign-off's antenna check.

Capacitance at the read pins
----------------------------

All 56 pins over their limit at ss were SRAM read pins: dout1 of the lower
extrinsic banks (g_extr[1], g_extr[2]) and dout0 of the soft banks below
them (process 1 banks 0 and 3). These faces look into the south gap, 29.6
um between the two macros. With 15 um keep-outs on both faces the gap held
no row, so the pin registers of both faces stood in the end strips or east
of the stack, up to 330 um from their pins (66 fF against 27.6 fF).

The floorplan now narrows the two facing rings to 5 um in each south gap,
which leaves six rows (y 461.2 to 480.84 um), and the tap step cuts the
rows by the floorplan's blockages instead of one halo for all faces.
Registers of read pins take their sites first. In closure-a every read
register of those faces stood in its gap, and capacitance passed at every
corner in closure-c, closure-d and closure-e.

Filling the gap brought its own cost. In closure-c the placer and the
repairs had put 360 other cells into the two gaps beside the 160 pin
registers (127 buffers and 93 inverters in the west gap alone), and the
ECO's late repeaters, finding the channel full, took nets round the soft
bank through the south strip: a 0.31 pF net read 1.42 ns of slew, and the
worst setup path ran through four such repeaters. In closure-e the rest of
each gap is soft-blocked once the pin registers are fixed.

Slew
----

Route-6's 16 pins at ss lay on the test_mode tree. The layout flow held
test_mode at 0 by case analysis, so the net carried no transition and no
repair saw it; sign-off reads its slews all the same (9 pins up to 0.99 ns
on the second ECO of route-6's database). The flow's SDC now leaves
test_mode free, as it already left scan_en, with a false path from it and
from the reset ports to every register's reset except the synchronizer
stages, since the bypass that a free test_mode opens is selected only in
test. A first form of that exception also covered the ports' paths into the
synchronizers, so their removal checks went unrepaired (closure-c -0.70 ns,
closure-d -0.98 ns at ss); it was narrowed to leave those paths timed.

The ECO's design repair now aims 25% below the slew limit. In closure-e
four pins remained at ss, the worst 0.889 ns, on one long repeater net of
the ECO into the east gap and on ring_clk's first trunk buffer; tt and ff
met the limit. The ECO's last message was that its rounds had all been
made, short of the limits, and that -rounds gives more. With six rounds
instead of three, on closure-e's global routes (closure-h), one pin is
left: clkbuf_1_0_0_ring_clk/A at 0.772 ns, the end of ring_clk's first
trunk net, which runs about 600 um from its root inverter (inv_12) at the
north edge to a clkinv_16 in the corridor. The ECO repairs no clock net,
and the tree step built this one.

Setup and recovery
------------------

A second ECO on route-6's database with -more_rounds and -all_gains (the
tool's message after its three rounds had named -all_gains) took setup on
the flow's extraction from -0.294 to -0.212 ns, and at sign-off from -0.341
to -0.249 ns (20 ends) and recovery from -0.358 to -0.258 ns.

The flow read timing more kindly than sign-off: on closure-d's routed
database the ECO ended at +0.05 ns and sign-off read -0.43 ns on 86 ends.
Sign-off extracts the slow corner with the kit's max calibre rules and the
fast one with the min rules; the ECO extracted with the platform's rules.
On the max rules the same database read -0.25 ns. The ECO now extracts with
the max rules, aims 0.15 ns above zero and asks 0.10 ns of hold.

The recovery path ran from the core reset synchronizer at the north edge to
the select registers at the far south corners through about 3.3 mm of
tree. The tree's nets above the leaves now route on met3 and met4, whose
resistance per um is a sixth of met1's and met2's (230 to 264 nets):
recovery rose to -0.068 ns in closure-c and passed in closure-e.

In closure-e sign-off met every timing check: setup +0.101 ns at ss, hold
+0.076 ns at ff, recovery and removal met in both modes. The route check on
the flow's extraction read setup +0.213 ns, and the layout findings (DR6,
DR10, DR11) and the routed netlist's reset, scan and uplink checks passed.
closure-h, with six ECO rounds, read setup +0.189 ns and the same hold.

Port buffers
------------

In closure-a and closure-c, re_valid reached a nand2 with no buffer between:
the timing-driven global placement's own resizing had taken the port
buffer away (the 3_3 database already lacked it), and sign-off's port buffer
check failed. The hook before the first repair now gives every port net
whose cells are not all buffers a buffer beside its pin; in closure-e that
was 46 ports, 16 of them scan inputs stitched after placement.

Clock trunks
------------

The global router's clock layer range left route-6's trunks with 3.6 mm on
met2 and 1.0 mm on met1. With the per-net layer range on every trunk net,
closure-e reports 0.81 mm of 137.7 mm breaking the rule: 0.39 mm on met2
and 0.05 mm on met1, short pieces where the router reaches the buffers'
pins, and 0.37 mm at single width on met3 and met4. The report still fails.

Region density (DR5)
--------------------

The middle band read 70.2% at global placement in closure-a and 70.9% in
closure-e, against 65%. Two attempts on the placer's targets gained
nothing that counts:

* A density at the placer's lower bound (no addition, closure-d): 69.6%,
  and 22,465 tracks of global-route overflow against 18,605 in closure-c.
  The placer's lower bound is 0.64 and timing-driven placement raises its
  target to 0.70, while the bands round the macros stay at 33% to 55%.
* The channel blockages at 60% density instead of 40% (closure-g): 69.3%;
  the strips rose to 55%.

The band holds 1.71 of the 2.24 mm2 of free rows and nearly all of the
logic, so a density within 65% there asks for fewer cells in the band than
the engines' connectivity puts in it. The row stays open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Overflow
     - Sign-off (quick)
   * - eco-x
     - second ECO on route-6's database
     - (route-6's)
     - setup -0.249, recovery -0.258, slew 9 pins, capacitance 56 pins
   * - closure-a
     - gap rows, read registers first, net layers for SRAM inputs and trunks, ECO with more rounds
     - 20,301
     - not run; trunks 1.71 of 144.3 mm
   * - closure-c
     - a with test_mode free in the flow, reset tree on met3 and met4
     - 18,605
     - antenna, capacitance, routing and clocks pass; setup -0.505, recovery -0.068, removal -0.697, slew 20 pins, port buffer
   * - closure-d
     - c with no density addition
     - 22,465
     - setup -0.428, removal -0.976, slew 51 pins
   * - closure-e
     - c with the exception narrowed, gaps soft-blocked, port buffers, ECO on max rules
     - 19,250
     - slack, antenna, capacitance, routing and clocks pass; slew 4 pins at ss (0.889 ns)
   * - closure-h
     - e's global routes, ECO of six rounds
     - 19,250
     - slack passes (setup +0.189); slew 1 pin at ss (0.772 ns); capacitance passes

Every layout of this round routed without router violations; closure-e's
detailed route took 111 s at four threads and its whole flow from the
floorplan 12 minutes, and closure-h's route step with the longer ECO 7
minutes.

What was not run
----------------

The quick runs left out DRC, LVS, power and IR; the whole sign-off run of
the adopted flow (closure-h's settings from a clean clone) is in
runs/signoff.csv. closure-a's, closure-c's, closure-d's and closure-g's
layouts were not run through all of the project's checks, and closure-g's
layout was not signed off at all.
