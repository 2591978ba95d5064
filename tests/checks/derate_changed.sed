# The early derate of the 1024x8 SRAM moves from 0.87 to 0.90
s|^\(set_timing_derate -early\) 0\.87 \(-cell_delay \[get_lib_cells \*/sky130_sram_1kbyte_1rw1r_8x1024_8\]\)$|\1 0.90 \2|
