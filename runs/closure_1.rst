Closure 1: the open classes of route-6 at their causes
=====================================================

Route-6 (release 1.0, commit a52faf7) left setup, recovery, slew,
capacitance and antennas open at sign-off, and the project's trunk report
and floorplan density check (DR5) failing. This round looked for the cause
of each on route-6's own database first, then ran the whole flow from the
floorplan in clones at four threads, with each change added once its cause
was shown. Quick sign-off runs (``signoff run --only``) judged each layout.
The runs are in runs/runs.csv under the names used here.

The trials closure-a to closure-h did not run on the frozen netlist. Each
clone took its synthesized netlist from a build folder that still held the
synthesis of the engines before their register chains (86,128 cells,
before commit 1a0b753), not the 91,073 cells of the RTL frozen at commit
2c2af94. Their figures are those of that older netlist. eco-x ran on
route-6's own database, and the sign-off run at the end of this record
synthesized the frozen RTL from a clean clone; its figures are the ones
that stand.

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
since, closure-c to closure-e and the sign-off run of the frozen netlist
below, passed sign-off's antenna check.

Capacitance at the read pins
----------------------------

All 56 pins over their limit at ss were SRAM read pins: dout1 of the lower
extrinsic banks (g_extr[1], g_extr[2]) and dout0 of the soft banks below
them (process 1 banks 0 and 3). These faces look into the south gap, 29.6
um between the two macros. With 15 um keep-outs on both faces the gap held
no row, so the pin registers of both faces stood in the end strips or east
of the stack, up to 330 um from their pins (66 fF against 27.6 fF).

The floorplan now narrows the two facing rings to 5 um in each south gap,
which leaves six rows (y 461.2 to 480.84 um; since the DRC fix below, within the
bank's own width), and the tap step cuts the
rows by the floorplan's blockages instead of one halo for all faces.
Registers of read pins take their sites first. In closure-a every read
register of those faces stood in its gap, and capacitance passed at every
corner in closure-c, closure-d, closure-e and the sign-off run of the
frozen netlist.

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
recovery rose to -0.068 ns in closure-c and passed in closure-e and in
the sign-off run of the frozen netlist.

On the older netlist, closure-e met every timing check at sign-off: setup +0.101 ns at ss, hold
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

Sign-off of the frozen netlist (commit 0f3d2f4)
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 ROUTE_THREADS=4`` from
a clean clone beside the project's folder at commit 0f3d2f4 synthesized the
frozen RTL (91,073 cells) and built the layout of closure-h's settings. It
took 63 minutes and gave:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 97 pins over; worst rebuffer2727/A 1.749 ns (at most 0.75)
         fail slew/func/tt_025C_1v80: 21 pins over; worst rebuffer2727/A 1.182 ns (at most 0.75)
         fail slew/func/ff_n40C_1v95: 4 pins over; worst rebuffer2727/A 0.8486 ns (at most 0.75)
   FAIL  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.25415 ns (at least 0), u_turbo.par_byte[3][0]$_DFF_P_/Q
              to u_turbo.tail_beta_half[0][71]$_DFFE_PP_/D; 38 of 65910 endpoints miss, by 3.933 ns in all
   FAIL  drc          3 of 4 items passed
         fail rule/nwell.2a: 2 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um'
              at (3085.91, 465.12) in nrx, (3085.91, 470.56) in nrx
   SIGNOFF FAIL nrx (not signed off): 26 passed; failed: drc, slack, electrical

Antennas, capacitance at every corner, recovery, removal, hold (+0.068 ns),
clocks, routing, LVS, power (198.0 mW, estimate) and IR passed. The
project's checks beside it: layout findings, the scan shift, reset and
uplink simulations of the routed netlist, the floorplan check (middle band
72.9%, listed), the derates and the routed equivalence passed; the trunk
report failed (0.50 of 134.1 mm, listed), and the route check failed on
setup -0.405 ns at ss on the flow's extraction, because the route-setup
row had been taken out on closure-e's evidence.

* Setup: the ECO ended at -0.52 ns on its max-rule extraction, with its
  limit rounds cut short (173 pins at or over a limit). A second ECO of six
  rounds on the same database (eco-r) brought the limit count to 78 and
  gained nothing on setup.
* Slew: most of the 97 pins lie on repeaters of the uplink bus. Its wires
  between repeaters in the corridor, such as the 944 um from rebuffer2726
  to rebuffer2727, were routed down through the middle of the die and back,
  about 2 mm round. The clock trunks and the core reset tree now hold to
  met3 and met4 and share the corridor with the bus; that is the likely
  cause, and it has not been tried alone.
* DRC: the two nwell.2a marks lie at the east end of the east south gap,
  where the gap's rows ran on into the end strip's rows, which the ring
  had cut at other heights, so that their n-wells met in steps. The gap
  windows now end at the bank's own width, so the ring keeps its full
  15 um at both ends of each gap (commit fa3b9a1); that layout's quick
  runs are below.

The layout of commit fa3b9a1
----------------------------

The flow of commit fa3b9a1 ran from a clean clone twice, at eight threads
(closure-f) and at four (closure-k), and gave the same layout, with the
same figures at every step. Quick sign-off runs on it:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  slack        40 of 42 items passed
         fail recovery/func/ss_100C_1v60: -0.3754 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q
              to u_soft_buffer.g_process[1].g_bank[3].u_soft.csb1_q$_DFF_PP1_/SET_B; 5 of 2204 endpoints miss
         fail setup/func/ss_100C_1v60: -0.37056 ns (at least 0), u_turbo.block_size[3]$_DFFE_PP0P_/Q
              to u_turbo.u_crc.remainder[5]$_DFFE_PP0P_/D; 82 of 65910 endpoints miss, by 11.83 ns in all

The kit's DRC is clean again. Electrical passed apart from the pending
rows of 0f3d2f4's slew, which found nothing: no pin over a slew or
capacitance limit at any corner, so the uplink bus's detours of 0f3d2f4
did not come back in this placement, and the cause named there stays
unproven. Recovery at the far corner failed again (-0.375 ns on 5 ends),
as in route-6, and setup came out worse than at 0f3d2f4. The route check
read -0.470 ns on the flow's extraction, the trunk report 0.62 of 128.1 mm,
the floorplan check 73.1% in the middle band. LVS, power, IR, routing,
clocks and the other sign-off checks were not run on this layout, and it
was not recorded; ``signoff/pending`` holds its figures.

The two placements of the frozen netlist (0f3d2f4 and fa3b9a1) differ only
in the gap windows' width and moved setup by 0.12 ns, recovery by 0.4 ns
and slew from 97 pins to none. Single runs decide little here; the next
work is setup and recovery on the ECO's own extraction, which read both
about 0.2 to 0.3 ns worse than sign-off and still ended short.

What was not run
----------------

The quick runs left out DRC, LVS, power and IR; the whole sign-off run of
the adopted flow (closure-h's settings from a clean clone) is in
runs/signoff.csv. closure-a's, closure-c's, closure-d's and closure-g's
layouts were not run through all of the project's checks, and closure-g's
layout was not signed off at all.
