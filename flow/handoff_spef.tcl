# Parasitics of the routed nrx at one extraction corner (NRX_RULES)

read_db $::env(NRX_ODB)

# The platform's technology LEF has no via resistance, so each cut layer
# takes the one of the kit's own technology LEF
set cut_layer ""
set tech_lef [open $::env(NRX_TECH_LEF)]
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set cut_layer ""
  } elseif {[regexp {^\s+TYPE CUT} $line]} {
    set cut_layer $name
  } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
    puts "via resistance $cut_layer $ohms"
    set cut_layer ""
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(NRX_RULES) {*}$::env(NRX_EXTRACT_ARGS)
write_spef $::env(NRX_SPEF)
