# Verilog netlist of a placed or routed DEF, for the gate-level checks.
# NRX_DEF and NRX_NETLIST name the input and the output.

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_lef $kit/sky130_sram_macros/lef/$macro.lef
}
read_def $::env(NRX_DEF)

# Fill, tap and decap cells have no function in simulation
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fakediode_* sky130_fd_sc_hd__diode_*} $::env(NRX_NETLIST)
