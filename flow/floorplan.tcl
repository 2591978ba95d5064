# Macro placement of nrx: two rows of soft banks along the north and south
# edges, the extrinsic banks stacked at the west and east ends of the band
# between them, and the RE buffer alone at the centre below the corridor.
# Each macro is found by its master and path.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Floorplan dimensions in microns
set edge_strip 35.0
set end_strip 45.0
set keep_out 15.0
set gap_keep_out 5.0
set stack_gap 40.0
set south_gap 36.0
set re_corridor 250.0

# Macros by master; a soft bank's path holds its process and bank indices,
# an extrinsic bank's path its bank index
set soft_master sky130_sram_2kbyte_1rw1r_32x512_8
set extr_master sky130_sram_1kbyte_1rw1r_8x1024_8
set re_buffer ""
array set soft_bank {}
array set extr_bank {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set index [regexp -all -inline {\d+(?=\\?\])} $name]
  if {$master eq $soft_master && [string match *re_ram* $name]} {
    set re_buffer $inst
  } elseif {$master eq $soft_master && [llength $index] == 2} {
    set soft_bank([join $index ,]) $inst
  } elseif {$master eq $extr_master && [llength $index] == 1} {
    set extr_bank($index) $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 901 "macro $name of $master fits no place in the floorplan"
  }
}
if {$re_buffer eq "" || [array size soft_bank] != 8 || [array size extr_bank] != 4} {
  utl::error FLW 902 "expected the RE buffer, 8 soft banks and 4 extrinsic banks, found\
    [expr {$re_buffer ne ""}], [array size soft_bank] and [array size extr_bank]"
}

# Sizes from the masters
set soft_width [expr {double([[$re_buffer getMaster] getWidth]) / $dbu}]
set soft_height [expr {double([[$re_buffer getMaster] getHeight]) / $dbu}]
set extr_width [expr {double([[$extr_bank(0) getMaster] getWidth]) / $dbu}]
set extr_height [expr {double([[$extr_bank(0) getMaster] getHeight]) / $dbu}]

# SRAM tops sit 0.8 um above a multiple of 6.9 um, where their met4 pins
# were seen to route; x stays on the site grid.
proc macro_y {top} {
  expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}
}
proc site_x {x} {
  expr {round($x / 0.46) * 0.46}
}
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[$inst getName] at ($x, $y) $orient"
}

# Soft banks: process 0 along the north edge with port 0 facing south,
# process 1 mirrored along the south edge. The row ends keep an end strip
# for the side pins, and the three gaps share the rest of the width.
set row_gap [expr {($die_width - 4 * $soft_width - 2 * $end_strip) / 3}]
set north_top [macro_y [expr {$die_height - $edge_strip}]]
set north_y [expr {$north_top - $soft_height}]
set south_top [macro_y [expr {$edge_strip + $soft_height + 6.9}]]
set south_y [expr {$south_top - $soft_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [site_x [expr {$end_strip + $bank * ($soft_width + $row_gap)}]]
  place_sram $soft_bank(0,$bank) $x $north_y R0
  place_sram $soft_bank(1,$bank) $x $south_y MX
}
utl::info FLW 904 "row gaps of [format %.1f $row_gap] um"

# Extrinsic banks: engines 0 and 1 take the west stack, 2 and 3 the east
# one. In each stack both port-0 faces look into the gap between the banks,
# and the port-1 faces look north into the corridor and south at the row.
set lower_top [macro_y [expr {$south_top + $south_gap + $extr_height}]]
set upper_top [macro_y [expr {$lower_top + $stack_gap + $extr_height}]]
set west_x [site_x $end_strip]
set east_x [site_x [expr {$die_width - $end_strip - $extr_width}]]
place_sram $extr_bank(0) $west_x [expr {$upper_top - $extr_height}] R0
place_sram $extr_bank(1) $west_x [expr {$lower_top - $extr_height}] MX
place_sram $extr_bank(3) $east_x [expr {$upper_top - $extr_height}] MY
place_sram $extr_bank(2) $east_x [expr {$lower_top - $extr_height}] R180
utl::info FLW 905 "corridor of [format %.1f [expr {$north_y - $upper_top}]] um above the stacks"

# RE buffer: centred below the corridor, writes facing the RE input in the
# north row's middle gap and reads facing the estimator and equalizer
set re_top [macro_y [expr {$north_y - $re_corridor}]]
set re_x [site_x [expr {($die_width - $soft_width) / 2}]]
place_sram $re_buffer $re_x [expr {$re_top - $soft_height}] MX

# Keep-out ring round every macro, as hard placement blockages, which the
# tap step also cuts the rows by. Under each lower extrinsic bank the south
# gap holds the pin registers of both faces that look into it, read
# registers among them, which can afford no long wire (design review DR11):
# there the two facing rings are narrowed to gap_keep_out, so that the gap
# keeps rows between them.
proc box_minus {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $box] }
  set pieces {}
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  set my0 [expr {max($y0, $hy0)}]
  set my1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} { lappend pieces [list $x0 $my0 $hx0 $my1] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $my0 $x1 $my1] }
  return $pieces
}
set ring [expr {round($keep_out * $dbu)}]
set gap_ring [expr {round($gap_keep_out * $dbu)}]
source [file join [file dirname [info script]] placed_registers.tcl]
set windows [south_gap_windows $block $ring $gap_ring]
set rings 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set pieces [list [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
    [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]]
  foreach window $windows {
    set cut {}
    foreach piece $pieces { lappend cut {*}[box_minus $piece $window] }
    set pieces $cut
  }
  foreach piece $pieces {
    odb::dbBlockage_create $block {*}$piece
    incr rings
  }
}
foreach window $windows {
  lassign $window x0 y0 x1 y1
  utl::info FLW 906 "south gap rows from y [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um,\
    x [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um"
}
utl::info FLW 907 "$rings keep-out blockages"
