# Macro placement of nrx: two rows of soft banks, the RE buffer and the
# extrinsic banks between them, each macro found by its master and path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Floorplan dimensions in microns
set edge_strip 35.0
set row_gap 58.0
set corridor 80.0
set south_channel 80.0
set keep_out 15.0
set column_clearance 40.0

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
# process 1 mirrored along the south edge
set row_width [expr {4 * $soft_width + 3 * $row_gap}]
set row_x [expr {($die_width - $row_width) / 2}]
set north_top [macro_y [expr {$die_height - $edge_strip}]]
set north_y [expr {$north_top - $soft_height}]
set south_y [expr {[macro_y [expr {$edge_strip + $soft_height + 6.9}]] - $soft_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [site_x [expr {$row_x + $bank * ($soft_width + $row_gap)}]]
  place_sram $soft_bank(0,$bank) $x $north_y R0
  place_sram $soft_bank(1,$bank) $x $south_y MX
}

# RE buffer: centred below the corridor, writes facing the RE input in the
# north row's middle gap and reads facing the estimator and equalizer
set re_top [macro_y [expr {$north_y - $corridor - $keep_out}]]
set re_x [site_x [expr {($die_width - $soft_width) / 2}]]
place_sram $re_buffer $re_x [expr {$re_top - $soft_height}] MX

# Extrinsic banks: one per engine stripe above the south row's channel, the
# inner two moved outward to clear the RE buffer's column
set extr_top [macro_y [expr {$south_y + $soft_height + $south_channel + $extr_height}]]
set stripe [expr {$die_width / 4}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {($bank + 0.5) * $stripe - $extr_width / 2}]
  if {$bank == 1} {
    set x [expr {min($x, $re_x - $column_clearance - $extr_width)}]
  } elseif {$bank == 2} {
    set x [expr {max($x, $re_x + $soft_width + $column_clearance)}]
  }
  place_sram $extr_bank($bank) [site_x $x] [expr {$extr_top - $extr_height}] R0
}

# Keep-out ring round every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set ring [expr {round($keep_out * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
    [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
}
