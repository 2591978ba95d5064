# LEF abstract of the routed nrx for the modem top
read_db $::env(NRX_ODB)
write_abstract_lef {*}$::env(NRX_ABSTRACT_ARGS) $::env(NRX_LEF)
