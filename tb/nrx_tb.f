// Sources of the top-level testbench, from the project's root
+define+FUNCTIONAL
+define+UNIT_DELAY=
--timescale 1ns/1ps
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-y rtl
+libext+.sv
rtl/nrx_pkg.sv
rtl/nrx.sv
tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v
tb/nrx_tb.sv
