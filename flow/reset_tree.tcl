# Buffer tree of the core reset, built before the first repair. Left to
# repair, the reset net is buffered for slew as a chain that follows its
# Steiner tree round the die, up to 36 cells deep, and the recovery checks
# at the far SRAM select registers miss by over a nanosecond. The sinks are
# grouped by place into clusters, each under a buffer at its centre, level
# by level, after any buffers already on the net are taken out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root: the output of the scan bypass mux behind the synchronizer's last
# stage, which repair may have buffered
set stage [$block findInst {u_core_reset.stage2$_DFF_PN0_}]
if {$stage eq "NULL"} {
  utl::error FLW 951 "no core reset synchronizer u_core_reset.stage2"
}
set root ""
set pending [list [[$stage findITerm Q] getNet]]
while {[llength $pending] && $root eq ""} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {__mux2_} $cell]} {
      set root [[[$iterm getInst] findITerm X] getNet]
    } elseif {[regexp {__(clk)?buf_} $cell]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
if {$root eq ""} {
  utl::error FLW 952 "no bypass mux behind u_core_reset.stage2"
}

# Buffers and inverters below the root go. Each sink is joined to the root,
# or to one inverter of the root where the cells on its way inverted.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc reset_cone {net parity} {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_} $cell -> clock kind]} {
      lassign [reset_cone [[output_pin $inst] getNet] [expr {$kind eq "inv" ? !$parity : $parity}]] below_cells below_sinks
      lappend cells $inst {*}$below_cells
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  list $cells $sinks
}
lassign [reset_cone $root 0] chain sinks
foreach inst $chain {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      foreach load [$net getITerms] { $load disconnect }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set inverted ""
foreach entry $sinks {
  lassign $entry iterm parity
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {!$parity} {
    $iterm connect $root
    continue
  }
  if {$inverted eq ""} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] reset_tree_invert]
    set inverted [odb::dbNet_create $block reset_net_inverted]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    set driver [[lindex [lmap pin [$root getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0] getInst]
    $inverter setLocation {*}[[$driver getBBox] ll]
    $inverter setPlacementStatus PLACED
  }
  $iterm connect $inverted
}
global_connect

# Split a list of {x y pin} entries at the median of the wider side until
# each part has no more than the given count and span
proc split_sinks {entries limit span} {
  set xs [lsort -real [lmap entry $entries { lindex $entry 0 }]]
  set ys [lsort -real [lmap entry $entries { lindex $entry 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $entries] <= $limit && $width + $height <= $span || [llength $entries] == 1} {
    return [list $entries]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]
}

proc pin_entry {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm
}

# Levels: clusters of 24 sinks within 150 um under buf_4, then groups of 8
# under a buffer whose span doubles and whose size grows at each level, so
# that no net of the tree needs a repeater, until the net drives 8 buffers
# or fewer through one buf_16
proc reset_tree {net prefix dbu} {
  set level 0
  set limit 24
  set span 150
  set master sky130_fd_sc_hd__buf_4
  while {1} {
    set entries {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend entries [pin_entry $iterm $dbu]
    }
    if {[llength $entries] <= 8} break
    set count 0
    foreach cluster [split_sinks $entries $limit $span] {
      set x [expr {[::tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 0 }]] / [llength $cluster]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 1 }]] / [llength $cluster]}]
      set pins [lmap entry $cluster { set iterm [lindex $entry 2]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_${level}_$count -net_name ${prefix}_net_${level}_$count
      incr count
    }
    utl::info FLW 953 "$prefix level $level: $count buffers of [llength $entries] loads"
    incr level
    set limit 8
    set span [expr {150 << $level}]
    set master sky130_fd_sc_hd__buf_[lindex {8 12 16} [expr {min($level, 3) - 1}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets [$net getName]] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name ${prefix}_root -net_name ${prefix}_net_root
  return $level
}

set levels [reset_tree $root reset_tree $dbu]
set inverted_count 0
if {$inverted ne ""} {
  set inverted_count [llength [$inverted getITerms]]
  reset_tree $inverted reset_tree_inverted $dbu
}
# Repeaters on the long nets of the tree. A tree net whose load stands
# farther than the reach from its driver gets, for that load, a chain of
# buf_16 from beside the driver along the L-shaped way to the load, one
# each reach, so that no net of the tree carries more than the reach of
# wire to a far load. Left to repair, the nets at the top of the tree were
# buffered in four passes, each cutting the wire between the last one's
# repeaters again: on the layout of commit fa3b9a1 the root net alone had
# 20 repeaters, 37 cells from the synchronizer to the SRAM select
# registers at the south-east corner, 8.4 ns of buffers on 3.7 mm, and
# recovery missed there by 0.38 ns.
set reach 600
proc pin_point {iterm dbu} {
  lassign [pin_entry $iterm $dbu] x y
  list $x $y
}
proc way_point {from to distance} {
  lassign $from fx fy
  lassign $to tx ty
  set dx [expr {abs($tx - $fx)}]
  if {$distance <= $dx} {
    return [list [expr {$fx + ($tx >= $fx ? $distance : -$distance)}] $fy]
  }
  set rest [expr {$distance - $dx}]
  list $tx [expr {$fy + ($ty >= $fy ? $rest : -$rest)}]
}
proc repeat_far_loads {net reach dbu prefix} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq ""} { return 0 }
  set from [pin_point $driver $dbu]
  set added 0
  foreach load $loads {
    set to [pin_point $load $dbu]
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $reach} continue
    # Places from beside the driver, one each reach, the last within the
    # reach of the load; inserted from the load backwards
    set places {}
    for {set step 0} {$step * $reach < $distance - $reach} {incr step} {
      lappend places [way_point $from $to [expr {$step * $reach}]]
    }
    set pin $load
    foreach place [lreverse $places] {
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [get_pins $name] -location $place \
        -buffer_name ${prefix}_repeater -net_name ${prefix}_repeater_net
      set new_net [$pin getNet]
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set pin [[$iterm getInst] findITerm A] }
      }
      incr added
    }
  }
  return $added
}

# Nets of the tree from the root down, with their level: the leaf nets, at
# the registers, are those whose loads are no buffers of the tree
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match reset_tree* [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
        }
      }
    }
    lappend nets [list $net [expr {[llength $below] > 0}]]
    lappend pending {*}$below
  }
  return $nets
}

set repeaters 0
set held 0
foreach top [concat [list $root] [expr {$inverted ne "" ? [list $inverted] : {}}]] {
  foreach entry [tree_nets $top] {
    lassign $entry net above_leaves
    if {$above_leaves} {
      incr repeaters [repeat_far_loads $net $reach $dbu reset_tree]
    }
  }
}
# Repair would take the tree's buffers out again and rebuild the chain, so
# they are kept, and the nets above the leaves, whose wire the repeaters
# bound, are kept from repair too. The leaf nets stay open to repair.
foreach inst [$block getInsts] {
  if {[string match reset_tree* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach top [concat [list $root] [expr {$inverted ne "" ? [list $inverted] : {}}]] {
  foreach entry [tree_nets $top] {
    lassign $entry net above_leaves
    if {$above_leaves} {
      $net setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 954 "reset tree: [llength $chain] buffers and inverters taken out, [llength $sinks] sinks\
  ($inverted_count inverted), $levels levels, $repeaters repeaters, $held nets above the leaves kept from repair"
