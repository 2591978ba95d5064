# Registers with planned places stay where detailed placement put them.
# Timing repair after placement relocates registers, and once moved a read
# register away from its macro. The SRAM input nets are open to repair
# again, which may now buffer their scan branches; read nets stay kept.

source [file join [file dirname [info script]] placed_registers.tcl]
set block [ord::get_db_block]

set locked 0
foreach pair [sram_pin_registers $block] {
  lassign $pair pin register_pin
  [$register_pin getInst] setPlacementStatus LOCKED
  if {![regexp {^dout} [[$pin getMTerm] getName]]} { [$pin getNet] setDoNotTouch 0 }
  incr locked
}
foreach pair [concat [uplink_registers $block] [reset_sync_registers $block]] {
  [lindex $pair 1] setPlacementStatus LOCKED
  incr locked
}
utl::info FLW 933 "$locked registers locked in place"
