# Verilog netlist of a saved stage, for the equivalence check
read_db $::env(NRX_ODB)
write_verilog $::env(NRX_NETLIST)
