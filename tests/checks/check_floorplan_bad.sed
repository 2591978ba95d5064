# Damage for the floorplan check: process 0's bank 0 turned to MX, and
# re_valid moved to the south edge
/g_[a-z]*\\\[0\\\]\.g_bank\\\[0\\\]\..*u_macro sky130_sram_2kbyte_1rw1r_32x512_8/ s/ N ;$/ FS ;/
/^    - re_valid + NET/,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 243 )/
