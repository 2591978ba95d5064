# Electrical environment, long-life derates and crossings shared by func and shift

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Cell and net derates of the long-life grade
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -early 0.92 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# The SRAMs have a typical view only (tt_025C_1v80). Late, the kit's cells
# slow by about 2.1 from tt_025C_1v80 to ss_100C_1v60, and the macros take
# that ratio with the 10% that a typical-only view needs and the 5% aging
# term: 2.1 x 1.10 x 1.05, about 2.43. Early, the 10% and the 3% aging term:
# 0.90 x 0.97, about 0.87. Their setup and hold times take the same factors,
# as differences of the macro's own delays: the setup time grows by 2.43 at
# the late corner, and the hold time, which is negative, moves towards zero.
set_timing_derate -late 2.43 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 2.43 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -early 0.87 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.87 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late 2.43 -cell_check [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 2.43 -cell_check [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -early 0.87 -cell_check [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.87 -cell_check [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# Transition limits
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]

# The SRAMs' Liberty puts 0.04 ns on their address and mask pins, which no
# cell meets. SDC cannot set a limit on a pin, so the layout reads a copy of
# the macros' Liberty that holds those pins to 0.5 ns, the macro's default
# for its other inputs. The wrappers drive them from registers beside the
# macro.

# Configuration and status cross between the two asynchronous clocks by
# four-phase handshakes whose data stays stable while the request crosses.
# Every such path is bounded to one core period, without clock latency, and
# has no hold check.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
