# Rows cut by the keep-out blockages of the floorplan (flow/floorplan.tcl):
# 15 um round every macro, less on the faces of the south gaps, whose rows
# stay. The tap step then finds no macro to cut round and places the well
# taps.
set block [ord::get_db_block]
set holes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $holes]} {
  utl::error FLW 941 "no keep-out blockage to cut the rows by"
}
set cut 0
set pieces_made 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hy0 >= $y1 || $hy1 <= $y0} continue
    set left {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$hx0 >= $sx1 || $hx1 <= $sx0} { lappend left $span; continue }
      if {$hx0 > $sx0} { lappend left [list $sx0 $hx0] }
      if {$hx1 < $sx1} { lappend left [list $hx1 $sx1] }
    }
    set spans $left
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  incr cut
  set piece 0
  foreach span $spans {
    lassign $span sx0 sx1
    set first [expr {$origin_x + (($sx0 - $origin_x + $width - 1) / $width) * $width}]
    set sites [expr {($sx1 - $first) / $width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$piece $site $first $origin_y $orient $direction $sites $width
    incr piece
    incr pieces_made
  }
}
utl::info FLW 942 "$cut rows cut by [llength $holes] keep-out blockages into $pieces_made pieces"

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 0 -halo_width_y 0
