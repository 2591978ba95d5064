Denovo-NRX design review
========================

The plan was reviewed against the requirements before any design work, by readers who had no part in it and worked concrete cases through it. Every finding below was shown with its failing case, and the plan was corrected for each. A second review of the corrected plan found five more cases, listed as SR1 to SR5. The last column names the testbench run (by its plusargs), assertion or layout run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 25 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - State metrics of 11 bits. Once soft sums and a-priori values saturate at plus or minus 127, which is common after a few repetitions, two compared metrics can differ by 1149, more than an 11-bit wrap can order. From the second half-iteration the add-compare-select keeps the wrong path and writes full-scale extrinsic values of the wrong sign.
     - Serious
     - Metrics of 12 bits and extrinsic-stage sums of 13 bits, with the width derived in the plan
     - Run ``test=sizes`` at K = 40 and 2560, with every soft value saturated to the signs of a codeword, early stop off, against the model. An assertion in the engine that two compared metrics differ by less than half the range.
   * - DR2
     - The RE stream has no subframe marker. A core reset while RE 100 of a subframe waits makes that RE the new RE 0, and every later subframe stays misaligned.
     - Serious
     - Port ``re_first`` on RE 0. After a core reset the input drops REs until ``re_first``, and each process ignores subframes until its next ``new_block``.
     - Run ``test=resets``, with ``core_rst_n`` alone at minimum length at RE 0, 1, 100 and 167 of a subframe, with an RE offered in the first cycle after release. The next block decodes and matches the model.
   * - DR3
     - Configuration crossing by toggle handshake. After a reset of one side the two toggles agree or not depending on how many transfers came before, so the core may keep the reset K or load reset values under a running attempt.
     - Serious
     - Working copies in core_clk registers, a four-phase handshake that is idle on both sides after reset, a full resend after a core reset, and no block started until all sets have arrived
     - Run ``test=transfer_resets``, with each reset alone and both together in each cycle of a configuration transfer, seen through the next block. Run ``test=ring``, with a ring reset during an attempt, which keeps its K.
   * - DR4
     - One configuration set for both processes. Writing process 1's K while process 0 accumulates or decodes changes K, f1 and f2 under process 0.
     - Serious
     - One set for each process, copied into that process's working registers at its ``new_block``
     - Run ``test=config_rewrite``, with two interleaved processes of different K, each set rewritten during the other process's accumulation and attempt. Both blocks match the model.
   * - DR5
     - The middle region at about 81% local density while the die averages 56%, because the edge strips, the bus channel and the row gaps hold only 4% of the cells
     - Serious
     - Edge strips thinned to about 35 um, cells allowed in the bus corridor, and a region density report with a 65% limit at global placement
     - Global placement of the first netlist in the planned floorplan, with the floorplan check summing placed cell area per region. Open: at the first placements the middle and both edge strips exceeded 65%, even on outlines at 55% to 56% utilization (run record "Outline for 56% utilization").
   * - DR6
     - The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell meets at ss (a ``buf_16`` beside the pin gives about 0.045 ns), so the slew check fails on all 282 such pins.
     - Serious
     - Registers beside the macros drive those pins, the constraints hold them to 0.5 ns, and the sign-off configuration lists them as macro pins with the reason
     - Slew report at ss on the first placed database, filtered to SRAM pins, and the electrical check of sign-off
   * - DR7
     - A long stall on ``m_axis_tready`` loses a block. A process whose attempt waits for the output stays open to the combiner, so its next ``new_block`` clears the banks before the attempt runs.
     - Moderate
     - A process is held from the end of its repetition cycle until its attempt ends, and ``re_ready`` falls when the RE buffer is full
     - Run ``test=stall``, with one process, ``n_sf`` = 1 and one transmission, ``m_axis_tready`` low for 500,000 cycles. One packet and one status for each block, in order, and ``re_ready`` low while held.
   * - DR8
     - The uplink pass-through stages reset with the receiver, so a core reset drops uplink samples of another block's transmission.
     - Moderate
     - No reset on the pass-through stages
     - Every run checks that ``ul_out`` repeats the counting pattern on ``ul_in`` two cycles later, through the core resets of ``test=resets``. The four-state run shows ``ul_out_valid`` known two cycles after ``ul_in_valid``.
   * - DR9
     - The macro rows need about 2950 um of width (5.44 mm2 at 1.6:1), so at P = 1 or 2, or below about 0.92 mm2 of cells, the 56% outline is narrower than the rows. The outline of 5.7 mm2 was also 8% above the 5.3 mm2 estimate without a reason.
     - Moderate
     - The minimum outline and the reason for 5.7 mm2 stated in the plan. Below the minimum the macro arrangement changes at RTL freeze and the utilization rule stays.
     - The outline computed from the synthesized area at RTL freeze with the macros placed. The flow fails on an illegal macro.
   * - DR10
     - South-edge outputs against a north-edge clock root. With 3.0 to 3.7 ns of insertion delay the output paths looked too short.
     - Moderate
     - Budgets count from the mean clock arrival, so the insertion cancels. The port registers of each interface must sit within the sign-off window of that mean.
     - Clock latency of every port register after the clock tree, and the clocks check of sign-off
   * - DR11
     - The SRAMs' half-cycle margin was given as 4.2 ns without uncertainty and setup, and with a 1.15 derate, although the kit's cells slow down by 2.1 from typical to slow.
     - Minor
     - Macro derates of 2.43 late and 0.87 early on the macros' delays and on their setup and hold times, the margin restated as about 3.3 ns (estimate), and no logic between a read pin and its register
     - Timing at ss from the SRAM read pins on the first placed design. The floorplan check finds each read register as the only load of its pin.
   * - DR12
     - The combiner skipped filler positions only. Rate matching must skip every NULL position, including the dummy padding of each sub-block interleaver (28 at K = 2560, where the first value lands on position 163, systematic index 12).
     - Minor
     - Every NULL position skipped, starting from k0 = 2R
     - The model's self-test of its position map against the standard's bit selection at K = 2560 and E = 3040. The combiner's unit test, which checks the bank, word and lane of every value against a bit selection of its own. Run ``test=position_map``, with a full redundancy-version-0 pass at K = 2560 and E = 3040 decoded against the model.
   * - DR13
     - Channel estimates averaged across subframes before the drift is removed. At a residual offset of 50 Hz (18 degrees a subframe) a first-order filter of weight 1/8 lags the channel by 58 degrees with a gain of 0.39, past the 45 degrees at which QPSK bits flip without noise. Subframes without NPDSCH (0, 5 and 9) also skip 14 symbol steps each.
     - Serious
     - The estimator keeps the accumulated phase, advances it by 14 steps for every elapsed subframe from the subframe number and frame parity, and derotates the LS estimates before the filter. The equalizer uses the same phase.
     - Run ``test=drift``, with a 50 Hz offset at high SNR, 64 repetitions and NPDSCH only in subframes 1 to 4 and 6 to 8. The first attempt passes its CRC. The front end's unit test checks the sign of every soft bit against the model.
   * - DR14
     - Each soft value was said to hit the word of the one before it. In the parity part the streams alternate, so hits come two apart, and a value three behind reads at the edge of the first one's write.
     - Minor
     - Forwarding for distances 1, 2 and 3, comparing the word and merging the byte lanes
     - Run ``test=position_map``, whose codeword holds 1,800, 1,676 and 600 same-word pairs at distances 1, 2 and 3, decoded bit-exactly against the model, iterations included. The SRAM models return the inverted old word on a read that meets a write, so a missing forward fails this run. The combiner's unit test with the same pass offered back to back, and a unit test of the read-modify-write with hits in the same lane at every distance.

The review also found the following sound: the cycle budget at P = 1, 2 and 4, the bank capacities, the contention-free banking of reads and delayed writes, the four-cycle read-modify-write, the worst waits in the RE buffer, the CRC over the hard decisions in 80 cycles, the uplink bus's three cycles over its 2.9 mm path, the crossbar legs, and scan shift at 25 MHz with 10 ns port budgets. Two further points went into the plan: the soft-bit scale is fixed relative to the noise estimate so that the 8-bit sums behave as log-likelihood ratios, and the plan records that the requirements' turbo code differs from the standard's NPDSCH code.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 25 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR1
     - The alpha and beta sets wrap independently. Summed as they stand in the extrinsic stage, a sum can be off by 4096. For example two alpha metrics of 2000 and 2100 are held as 2000 and -1996, so every sum that contains the larger one looks 4096 too small, and the extrinsic value comes out with the wrong sign.
     - Serious
     - Each set is taken relative to its own state 0, modulo 4096, outside the recursion loop and sign-extended before the 13-bit sums
     - Run ``test=sizes`` against the model, with saturated soft values that drive both sets through many wraps
   * - SR2
     - An all-zero soft buffer passes its CRC. Every LLR is 0, so every hard decision is 0, and the all-zero block has a CRC-24A remainder of 0. A reception of zeros would deliver a false block.
     - Serious
     - A CRC pass counts only if no LLR of the decision was exactly 0. Otherwise the attempt fails and the process goes on accumulating.
     - Run ``test=second_review``, in which a reception of zero REs must report no pass
   * - SR3
     - Subframe numbers and frame parity identify time only modulo 20 subframes. After a pause of 20 subframes or more the phase advance misses whole multiples of 20 subframes, and the filters go on from a stale phase and channel.
     - Serious
     - A core_clk gap counter also times the gap between subframes. After more than ``GAP_LIMIT`` x 1024 cycles (about ten subframes at the reset value) the phase and channel filters restart from the current subframe's NRS.
     - Run ``test=second_review``, with a gap longer than a small ``GAP_LIMIT`` while the channel turns, after which the block still decodes
   * - SR4
     - A ring reset during a configuration transfer clears the ring's registers while the core may still capture them, because the request is already in the core's synchronizer. The core then receives reset values or a mix of old and reset values.
     - Moderate
     - Each set and the status are sent from holding registers without reset that change only while the handshake is idle. The minimum reset length covers the other side's synchronizer.
     - Run ``test=transfer_resets``, with a ring reset in each cycle of a configuration transfer. The next block uses the old or the new set, never a mix.
   * - SR5
     - A core reset ends a packet without ``m_axis_tlast``. The MAC would join the rest of the cut block to the next one.
     - Moderate
     - ``m_axis_tuser[0]`` marks the first word of every block, and a receiver discards an unfinished block when it arrives
     - Run ``test=packet_resets``, with a core reset at each word of a short packet. The next packet starts with ``m_axis_tuser[0]`` and is complete.

Review of the architecture changes
----------------------------------

Three changes made after the reviews above went through the same kind of review, by a reader who had no part in them and got only the requirements and the plan: the estimator's second-order phase loop, the decoder's shared index sequences with rotation crossbars, and the early end of an attempt's last second half-iteration. The reader worked each case on the plan's own equations. The findings were checked on the model, and each fix went into the model, the RTL and the plan together.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 25 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - AR1
     - One NPDSCH subframe per frame, so ten subframes pass between estimates and no restart comes. Each correction of the slot angle comes back in the next error multiplied by about -d/4 for d elapsed subframes, so at d = 10 the loop rings and at d = 12 it diverges. At 50 Hz and 0 dB, 51% of the channel estimates were more than 45 degrees off.
     - Serious
     - The correction of the slot angle is divided by d, rounded towards zero, by a small divider beside the second rotation pass. At the same case no estimate is more than 45 degrees off.
     - Front-end unit tests with one subframe per frame, with subframes 12 apart under a raised ``GAP_LIMIT``, against the model; the model's self-test ``phase_loop``
   * - AR2
     - At -10 dB with every subframe carrying NPDSCH the loop gains chosen at 8 dB leave 12.8% of the estimates beyond 45 degrees.
     - Moderate
     - From the 63rd subframe after a restart, and while subframes are at most 5 apart, the loop takes half its gains. That leaves 7.1%. Earlier or at wider spacing the lower gains did worse, so the switch waits.
     - Front-end unit test of 100 subframes at -5 dB, which fails when the model's rule changes
   * - AR3
     - At K = 136 and P = 4 each segment ends in a window of two steps, whose acquisition starts unknown although the beta at the segment end is known. The block error rate was 0.114 against 0.049 with the fix at -0.5 dB, about 0.3 dB lost at every K whose last window is short.
     - Moderate
     - The acquisition over a segment's last window starts from the segment-end beta, with no extra cycle
     - Turbo unit tests ``last_window_136`` and ``last_window_264`` at P = 1, 2 and 4, bit-exact against the model, which fail on the old RTL
   * - AR4
     - The plan gave the bank rotation for P = 4 only. At K = 40, P = 2 its formula sent engine 1 to bank 0 or 2 where index 33 lies in bank 3.
     - Moderate
     - The RTL and the model were right. The plan now gives the shift as f1 j W mod K and the rotation as f1 j 4 / P places mod 4.
     - A comparison of the RTL's rotation with the plan's formula at every step of all 188 sizes at P = 1, 2 and 4; turbo unit tests at P = 2 with f1 of 1 and 3 mod 4
   * - AR5
     - The CORDIC gave the angle of a zero vector as about 100 degrees, so one all-zero subframe during tracking moved the phase step and the next subframe's worst estimate was 83 degrees off.
     - Minor
     - The angle of (0, 0) is 0, so a zero error vector leaves theta and the step as they are
     - Front-end unit test with an all-zero subframe in mid-block; the model's self-test ``phase_loop``
   * - AR6
     - The cycle figure of the workload run counts from the rise of ``harq_busy``, so an attempt that waits for the other process's attempt or for the output reads about 20,000 cycles against the limit of 12,000.
     - Minor
     - The workload run measures an attempt that found the decoder idle and the output empty, and says so
     - Run ``test=workload``, which prints the condition with ``FIGURE attempt_cycles``
   * - AR7
     - One NPDSCH subframe per frame at 0 Hz and 0 dB. A step 468 off (about 100 Hz) turns theta by whole turns between subframes ten apart, so the error e cannot see it, and the loop holds it against the slot angle filter, whose weight is 1/256. Runs that start on that branch from the noisy first slot angles stay there, with the symbol phases tilted by up to 23 degrees (13 of 128 model runs at d = 10, 36 of 128 at d = 20 and 50 Hz, 17 of 128 at d = 5 and -5 dB).
     - Moderate
     - A second filter follows the slot angle without the loop's corrections. While d repeats, the step moves by whole turns of theta, ``round(2^23 / d)`` in slot angle units, to the branch nearest that mean. No run locks off at any point of the plan's table, and none got worse.
     - The model's estimator study: its short check in ``make model`` (d = 10 at 0 Hz and d = 20 at 50 Hz, 0 dB, seeds 0 to 15) fails without the branch choice, and its long record gives 128 runs at every point. The front-end bench against the model at d = 10, 0 Hz, 0 dB and at d = 20, 50 Hz, 0 dB, 120 subframes (seeds 0 to 2 and 1, 2, 7): no mismatch, worst phase error from subframe 60 on 24 to 38 degrees against 45 to 71 degrees before. ``make estimator`` at d = 10 and 0 dB, 16 runs each at 0 and 50 Hz: none off the true step. The testbench run ``test=second_review`` with 28 subframes at d = 10, 0 dB and 50 Hz, in which the step moves to a branch both ways.
   * - AR8
     - A process is held while the other's attempt and output run, and its next subframe waits in the RE buffer. The gap counter ran from one processing start to the next, so the wait shortened the measured gap. A pause of 20 subframes in reception could then pass without a restart and leave the filters on a phase that is wrong by the missed multiple of 20 subframes.
     - Moderate
     - The gap runs from arrival to arrival. The RE input stamps every subframe that it takes with the 1024-cycle boundaries since the previous one, the estimator adds the stamps of the subframes it drops and compares the sum with its own stamp added against ``GAP_LIMIT``.
     - The model's self-test ``gap_by_arrival``, which fails when a dropped subframe ends the gap. The front-end bench against the model with process 0 held for 20,000 cycles after job 6 and a pause of 12,000 cycles before subframe 7, under a ``GAP_LIMIT`` of 10 (``--subframes 14 --hold 6 --gap-in 7``): no mismatch, where the RTL before the change missed the restart (9 mismatches). The front-end unit test of a pause past the limit and its counterpart below it. The testbench run ``test=second_review`` with a subframe arriving 16 units after one that waited 12,000 cycles in the RE buffer, under a ``GAP_LIMIT`` of 8, on a turned channel that only a restart decodes. The same run with gaps of 6 or 7 units and of 9 or 10 units under a ``GAP_LIMIT`` of 10, each before a subframe at 0 dB that passes only with the filters kept, and of 11 or 12 units before a turned channel.

The reader found sound: every engine's access in the interleaved half goes to a different bank in every cycle and the backward stepper reproduces the interleaver at every step and window edge; extrinsic reads and delayed writes never meet on one word; the cycle budget at P = 1, 2 and 4 (10,970, 20,570 and 39,770 cycles); the early end of an attempt loses nothing that a later step needs; and the loop in normal operation at 0 and 50 Hz with subframes 0, 5 and 9 skipped, restarts, the 16-bit angle wrap and saturation.

The reader also left two weaknesses open, the false lock of the step at wide spacing and the gap counter that ran from processing starts. Each got a test that failed on the design of that time (``make estimator`` found 3 of 16 runs at 0 Hz, 0 dB and one subframe in ten settled at a step 460 off; the testbench case of a subframe arriving 16 units after one that waited 12,000 cycles in the RE buffer missed the restart). Both were then fixed in the model, the RTL and the plan, and are listed as AR7 and AR8.

Review of the window storage
----------------------------

After route-5 the engine's window storage changed. Commit 1a0b753 replaced the 65-stage delay line with its 32-way tap multiplexer, and the addressed 16-entry alpha store, by register chains that reverse their shift direction every period, and commit 43885b9 describes them in the plan's section Decode schedule. The change went through the same kind of review against the requirements, the plan and the interface document. Each case was worked by hand through the plan and the RTL and then simulated. The decoder's unit testbench ran its 14 cases and six more sizes (K = 40, 64, 120, 248, 376 and 2560) at P = 1, 2 and 4, bit-exact against the model. A simulation outside the repository ran the engine of commit 1a0b753 beside the engine of the frozen RTL (commit 8a10201) on the same random inputs. It compared the branch values, the alpha store reads, the edge metrics and every extrinsic value, hard decision and zero flag in each cycle that a valid flag makes count, over directed cases and 3,000 random runs for each of eight seeds, about 5.0 million extrinsic values in all. It fails when a start clears the direction register (WS5). The costs were measured by synthesis and global placement of one engine alone with the project's synthesis settings, on route-5's database after global routing (commit a58611d), and by counting the bits that change in engine 0 during the unit case ``long_budget`` at P = 4.

.. list-table::
   :header-rows: 1
   :widths: 6 22 46 26

   * - No.
     - Case
     - Finding
     - Outcome
   * - WS1
     - A segment of one window (K = 40 and 120 at P = 4, K = 40 at P = 2)
     - The plan gives three periods, with alpha over the window in the first L slots of period 1 and beta in the last L slots of period 2, starting from the segment-end beta. The RTL runs windows + 2 periods and loads beta for the only window from ``segment_end``. The acquisition over that window gives nothing that is read. They agree.
     - Sound. The unit cases ``short_*`` and ``size_120`` at P = 4 and ``size_40`` at P = 2 pass, and the side-by-side simulation matched one-window runs with L = 10 and 32.
   * - WS2
     - A short last window, L = 2 (K = 136 and 264 at P = 4) and L = 30 (K = 120, 248 and 376 at P = 4)
     - The plan reads step s in slot 31 - s and shifts the chains in every slot, so a window of L steps fills the last L slots and leaves the chains in the same order as a full one. The RTL shifts the branch chains in every engine cycle and the alpha chain at every odd slot, whatever the valid flags say. They agree. W is always even, so L is even and the alpha chain's pairs stay whole. An odd L, which no size gives, would still be served right by the chains, whereas the frozen RTL's store skipped the write of the last pair.
     - Sound. ``last_window_136``, ``last_window_264``, ``size_120``, ``size_248`` and ``size_376`` pass at P = 4, and the side-by-side simulation matched every even L from 2 to 32.
   * - WS3
     - 80 windows at P = 1 (K = 2560), and P = 1, 2 and 4
     - The plan's table gives 39,770, 20,570 and 10,970 cycles for eight iterations at K = 2560. The 7-bit period counter reaches 81 and the direction register turns 82 times in a half-iteration. They agree, and the counts are those of the frozen RTL.
     - Sound. ``long_budget`` gives the three counts at P = 1, 2 and 4, and the side-by-side simulation matched 80-window runs.
   * - WS4
     - Two half-iterations back to back
     - The decoder starts a half every 32 x windows + 81 cycles and the engine runs for 32 x (windows + 2) + 2 of them, so 15 cycles lie between its runs. In those the branch chains go on shifting in the last direction and the alpha chain stands. A run starts with whatever direction the register holds, as the plan says. That is safe because the first period of a run writes all 32 stages of the first chain before any is read, and the next two periods do the same for the second chain and the alpha chain.
     - Sound. Every unit case has back-to-back halves, and the side-by-side simulation matched at the decoder's spacing with both values of the direction at a start.
   * - WS5
     - A start while a run is still draining
     - Within an attempt the decoder never does this. An attempt's early end freezes the engines in mid-run, and the next attempt opens their gate about 45 cycles before its first start, so the old run resumes and that start cuts it. The plan keeps the direction through a start, and the delayed copies ``chain_down_d`` carry it to the steps still in the pipeline. With the direction cleared at a start instead, the side-by-side simulation fails on the last odd step of a cut run, whose recomputed alpha takes the next branch value one cycle after the start. Those outputs are never written, so the decoder's unit cases pass either way.
     - Sound. The second attempt of every unit case starts after such a cut, and the side-by-side simulation matched with a start in each of the last 70 cycles of a run.
   * - WS6
     - A start after a long idle gap with the engine's clock gated
     - The gate stops every register of the engine, the direction and its delayed copies included, and the first periods of the next run refill the chains. The plan asks for nothing more.
     - Sound. The side-by-side simulation matched after 100,000 gated cycles, and after gaps of up to 3,000 cycles opened at random points of a run.
   * - WS7
     - Reset in the middle of a run
     - A core reset clears the counters, the valid flags and the direction register, and leaves the chains and the delayed copies as they were. Nothing reads them before the next run has refilled them.
     - Sound. The side-by-side simulation matched with resets of 1 to 4 cycles at random points of a run and a start in the first cycles after release.
   * - WS8
     - Scan shift, ``test_mode`` and a random start state
     - The chain registers become scan registers, as the delay line and the store did, so their selectors are bypassed while ``scan_en`` is high. After a scan load, taken as a random start state with no reset, the first start refills every chain before it is read. ``test_mode`` opens the engine's gate and the chains then shift while idle, which nothing reads. The delayed copies have no reset and stay unknown in a four-state run until the engine's clock first runs. They select data only, and an attempt gives them a value about 45 cycles before it reads a chain.
     - Sound in RTL simulation from random start states (six of the eight seeds) and with ``test_mode`` raised while idle. Not run: the scan shift simulation and the four-state run on a netlist of the changed RTL, which wait for its next layout.
   * - WS9
     - The extrinsic values of the first and last step of each window, ``alpha_end`` and ``beta_start``
     - These are the steps at the chain ends. The last step of a window reads the alpha pair that entered last and step 0 the pair that entered first, each with the direction of its own period. ``alpha_end`` is taken in slot L - 1 of the last alpha period and ``beta_start`` in slot 31 of period 2, for each half separately, as the plan says. They agree.
     - Sound. The unit cases compare every extrinsic value of every half with the model, including the halves that use the neighbours' edge metrics at P = 2 and 4. The side-by-side simulation compared both halves' ``alpha_end`` and ``beta_start`` after every run.
   * - WS10
     - The plan's description of the chains
     - The plan says that values entering at one end during a period "leave at the other end in reverse order". They leave at the same end. In an upward period a value enters at stage 0 while the reads take stage 31, and in the next period it leaves from stage 0, which is what reverses the order. The engine's comment says the same as the plan. The word chain also names the 16 scan chains in the same document.
     - Open, minor. Correct the sentence in the plan and the engine's comment, and give the structures a name that scan does not use, for example reversing shift registers.
   * - WS11
     - Cell area against the frozen outline
     - The plan gives 90,632 cells against 86,128, about 0.05 mm2 more. Synthesis of one engine alone agrees, with 12,368 and 13,648 cells and 0.168 and 0.181 mm2 before and after. The plan does not say what that does to the outline frozen at 55.85%. After scan substitution the cells take about 1.291 mm2, so utilization becomes about 58.1%, and the middle band, which read 67.6% at global placement against its limit of 65%, would read about 70% if the added area lands there. The buffers of the controls in WS12 come on top, because synthesis leaves them to layout. The section Outline still gives 1.241 mm2 and 55.85%.
     - Open, moderate. State the new utilization and the expected band density in the plan, and record both from the next placement.
   * - WS12
     - Controls broadcast to every chain bit
     - The plan says that every chain register takes a neighbour through a 2:1 selector, so its wires stay between neighbours. That holds for the data but not for the selects and the enable. In the synthesized engine ``slot_odd_d[2]`` drives the enable pins of all 1,344 alpha-chain registers, ``chain_down_d[2]`` drives 2,856 select pins of the alpha chain and its read selector in both polarities, and ``chain_down_d[0]`` and ``chain_down_d[1]`` drive 1,123 each. That is about 6,450 pins from four registers in each engine, where the largest control net of the frozen engine had 118. In global placement of one engine alone ``slot_odd_d[2]`` spans 909 um of half-perimeter. It changes in every cycle, like a clock at half the frequency, on a load of about 5 pF (estimate), and its tree must meet the 0.75 ns slew limit.
     - Open, moderate. State these nets, their buffer trees and their cost in the plan. A copy of the two control registers for each group of entries would keep them local, and a clock gate on the alpha chain in place of its enable would also save its clock power in every other cycle.
   * - WS13
     - Power of the shifting
     - The alpha chain moves 1,344 bits at every odd slot where the store wrote 84. In engine 0 during the two attempts of ``long_budget`` at P = 4 (21,940 engine cycles) the alpha storage changed 407,597 bits with the frozen RTL and 6,421,191 with the chains, 18.6 against 292.7 a cycle. The branch chains change as many bits as the delay line did (485 against 491 a cycle), but each change now passes a selector. With the kit's typical Liberty that is about 1.7 mW for the alpha chain, 1.0 mW for the selectors of the branch chains and 1.0 mW for the ``slot_odd_d[2]`` tree in each engine while it decodes, about 14 mW for four engines (estimate, with wires taken at 0.2 fF/um). The route-5 workload drew 203.6 mW in all. The requirements set no power figure, and the engines' clock gates still stop the chains between attempts, so the rule on idle units holds. The plan states none of this cost.
     - Open, minor. Give the cost in the plan and measure the workload's power again on the next layout.
   * - WS14
     - The plan's reason for the change
     - The plan says that the multiplexers gathered wires from all over an engine, and cites route-5's 5 um of half-perimeter wire for each um2 of engine cells. The same record gives 4.9 to 6.0 um/um2 for every unit, the estimator, the soft buffer and the hard-decision buffer included, so it does not single out the engines or their storage. On route-5's database the storage of each engine, with its multiplexers, decode and repair buffers, takes 0.37 to 0.41 m of half-perimeter (1.54 m of the 9.46 m in all), which is 3.7 to 4.1 um/um2 of its own cells and below the 5.0 to 5.2 of the engines as a whole. In global placement of one engine alone at 45%, 60% and 70% utilization the storage nets take 0.075 to 0.079 m with the frozen RTL and 0.072 to 0.077 m with the chains, so the chains save no more than about 5% of that wire while they add 0.0127 mm2 of cells to each engine. On route-5 each engine's storage registers spread over 700 to 900 um of the band (340 to 590 um from their centre on average), and those of engine 1 lie east of the die's centre, where the plan puts engines 2 and 3. That spread looks like the larger part of the wire.
     - Open, serious. The plan should treat the reason as unproven until a placement of the full design with route-5's settings shows the saving, and compare it with holding each engine to its part of the band. If the saving does not appear, the change should be taken back, since it adds density to a band that is already over its limit.

Not run for this review: a layout or sign-off of the changed RTL, its equivalence, mutant and coverage runs, and the gate-level scan shift and four-state simulations. The power figures rest on toggle counts and the typical Liberty and are estimates. The side-by-side testbench and the scripts that measured the wire are not kept in the repository.

After the review the open rows were taken up as follows. WS10: the plan now says that a window leaves by the end it entered; the RTL comment keeps the old wording, since the RTL is frozen at commit 2c2af94. WS11: runs/rtl_freeze.rst gives the new cell area, 58.6% of the free core by the plan's definition, and the middle band reads 73.5% at global placement on route-6. WS12: the layout buffers the broadcast controls; their wire is inside the storage's figures of runs/route_6.rst. WS13: the workload's power on route-6 is 198.6 mW (estimate) against 203.6 mW on route-5, a different layout, so the store's share is not measured apart. WS14: a placement of the full design with the same scan order and placement settings gave 6.88 m of placed half-perimeter wire and 43,300 tracks of global-route overflow with the chains, against 7.16 m and 52,510 without (runs/route_6.rst, grt-s1 and grt-s0), so the change is kept.
