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

# Port buffers that the timing-driven placement's own resizing took away:
# sign-off asks for a buffer between every port and the logic. A port net
# whose loads or driver are not all buffers gets one again, beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set restored {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || $name in {core_clk ring_clk}} continue
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {![llength $cells]} continue
  set bare [lsearch -all -inline -not -regexp $cells {__(clk)?buf_[0-9]+$}]
  if {![llength $bare]} continue
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net
  lappend restored $name
}
utl::info FLW 971 "[llength $restored] port buffers restored: $restored"
