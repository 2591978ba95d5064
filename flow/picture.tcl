# Picture of a routed DEF for the README, wires and macros as the layout viewer draws them
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef build/flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_def $::env(NRX_DEF)

save_image -resolution 4 $::env(NRX_PNG)
