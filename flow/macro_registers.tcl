# SRAM pin nets, after the macros are fixed. The net between each macro pin
# and its register is kept from repair until the register stands beside the
# pin after detailed placement; read nets stay kept for good. Read data
# leaves half a cycle after the falling edge, so a read register can afford
# neither a long wire nor a buffer (design review DR11).

source [file join [file dirname [info script]] placed_registers.tcl]
set block [ord::get_db_block]

# The macro placer soft-blocks halos and channels round the fixed macros.
# The keep-out rings are hard blockages of the floorplan already, and the
# channels must stay open for cells, so its soft blockages go.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

set kept 0
foreach pair [sram_pin_registers $block] {
  [[lindex $pair 0] getNet] setDoNotTouch 1
  incr kept
}
utl::info FLW 931 "$kept SRAM pin nets kept from repair"
