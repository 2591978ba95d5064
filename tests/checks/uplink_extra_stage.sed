# A third register stage in front of the first one of ul_in_valid
/^  input core_clk;$/a\
  wire ul_valid_extra;
s/\.D(ul_in_valid)/.D(ul_valid_extra)/
/^endmodule$/i\
  sky130_fd_sc_hd__dfxtp_1 ul_valid_extra_stage (\
    .CLK(core_clk),\
    .D(ul_in_valid),\
    .Q(ul_valid_extra)\
  );
