# Scan chains stitched by location after the main global placement: chains
# 0 to 14 share the core_clk flops evenly, chain 15 takes the ring_clk flops.
# A flop whose Q feeds only the next flop's D (a synchronizer, a shift
# stage) keeps that flop as its successor, so no chain ends on the first
# stage of a synchronizer and those Q nets need no second wire. The uplink
# bus is the exception: its stages end up at opposite edges, and a chain
# through them would cross the die for every bit.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band [expr {20 * $dbu}]

proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {dlclkp} $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set flops {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    utl::error FLW 921 "[$inst getName] is clocked on the falling edge, and the chains take rising-edge flops only"
  }
  set clock [clock_source $clock_pin]
  if {![dict exists $flops $clock]} {
    utl::error FLW 922 "no clock port found for [$inst getName] (traced to '$clock')"
  }
  dict lappend flops $clock $inst
}

# Whether a pin is driven by an input port, directly or through buffers
proc from_input {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set iterm ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [regexp {__(clk)?buf_} [[[$candidate getInst] getMaster] getName]]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq ""} { return 0 }
  }
  return 0
}

# Successor of each flop whose Q feeds a single D pin of the same clock,
# for flops that take no input port
proc successor {inst members} {
  if {[from_input [$inst findITerm D]]} { return "" }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
  }
  if {[[[$inst findITerm Q] getNet] getBTerms] ne ""} { return "" }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D"} { return "" }
  set next [$load getInst]
  if {$next eq $inst || ![dict exists $members $next]} { return "" }
  return $next
}

# Strands of flops that stay together, ordered by bands of 20 um from the
# south edge, alternating east and west in each band
proc strands {insts band} {
  set members {}
  foreach inst $insts { dict set members $inst 1 }
  set next {}
  set has_predecessor {}
  foreach inst $insts {
    set follower [successor $inst $members]
    if {$follower ne "" && ![dict exists $has_predecessor $follower]} {
      dict set next $inst $follower
      dict set has_predecessor $follower 1
    }
  }
  set keyed {}
  set seen {}
  foreach inst $insts {
    if {[dict exists $has_predecessor $inst]} continue
    set strand {}
    for {set member $inst} {$member ne "" && ![dict exists $seen $member]} {} {
      lappend strand $member
      dict set seen $member 1
      set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $strand]
  }
  foreach inst $insts {
    if {![dict exists $seen $inst]} {
      utl::error FLW 923 "[$inst getName] lies on a loop of single-load flops"
    }
  }
  # lsort is stable, so the band, sorted last, leads
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Core flops: strands in x order, cut into equal chains, each chain then
# ordered in bands
proc cut_chains {insts count band} {
  set by_x {}
  foreach strand [strands $insts $band] {
    lassign [[lindex $strand 0] getLocation] x y
    lappend by_x [list $x $strand]
  }
  set total [llength $insts]
  set chains {}
  set chain {}
  set done 0
  foreach entry [lsort -integer -index 0 $by_x] {
    set strand [lindex $entry 1]
    set target [expr {double($total) * ([llength $chains] + 1) / $count}]
    if {[llength $chain] && $done + [llength $strand] / 2.0 > $target && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$strand
    incr done [llength $strand]
  }
  lappend chains $chain
  return [lmap chain $chains { concat {*}[fit_last [strands $chain $band]] }]
}

# The last Q of a chain also drives the scan_out buffer. A flop that drives
# an output port or an SRAM pin, whose net is kept from repair, can take no
# such load, so the last strand that ends on another flop moves to the end.
proc fit_end {inst} {
  set net [[$inst findITerm Q] getNet]
  expr {[$net getBTerms] eq "" && ![$net isDoNotTouch]}
}
proc fit_last {strands} {
  for {set index [expr {[llength $strands] - 1}]} {$index >= 0} {incr index -1} {
    if {[fit_end [lindex $strands $index end]]} {
      set strand [lindex $strands $index]
      return [concat [lreplace $strands $index $index] [list $strand]]
    }
  }
  utl::error FLW 925 "every strand of a chain ends on a flop that drives an output port or an SRAM pin"
}

set chains [cut_chains [dict get $flops core_clk] $core_chains $band]
lappend chains [concat {*}[fit_last [strands [dict get $flops ring_clk] $band]]]

# Moves a pin to another net. Nets beside the SRAM pins are kept from
# repair, so their mark is lifted for the change.
proc rewire {iterm net} {
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  set kept {}
  foreach changed $nets {
    if {[$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend kept $changed
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach changed $kept { $changed setDoNotTouch 1 }
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q
# through a buffer to scan_out
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    rewire [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set connected 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} { incr connected }
    }
    if {$connected == 0} { odb::dbInst_destroy $tie }
  }
  odb::dbNet_destroy $old_net
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  rewire [$buffer findITerm A] $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 924 "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# Supplies of the new buffers
global_connect
