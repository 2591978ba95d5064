# Partial placement blockages over the narrow channels between macros and
# along the die edges. Global placement otherwise fills them to its target
# density with engine logic, whose wires then crowd the channel mouths:
# route-6's global-route overflow sat in the end strips, the stack gaps and
# the north row's middle gap (runs/route_6.rst). Cells there stay at the
# density given, and the port and macro registers fixed in them stay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_width [expr {150 * $dbu}]
set channel_density 40

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free distance from a macro side to the next macro or the core edge, over
# the span of that side
proc reach {boxes x0 y0 x1 y1 side limit} {
  set distance $limit
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    switch $side {
      west  { if {$oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0} { set distance [expr {min($distance, $x0 - $ox1)}] } }
      east  { if {$oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1} { set distance [expr {min($distance, $ox0 - $x1)}] } }
      south { if {$ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} { set distance [expr {min($distance, $y0 - $oy1)}] } }
      north { if {$ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1} { set distance [expr {min($distance, $oy0 - $y1)}] } }
    }
  }
  return $distance
}

set count 0
foreach macro $boxes {
  lassign $macro x0 y0 x1 y1
  set edges [dict create \
    west  [expr {$x0 - [$core xMin]}] east  [expr {[$core xMax] - $x1}] \
    south [expr {$y0 - [$core yMin]}] north [expr {[$core yMax] - $y1}]]
  foreach side {west east south north} {
    set distance [reach $boxes $x0 $y0 $x1 $y1 $side [dict get $edges $side]]
    if {$distance <= 0 || $distance > $channel_width} continue
    switch $side {
      west  { set area [list [expr {$x0 - $distance}] $y0 $x0 $y1] }
      east  { set area [list $x1 $y0 [expr {$x1 + $distance}] $y1] }
      south { set area [list $x0 [expr {$y0 - $distance}] $x1 $y0] }
      north { set area [list $x0 $y1 $x1 [expr {$y1 + $distance}]] }
    }
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setMaxDensity $channel_density
    incr count
  }
}
utl::info FLW 961 "$count channel blockages at $channel_density% density, channels up to [expr {$channel_width / $dbu}] um"
