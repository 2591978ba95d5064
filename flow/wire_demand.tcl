# Cell area by kind and the bounding box of every signal net of a saved
# stage, for scripts/wire_demand.py

read_db $::env(NRX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells: kind (master without its drive strength, hold cells apart), area,
# centre and name
set cells [open $::env(NRX_CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
  regsub {_[0-9]+$} $kind {} kind
  if {[string match *hold* [$inst getName]]} { set kind hold:$kind }
  set box [$inst getBBox]
  puts $cells [format "%s %.4f %.2f %.2f %s" $kind [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
}
close $cells

# Nets: pin count and the box of the cell centres and ports
set nets [open $::env(NRX_NETS) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $nets [format "%d %.3f %.3f %.3f %.3f %s" [llength $xs] \
    [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $ys 0]) / $dbu}] \
    [expr {double([lindex $xs end]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}] [$net getName]]
}
close $nets
