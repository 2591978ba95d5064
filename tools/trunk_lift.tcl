# Clock trunk lifting, the last step of the trunk repair, after the widening
# (tools/trunk_widen.tcl). What the repair and the widening leave off the
# rule are short met1 and met2 wires at the cells' pins: the router drops
# from the double-width trunk a little outside the pin's reach and runs the
# rest on met2, or links two neighbouring cells' pins on met1 or met2 alone.
# Each such wire is lifted onto met3 (met4 for a vertical one, as a second
# choice) at the trunk's double width, with a via stack at each end; where
# one end is at the pin, only the part outside the pin's reach is lifted
# and the via stack stands just inside it. Where two wires make an L from
# the trunk's via to the pin, the trunk goes round the other corner
# instead. Each lift is tried with the new segment running on past its ends
# by half its width, as the router writes it, and stopping at them, where
# a supply via stack stands close. A lift is kept only if the router's
# check of the whole layout finds no more violations than before and the
# trunk wire off the rule (scripts/trunk_pieces.py, the trunk report's own
# rule) goes down; the first such candidate of a piece is kept.
#
# On the layout of commit fc6006a this lifted 3 of the 7 pieces (7.2 ->
# 4.0 um, runs/closure_6.rst), and with the via stacks also moved towards
# the other end within the pin's reach, the link from a useful-skew delay
# cell to the buffer beside it as well (4.0 -> 3.1 um). The other such link
# runs under the buffer's own output trunk on met3 and a VSS stripe of the
# grid on met4. Routing those signal nets again round a lift was tried there and
# taken out: the router rewrote trunk wire nearby, 98 um off the rule
# after each of three trials.
#
# Last, a single-width piece on met3 or met4 that the widening left, where
# a supply via stack stands within a double width's spacing, is drawn again
# with its short branch at double width along another way between the same
# two longer wires, kept on the same terms.
#
# Uses the trunk repair's procedures and figures (find_trunk_pieces,
# router_violations, trunk_work, trunk_best) and the widening's
# (trunk_wire_steps, trunk_write_wire).

# A wire's steps as groups of one segment, one via or one patch each, the
# form the router writes: {kind layer rule points via rect steps}
proc lift_groups {steps} {
  set groups {}
  set group {}
  foreach step $steps {
    if {[lindex $step 0] in {junction short vwire}} {
      return {}
    }
    if {[lindex $step 0] eq "path"} {
      if {[llength $group]} { lappend groups [lift_group $group] }
      set group [list $step]
    } else {
      lappend group $step
    }
  }
  if {[llength $group]} { lappend groups [lift_group $group] }
  return $groups
}

proc lift_group {steps} {
  set layer [[lindex $steps 0 1] getName]
  set rule {}
  set points {}
  set via {}
  set rect {}
  foreach step [lrange $steps 1 end] {
    switch [lindex $step 0] {
      rule { set rule [lindex $step 1] }
      point { lappend points [lrange $step 2 3] }
      point_ext { lappend points [lrange $step 2 3] }
      tech_via { set via [lindex $step 2] }
      via { set via [lindex $step 2] }
      rect { set rect [lrange $step 1 4] }
    }
  }
  if {$via ne ""} {
    set kind via
  } elseif {$rect ne ""} {
    set kind patch
  } elseif {[llength $points] == 2} {
    set kind segment
  } else {
    set kind other
  }
  return [dict create kind $kind layer $layer rule $rule points $points via $via steps $steps]
}

# New groups: a segment on a layer, with the net's double-width rule if
# asked, and a via from its lower layer at a point
set ::lift_serial 0
proc lift_segment {layer a b ndr {ends {}}} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set steps [list [list path $tech_layer ROUTED]]
  set rule {}
  if {$ndr ne ""} {
    set rule [$ndr getLayerRule $tech_layer]
    lappend steps [list rule $rule]
  }
  # ends 0: the segment stops at its end points, where the vias' own pads
  # cover the metal, instead of running on by half its width
  if {$ends eq "0"} {
    lappend steps [list point_ext lift[incr ::lift_serial] {*}$a 0] [list point_ext lift[incr ::lift_serial] {*}$b 0]
  } else {
    lappend steps [list point lift[incr ::lift_serial] {*}$a] [list point lift[incr ::lift_serial] {*}$b]
  }
  return [dict create kind segment layer $layer rule $rule points [list $a $b] via {} steps $steps]
}

proc lift_via {name point} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 973 "trunk lifting: no via $name in the technology"
  }
  set layer [[$via getBottomLayer] getName]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set steps [list [list path $tech_layer ROUTED] [list point lift[incr ::lift_serial] {*}$point] \
               [list tech_via lift[incr ::lift_serial] $via]]
  return [dict create kind via layer $layer rule {} points [list $point] via $via steps $steps]
}

set ::lift_layers {li1 met1 met2 met3 met4}
set ::lift_vias {met1 M1M2_PR met2 M2M3_PR met3 M3M4_PR}

proc lift_on {point a b} {
  lassign $point x y
  lassign $a ax ay
  lassign $b bx by
  expr {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)}
}

# Shapes of a group that touch a layer at a point
proc lift_touches {group layer point} {
  if {[dict get $group kind] eq "segment"} {
    return [expr {[dict get $group layer] eq $layer && [lift_on $point {*}[dict get $group points]]}]
  }
  if {[dict get $group kind] eq "via"} {
    if {[lindex [dict get $group points] 0] ne $point} { return 0 }
    set via [dict get $group via]
    return [expr {[[$via getBottomLayer] getName] eq $layer || [[$via getTopLayer] getName] eq $layer}]
  }
  return 0
}

# Via stack from a layer up to another at a point, leaving out vias that
# the wire already has there
proc lift_stack {groups from to point} {
  set added {}
  for {set level [lsearch $::lift_layers $from]} {$level < [lsearch $::lift_layers $to]} {incr level} {
    set layer [lindex $::lift_layers $level]
    set name [dict get $::lift_vias $layer]
    set found 0
    foreach group [concat $groups $added] {
      if {[dict get $group kind] eq "via" && [lindex [dict get $group points] 0] eq $point
          && [[[dict get $group via] getBottomLayer] getName] eq $layer} {
        set found 1
      }
    }
    if {!$found} { lappend added [lift_via $name $point] }
  }
  return $added
}

# Vias left with nothing on one side, and patches with nothing under them,
# taken out until none is left
proc lift_prune {groups} {
  while {1} {
    set kept {}
    set dropped 0
    set count [llength $groups]
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      set kind [dict get $group kind]
      set point [lindex [dict get $group points] 0]
      if {$kind eq "via" && [[[dict get $group via] getBottomLayer] getName] ne "li1"} {
        set via [dict get $group via]
        set sides {}
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          set touched 0
          for {set other 0} {$other < $count} {incr other} {
            if {$other != $index && [lift_touches [lindex $groups $other] $layer $point]} { set touched 1 }
          }
          lappend sides $touched
        }
        if {0 in $sides} { incr dropped; continue }
      } elseif {$kind eq "patch"} {
        set touched 0
        for {set other 0} {$other < $count} {incr other} {
          if {$other != $index && [lift_touches [lindex $groups $other] [dict get $group layer] $point]} {
            set touched 1
          }
        }
        if {!$touched} { incr dropped; continue }
      }
      lappend kept $group
    }
    set groups $kept
    if {!$dropped} { return $groups }
  }
}

proc lift_steps {groups} {
  set steps {}
  foreach group $groups { lappend steps {*}[dict get $group steps] }
  return $steps
}

# The reach of each pin on the net: its cell's outline widened by one met2
# pitch, as in the trunk report
proc lift_reaches {net margin} {
  set reaches {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend reaches [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $reaches
}

proc lift_inside {point reach} {
  lassign $point x y
  lassign $reach x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# The point where a segment from a to b, with b inside a reach, first comes
# into it, moved in by a step, on the 5 nm grid
proc lift_entry {a b reach shift} {
  lassign $a ax ay
  lassign $b bx by
  lassign $reach x0 y0 x1 y1
  if {$ax == $bx} {
    set sign [expr {$by > $ay ? 1 : -1}]
    set edge [expr {$sign > 0 ? $y0 : $y1}]
    set y [expr {$sign > 0 ? max($ay, $edge) : min($ay, $edge)}]
    set y [expr {$y + $sign * $shift}]
    set y [expr {5 * (($sign > 0) ? int(ceil($y / 5.0)) : int(floor($y / 5.0)))}]
    if {($by - $y) * $sign <= 0} { return {} }
    return [list $ax $y]
  }
  set sign [expr {$bx > $ax ? 1 : -1}]
  set edge [expr {$sign > 0 ? $x0 : $x1}]
  set x [expr {$sign > 0 ? max($ax, $edge) : min($ax, $edge)}]
  set x [expr {$x + $sign * $shift}]
  set x [expr {5 * (($sign > 0) ? int(ceil($x / 5.0)) : int(floor($x / 5.0)))}]
  if {($bx - $x) * $sign <= 0} { return {} }
  return [list $x $ay]
}

# Candidate rewrites of one segment off the rule, each a list of the wire's
# groups, fewest new shapes first
proc lift_candidates {groups index reaches ndr} {
  set segment [lindex $groups $index]
  set layer [dict get $segment layer]
  lassign [dict get $segment points] a b
  set rest [lreplace $groups $index $index]
  set vertical [expr {[lindex $a 0] == [lindex $b 0]}]
  set tops met3
  if {$vertical} { lappend tops met4 }
  set candidates {}

  # Part outside a pin's reach lifted, the rest left to the pin
  foreach {outer inner} [list $a $b $b $a] {
    foreach reach $reaches {
      if {![lift_inside $inner $reach] || [lift_inside $outer $reach]} continue
      foreach shift {5 170 340} {
        set entry [lift_entry $outer $inner $reach $shift]
        if {$entry eq ""} continue
        foreach {top ends} [lift_tops $tops] {
          set new [lift_stack $rest $layer $top $outer]
          lappend new [lift_segment $top $outer $entry $ndr $ends]
          set lower [dict create kind segment layer $layer rule [dict get $segment rule] points [list $entry $inner] \
                       via {} steps [list [lindex [dict get $segment steps] 0]]]
          if {[dict get $segment rule] ne ""} {
            dict lappend lower steps [list rule [dict get $segment rule]]
          }
          dict lappend lower steps [list point lift[incr ::lift_serial] {*}$entry] \
            [list point lift[incr ::lift_serial] {*}$inner]
          lappend new $lower
          lappend new {*}[lift_stack [concat $rest $new] $layer $top $entry]
          lappend candidates [lift_prune [concat $rest $new]]
        }
      }
    }
  }

  # An L from the trunk's via round the other corner: this segment from a
  # via up at one end, and a segment on the same layer at the other end
  foreach {start corner} [list $a $b $b $a] {
    set up 0
    foreach group $rest {
      if {[dict get $group kind] eq "via" && [lindex [dict get $group points] 0] eq $start
          && [[[dict get $group via] getBottomLayer] getName] eq $layer} {
        set up 1
      }
    }
    if {!$up} continue
    set count [llength $rest]
    for {set other 0} {$other < $count} {incr other} {
      set next [lindex $rest $other]
      if {[dict get $next kind] ne "segment" || [dict get $next layer] ne $layer} continue
      lassign [dict get $next points] c d
      if {$c eq $corner} {
        set end $d
      } elseif {$d eq $corner} {
        set end $c
      } else {
        continue
      }
      set across [list [expr {[lindex $start 0] + [lindex $end 0] - [lindex $corner 0]}] \
                    [expr {[lindex $start 1] + [lindex $end 1] - [lindex $corner 1]}]]
      if {$across eq $corner || $across eq $start || $across eq $end} continue
      set others [lreplace $rest $other $other]
      set new [lift_stack $others $layer met3 $start]
      lappend new [lift_segment met3 $start $across $ndr]
      lappend new {*}[lift_stack [concat $others $new] $layer met3 $across]
      lappend new [lift_segment $layer $across $end {}]
      lappend candidates [lift_prune [concat $others $new]]
    }
  }

  # The whole segment lifted, each via stack at the end or, at a pin, up
  # to two tracks further out or further in within the pin's reach
  set axis [expr {$vertical ? 1 : 0}]
  set order [expr {[lindex $b $axis] > [lindex $a $axis] ? 1 : -1}]
  set least [[[[ord::get_db] getTech] findLayer [expr {$vertical ? "met3" : "met2"}]] getPitch]
  foreach near [lift_options $a $b $reaches $vertical] {
    foreach far [lift_options $b $a $reaches $vertical] {
      # Moved stacks stay in the segment's order, a track apart at least
      if {($near ne $a || $far ne $b) && ($order * ([lindex $far $axis] - [lindex $near $axis])) < $least} continue
      foreach {top ends} [lift_tops $tops] {
        set new {}
        foreach {end stack} [list $a $near $b $far] {
          if {$stack ne $end} { lappend new [lift_segment $layer $end $stack {}] }
        }
        lappend new {*}[lift_stack [concat $rest $new] $layer $top $near]
        lappend new {*}[lift_stack [concat $rest $new] $layer $top $far]
        lappend new [lift_segment $top $near $far $ndr $ends]
        lappend candidates [lift_prune [concat $rest $new]]
      }
    }
  }
  return $candidates
}

# Each upper layer with the segment running on past its ends, then stopping
# at them
proc lift_tops {tops} {
  set pairs {}
  foreach ends {{} 0} {
    foreach top $tops { lappend pairs $top $ends }
  }
  return $pairs
}

# Places for the via stack at one end of a segment: the end itself and, if
# the end is within a pin's reach, points one and two tracks further from
# the other end and then nearer to it that are still within it (met2
# tracks along a horizontal segment, met3 tracks along a vertical one)
proc lift_options {end other reaches vertical} {
  set options [list $end]
  set tech [[ord::get_db] getTech]
  set axis [expr {$vertical ? 1 : 0}]
  set step [[$tech findLayer [expr {$vertical ? "met3" : "met2"}]] getPitch]
  set sign [expr {[lindex $end $axis] >= [lindex $other $axis] ? 1 : -1}]
  foreach reach $reaches {
    if {![lift_inside $end $reach]} continue
    foreach k {1 2 -1 -2} {
      set point [lreplace $end $axis $axis [expr {[lindex $end $axis] + $sign * $k * $step}]]
      if {[lift_inside $point $reach] && $point ni $options} { lappend options $point }
    }
  }
  return $options
}

# The segment of a wire that is a piece of the report (box in um)
proc lift_find {groups layer box units} {
  set found -1
  set count [llength $groups]
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    if {[dict get $group kind] ne "segment" || [dict get $group layer] ne $layer} continue
    lassign [dict get $group points] a b
    set own [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
               [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
    set same 1
    foreach value $own bound $box {
      if {abs($value - round($bound * $units)) > 2} { set same 0 }
    }
    if {$same} { set found $index }
  }
  return $found
}

# The branch of a piece: the segments on its layer, each shorter than a
# bound, joined end to end with it, and the two points where the branch
# meets longer segments; none if it meets a via, ends loose or meets more
# or fewer than two
proc lift_branch {groups index short} {
  set layer [dict get [lindex $groups $index] layer]
  set count [llength $groups]
  set chain [list $index]
  set ends {}
  set queue [list $index]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach point [dict get [lindex $groups $current] points] {
      set joined 0
      for {set other 0} {$other < $count} {incr other} {
        if {$other == $current} continue
        set group [lindex $groups $other]
        if {![lift_touches $group $layer $point]} continue
        if {[dict get $group kind] eq "via"} { return {} }
        if {[dict get $group kind] ne "segment"} continue
        set joined 1
        if {$other in $chain} continue
        lassign [dict get $group points] a b
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$length < $short && ($point eq $a || $point eq $b)} {
          lappend chain $other
          lappend queue $other
        } elseif {$point ni $ends} {
          lappend ends $point
        }
      }
      if {!$joined} { return {} }
    }
  }
  if {[llength $ends] != 2} { return {} }
  return [list $chain $ends]
}

# Rectilinear ways from one point to another: straight, the two Ls, then
# Zs with the middle leg at either end or one or two half tracks beside
proc lift_paths {a b layer} {
  lassign $a ax ay
  lassign $b bx by
  if {$ax == $bx || $ay == $by} { return [list [list $a $b]] }
  set paths [list [list $a [list $bx $ay] $b] [list $a [list $ax $by] $b]]
  set half [expr {[$layer getPitch] / 2}]
  foreach shift [list $half -$half [expr {2 * $half}] [expr {-2 * $half}]] {
    foreach x [list $ax $bx] {
      set leg [expr {$x + $shift}]
      lappend paths [list $a [list $leg $ay] [list $leg $by] $b]
    }
    foreach y [list $ay $by] {
      set leg [expr {$y + $shift}]
      lappend paths [list $a [list $ax $leg] [list $bx $leg] $b]
    }
  }
  return $paths
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lift_margin [[[[ord::get_db] getTech] findLayer met2] getPitch]
find_trunk_pieces $trunk_work lift_start 0
set lift_start $trunk_off_rule_um
set lift_best $trunk_off_rule_um
set lift_base [router_violations $trunk_work lift_base]
set lift_tried 0
set lift_kept 0
set lift_pieces {}
foreach piece $trunk_piece_list {
  lassign $piece name layer width length x0 y0 x1 y1
  if {$layer in {met1 met2}} { lappend lift_pieces $piece }
}
foreach piece $lift_pieces {
  lassign $piece name layer width length x0 y0 x1 y1
  set net [$block findNet $name]
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    utl::warn FLW 972 "trunk lifting: $name has no non-default rule"
    continue
  }
  set steps [trunk_wire_steps [$net getWire]]
  set groups [lift_groups $steps]
  set index [lift_find $groups $layer [list $x0 $y0 $x1 $y1] $units]
  if {$index < 0} {
    utl::info FLW 974 "trunk lifting: $name's $layer piece at ($x0, $y0) not found in its wire (lifted with another)"
    continue
  }
  set kept 0
  foreach candidate [lift_candidates $groups $index [lift_reaches $net $lift_margin] $ndr] {
    incr lift_tried
    trunk_write_wire [$net getWire] [lift_steps $candidate] {} $ndr
    set violations [router_violations $trunk_work lift$lift_tried]
    if {$violations <= $lift_base} {
      find_trunk_pieces $trunk_work lift$lift_tried 0
      if {$trunk_off_rule_um < $lift_best - 0.005} {
        utl::info FLW 975 "trunk lifting: $name's $layer piece at ($x0, $y0), candidate $lift_tried kept,\
          [format %.1f $lift_best] -> [format %.1f $trunk_off_rule_um] um off the rule"
        set lift_best $trunk_off_rule_um
        set kept 1
        incr lift_kept
        break
      }
    }
    trunk_write_wire [$net getWire] $steps {} $ndr
  }
  if {!$kept} {
    utl::info FLW 975 "trunk lifting: $name's $layer piece at ($x0, $y0) left as it is"
  }
}
# Single-width pieces on met3 and met4 that the widening could not widen
# lie in short branches of the trunk, bent round a supply via stack. Each
# such branch, the chain of segments under 1 um joined to the piece, is
# drawn again at the net's double width between the two longer wires that
# it links: straight, as an L either way, or as a Z with its middle leg at
# either end or one or two half tracks beside them. The first that the
# router's check and the report's rule take is kept.
set lift_short [expr {$units * 1.0}]
foreach piece $trunk_piece_list {
  lassign $piece name layer width length x0 y0 x1 y1
  if {$layer ni {met3 met4}} continue
  set net [$block findNet $name]
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} continue
  set steps [trunk_wire_steps [$net getWire]]
  set groups [lift_groups $steps]
  set index [lift_find $groups $layer [list $x0 $y0 $x1 $y1] $units]
  if {$index < 0} {
    utl::info FLW 974 "trunk lifting: $name's $layer piece at ($x0, $y0) not found in its wire (redrawn with another)"
    continue
  }
  set branch [lift_branch $groups $index $lift_short]
  if {$branch eq ""} {
    utl::info FLW 977 "trunk lifting: $name's $layer piece at ($x0, $y0) is in no branch between two longer wires"
    continue
  }
  lassign $branch chain ends
  set rest {}
  set count [llength $groups]
  for {set other 0} {$other < $count} {incr other} {
    if {$other ni $chain} { lappend rest [lindex $groups $other] }
  }
  set kept 0
  foreach path [lift_paths {*}$ends [[[ord::get_db] getTech] findLayer $layer]] {
    set new {}
    for {set k 0} {$k + 1 < [llength $path]} {incr k} {
      if {[lindex $path $k] ne [lindex $path $k+1]} {
        lappend new [lift_segment $layer [lindex $path $k] [lindex $path $k+1] $ndr]
      }
    }
    incr lift_tried
    trunk_write_wire [$net getWire] [lift_steps [lift_prune [concat $rest $new]]] {} $ndr
    set violations [router_violations $trunk_work lift$lift_tried]
    if {$violations <= $lift_base} {
      find_trunk_pieces $trunk_work lift$lift_tried 0
      if {$trunk_off_rule_um < $lift_best - 0.005} {
        utl::info FLW 977 "trunk lifting: $name's $layer branch at ($x0, $y0) drawn again, candidate $lift_tried kept,\
          [format %.1f $lift_best] -> [format %.1f $trunk_off_rule_um] um off the rule"
        set lift_best $trunk_off_rule_um
        set kept 1
        incr lift_kept
        break
      }
    }
    trunk_write_wire [$net getWire] $steps {} $ndr
  }
  if {!$kept} {
    utl::info FLW 977 "trunk lifting: $name's $layer branch at ($x0, $y0) left as it is"
  }
}

set trunk_best $lift_best
utl::info FLW 976 "trunk lifting: [format %.1f $lift_start] -> [format %.1f $lift_best] um of trunk wire off the\
  rule, $lift_kept pieces lifted, $lift_tried candidates tried"
