SRAM pin registers beside their macros
======================================

Every SRAM pin is driven by, or read into, a register of its wrapper, and a
read register must be the pin's only load (design review DR11). Four runs
on the 3030 x 1894 um outline settled how the flow keeps them there.

In place-1 the nets between all SRAM pins and their registers were kept
from repair, and the scan chains then also loaded the input pins' nets with
the next flop's scan input. Those wires could not be buffered, which left
1025 slew and 69 capacitance misses. Only the read nets stayed kept from
repair in place-2, with 35 and 29 misses left.

In place-2 the timing repair moved read registers far from their macros:
the one behind ``u_soft[1][3]`` ``dout0[30]`` ended on the south edge, with
129 fF on a pin allowed 28 fF. Locking the registers after detailed
placement (place-3) stopped that, but detailed placement itself then pushed
read registers out of the full edge strips, which left ten ``dout1`` pins
over their capacitance. The RTL changed between place-2 and place-3, and
``u_chest.op`` to ``u_chest.noise`` (42 cells, -0.732 ns) was the worst path
of place-3 only.

Since place-4 the SRAM pin registers and the uplink bus's two stages are
fixed on legal sites beside their pins before the main global placement
(``flow/pin_registers.tcl``), the pin nets are kept from repair until then,
and only the read nets after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Slew / cap misses
     - Read pins with one register load
   * - place-1
     - 89,406
     - -0.569
     - -42.2
     - 268
     - 1025 / 69
     - not checked
   * - place-2
     - 90,306
     - -0.244
     - -1.2
     - 17
     - 35 / 29
     - 576 of 576
   * - place-3
     - not kept
     - -0.732
     - -10.0
     - 54
     - 0 / 10
     - 576 of 576
   * - place-4
     - 84,364
     - -0.300
     - -1.8
     - 25
     - 0 / 0
     - 576 of 576

Sixty-four read pins are unused: the wrappers' port-0 read data of the RE
buffer and the extrinsic banks has no reader, so synthesis drops those
registers.

The pins' transition limit
--------------------------

The run-time copy of the SRAM Liberty first dropped the 0.04 ns limit on the
address and mask pins, in the belief that the macro's default of 0.5 ns
would then hold them. Read back by the timer, they were held to the SDC's
0.75 ns for data instead, on all 278 pins. The copy now puts 0.5 ns in
place of 0.04 ns, which the timer reads back on every one of them. place-7,
the netlist of place-6 under that limit, placed at +0.119 ns against
+0.246 ns, with no slew or capacitance miss and hold at +0.050 ns.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth
     - Start
     - End
   * - 0.119
     - 15
     - ``u_turbo.g_engine[0].u_engine.alpha[0]``
     - ``alpha_even[83]``
   * - 0.147
     - 15
     - ``u_turbo.g_engine[3].u_engine.beta_branch[10]``
     - ``alpha_x2[58]``
   * - 0.155
     - 19
     - ``u_turbo.g_engine[1].u_engine.alpha[0]``
     - ``alpha_even[58]``
   * - 0.166
     - 15
     - ``u_turbo.g_engine[3].u_engine.alpha[25]``
     - ``alpha[70]``
   * - 0.193
     - 32
     - ``u_turbo.g_engine[3].u_engine.beta[13]``
     - ``beta_start_q[0][35]``
