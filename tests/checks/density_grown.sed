# Every scan flop of the two commonest masters four sizes up, so that the
# middle band's density at global placement rises well above its pending figure
s/ sky130_fd_sc_hd__sdfxtp_1 / sky130_fd_sc_hd__sdfxtp_4 /
s/ sky130_fd_sc_hd__sedfxtp_1 / sky130_fd_sc_hd__sedfxtp_4 /
