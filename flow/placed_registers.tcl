# Registers whose place the floorplan sets: the SRAMs' pin registers and the
# two stages of the uplink bus

# Pairs of an SRAM pin and its register: the macro pin's net joins one
# register pin (D or Q) and nothing else but scan connections
proc sram_pin_registers {block} {
  set pairs {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} continue
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
      if {[regexp {^clk} [[$pin getMTerm] getName]] || [$net getBTerms] ne ""} continue
      set others {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $pin && [[$iterm getMTerm] getName] ni {SCD SCE}} { lappend others $iterm }
      }
      if {[llength $others] != 1} continue
      set register_pin [lindex $others 0]
      if {![regexp {__s?e?df} [[[$register_pin getInst] getMaster] getName]]} continue
      if {[[$register_pin getMTerm] getName] ni {D Q}} continue
      lappend pairs [list $pin $register_pin]
    }
  }
  return $pairs
}

# Pairs of an uplink port and the register behind it, through the buffers
# and inverters of port buffering and repair: the first stage takes
# ul_in_*, the second drives ul_out_*
proc uplink_registers {block} {
  set pairs {}
  foreach port [$block getBTerms] {
    if {![regexp {^ul_(in|out)_} [$port getName]]} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {$input == [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set cell [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[regexp {__s?e?df} $cell] && $pin eq ($input ? "D" : "Q")} {
            lappend pairs [list $port $inst]
          } elseif {[regexp {__(clk)?(bufbuf|bufinv|buf|inv)_[0-9]+$} $cell]} {
            foreach other [$inst getITerms] {
              if {[$other getSigType] ne "SIGNAL" || [$other isOutputSignal] != $input} continue
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $pairs
}

# Pairs of a reset port and the two stages of its synchronizer
proc reset_sync_registers {block} {
  set pairs {}
  foreach {port unit} {core_rst_n u_core_reset ring_rst_n u_ring_reset} {
    foreach stage {stage1 stage2} {
      set inst [$block findInst "$unit.${stage}\$_DFF_PN0_"]
      if {$inst eq "NULL"} {
        utl::error FLW 936 "no reset synchronizer stage $unit.$stage"
      }
      lappend pairs [list [$block findBTerm $port] $inst]
    }
  }
  return $pairs
}

# Legal places for registers put by script before global placement. Rows
# are taken with the fixed cells already in them (taps), and each register
# takes the free site nearest to its target within a window, on the given
# side of a bound: x at most or at least the bound (left, right), or y
# (below, above). The register is then fixed there.
namespace eval placed_registers {
  variable rows {}
  variable taken
  array set taken {}
}

proc placed_registers::start {block} {
  variable rows
  variable taken
  set rows {}
  array unset taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc placed_registers::fix {inst x y side bound window} {
  variable rows
  variable taken
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row row_y low high orient site height
    if {abs($row_y - $y) > $window} continue
    switch $side {
      below { if {$row_y + $height > $bound} continue }
      above { if {$row_y < $bound} continue }
      left  { set high [expr {min($high, $bound)}] }
      right { set low [expr {max($low, $bound)}] }
    }
    set gaps {}
    set start $low
    set used [expr {[info exists taken($row_y)] ? [lsort -integer -index 0 $taken($row_y)] : {}}]
    foreach span $used {
      lassign $span from to
      if {$from > $start} { lappend gaps [list $start [expr {min($from, $high)}]] }
      set start [expr {max($start, $to)}]
    }
    lappend gaps [list $start $high]
    foreach gap $gaps {
      lassign $gap from to
      set from [expr {$low + (($from - $low + $site - 1) / $site) * $site}]
      if {$to - $from < $width} continue
      set want [expr {$x - $width / 2}]
      set place [expr {$low + round(double($want - $low) / $site) * $site}]
      set place [expr {max($from, min($place, $low + (($to - $width - $low) / $site) * $site))}]
      if {$place < $from || $place + $width > $to} continue
      set cost [expr {abs($place - $want) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place $row_y $orient] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 935 "no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
  }
  lassign $best cost place row_y orient
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus FIRM
  lappend taken($row_y) [list $place [expr {$place + $width}]]
}

# South gaps: under each lower extrinsic bank (paths g_extr[1] and
# g_extr[2]), the channel between it and the soft bank below, within the
# given rings of both and within the bank's width; boxes in database units.
# The ring's full width stays at the gap's ends: where the gap's rows ran
# on into the end strip's rows, their n-wells met in steps that broke the
# kit's nwell.2a spacing at the east end (sign-off of commit 0f3d2f4).
proc south_gap_windows {block ring gap_ring} {
  set windows {}
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend banks $inst }
  }
  foreach extr $banks {
    if {[[$extr getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_8x1024_8"} continue
    if {![regexp {g_extr\\?\[([12])\\?\]} [$extr getName]]} continue
    set upper [$extr getBBox]
    set lower ""
    foreach soft $banks {
      if {[[$soft getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
      set box [$soft getBBox]
      if {[$box yMax] > [$upper yMin] || [$box xMax] <= [$upper xMin] || [$box xMin] >= [$upper xMax]} continue
      if {$lower eq "" || [$box yMax] > [$lower yMax]} { set lower $box }
    }
    if {$lower eq ""} {
      utl::error FLW 908 "no soft bank below [$extr getName]"
    }
    lappend windows [list [$upper xMin] [expr {[$lower yMax] + $gap_ring}] \
      [$upper xMax] [expr {[$upper yMin] - $gap_ring}]]
  }
  if {[llength $windows] != 2} {
    utl::error FLW 909 "expected two south gaps, found [llength $windows]"
  }
  return $windows
}
