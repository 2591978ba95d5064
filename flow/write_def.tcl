# DEF of a saved stage, for the checks that read DEF
read_db $::env(NRX_ODB)
write_def $::env(NRX_DEF)
