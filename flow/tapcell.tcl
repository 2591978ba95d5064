# Rows cut round every macro and its 15 um keep-out, then well taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 15 -halo_width_y 15
