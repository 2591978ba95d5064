# Name, master and area of every standard cell of a saved stage, for
# scripts/cell_growth.py

read_db $::env(NRX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(NRX_CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  puts $out [format "%s %s %.4f" [$inst getName] [$master getName] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
}
close $out
