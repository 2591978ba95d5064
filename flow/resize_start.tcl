# After the main global placement and before the first repair: the scan
# chains stitched by the final places, then the core reset's buffer tree.
# Stitched before the main placement, the chains pulled each flop towards
# the order of the first placement and added 1.36 m of half-perimeter wire
# to the 9.7 m of the design (runs/route_6.rst).
# The channel blockages steer global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
