# Routed netlist of nrx, with and without supply pins

read_db $::env(NRX_ODB)

# Fill and tap cells have no signal pins, so the netlist for timing and
# simulation leaves them out; the one for LVS keeps every cell
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NRX_NETLIST)
write_verilog -include_pwr_gnd $::env(NRX_NETLIST_PG)
