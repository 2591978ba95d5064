# The SRAM derates as they stood before the grade's variation term: 2.2 late
# on their delays, and no derate on their setup and hold times
s|^\(set_timing_derate -late\) 2\.43 \(-cell_delay \[get_lib_cells \*/sky130_sram_\)|\1 2.2 \2|
/^set_timing_derate .*-cell_check \[get_lib_cells \*\/sky130_sram_/d
