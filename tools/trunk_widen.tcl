# Clock trunk widening, a step of the trunk repair (tools/trunk_repair.tcl),
# sourced twice: once before the repair's trials and once after them. Where
# the router leaves a path of a trunk net on met3 or met4 at the default
# width (written TAPER), that path alone is given the net's own double-width
# rule in place, its centre line and vias unchanged. On the layout of commit
# 564e53e 47 of the 50 such paths (17.8 um off the rule) had room for the
# double width, and the three that had not met a supply via stack or a
# signal wire within spacing. After the ECO's limit passes, 1,414 of the
# 1,427 um off the rule were such paths on met3 and met4.
#
# 1. In place: each such path is widened alone and kept if the router's
#    check finds no violation anywhere. Nothing is routed again, so no
#    other trunk moves; this is why it comes before the repair's trials,
#    which route nets again and leave them to the paths that have no room.
# 2. After the trials only (trunk_widen_trials above 0): where a signal
#    net's wire stands within spacing, the path is widened and that net's
#    wires are routed again, kept only under the trunk repair's own terms:
#    trunk wire off the rule goes down, no router violation, no detour,
#    slew within 0.60 ns and setup and hold within 5 ps on the max rules;
#    up to three router seeds a path, and trunk_widen_trials trials in all,
#    so that the time of the step does not follow the wire left off the
#    rule (about 50 s a trial at four threads).
#
# Uses the trunk repair's procedures and figures (find_trunk_pieces,
# router_violations, wire_lengths, worst_slew, trunk_rules, trunk_setup,
# trunk_hold, trunk_work, trunk_best, trunk_held, trunk_widen_trials).

# A wire as a list of its encoding steps, and back. Junctions are numbered
# by position, so they are mapped anew when a rule is added.
proc trunk_wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set code [$decoder next]
    switch $code {
      0 { set step [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { set step [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { set step [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { set step [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { set step [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { set step [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { set step [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { set step [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { set step [list rect {*}[$decoder getRect]] }
      9 { set step [list iterm [$decoder getITerm]] }
      10 { set step [list bterm [$decoder getBTerm]] }
      11 { set step [list rule [$decoder getRule]] }
      12 { break }
      default {
        $decoder -delete
        utl::error FLW 984 "trunk widening: unknown wire step $code"
      }
    }
    lappend steps $step
  }
  $decoder -delete
  return $steps
}

proc trunk_write_wire {wire steps widen ndr} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set kind [lindex $step 0]
    set rule {}
    if {$kind in {path junction short vwire}} {
      if {$index + 1 < $count && [lindex $steps $index+1 0] eq "rule"} {
        set rule [list [lindex $steps $index+1 1]]
      } elseif {$index in $widen} {
        set rule [list [$ndr getLayerRule [lindex $step 1]]]
      }
    }
    switch $kind {
      path { $encoder newPath [lindex $step 1] [lindex $step 2] {*}$rule }
      junction { $encoder newPath [dict get $junctions [lindex $step 1]] [lindex $step 2] {*}$rule }
      short { $encoder newPathShort [dict get $junctions [lindex $step 1]] [lindex $step 2] [lindex $step 3] {*}$rule }
      vwire {
        $encoder newPathVirtualWire [dict get $junctions [lindex $step 1]] [lindex $step 2] [lindex $step 3] {*}$rule
      }
      point { dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3]] }
      point_ext {
        dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]]
      }
      via { dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]] }
      tech_via { dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]] }
      rect { $encoder addRect {*}[lrange $step 1 4] }
      iterm { $encoder addITerm [lindex $step 1] }
      bterm { $encoder addBTerm [lindex $step 1] }
      rule { }
    }
  }
  $encoder end
  $encoder -delete
}

# Paths of a wire at the default width on met3 or met4 with a segment that
# is a piece off the rule: step index, layer and points of each
proc trunk_thin_paths {steps pieces units} {
  set found {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    if {[lindex $step 0] ne "path"} continue
    set layer [[lindex $step 1] getName]
    if {$layer ni {met3 met4}} continue
    if {$index + 1 < $count && [lindex $steps $index+1 0] eq "rule"} continue
    set points {}
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      set kind [lindex $steps $next 0]
      if {$kind in {path junction short vwire}} break
      if {$kind in {point point_ext}} { lappend points [lrange [lindex $steps $next] 2 3] }
    }
    set hit 0
    for {set k 0} {$k + 1 < [llength $points]} {incr k} {
      lassign [lindex $points $k] ax ay
      lassign [lindex $points $k+1] bx by
      set box [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      foreach piece $pieces {
        lassign $piece piece_layer x0 y0 x1 y1
        if {$piece_layer ne $layer} continue
        set same 1
        foreach a $box b [list $x0 $y0 $x1 $y1] {
          if {abs($a - round($b * $units)) > 2} { set same 0 }
        }
        if {$same} { set hit 1 }
      }
    }
    if {$hit} { lappend found [list $index $layer $points] }
  }
  return $found
}

# Signal nets that a router check names beside a trunk net
proc trunk_check_neighbours {report trunk} {
  if {![file exists $report]} { return {} }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {_ sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    if {[string first "net:$trunk " "$sources "] < 0} continue
    foreach {_ name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[ord::get_db_block] findNet $name]
      if {$name ne $trunk && $net ne "NULL" && ![$net isSpecial] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set widen_round [expr {$trunk_widen_trials > 0 ? "after" : "before"}]
find_trunk_pieces $trunk_work widen_${widen_round}_start 0
set widen_start $trunk_off_rule_um
set widen_pieces [dict create]
foreach piece $trunk_piece_list {
  lassign $piece name layer width length x0 y0 x1 y1
  if {$layer in {met3 met4}} { dict lappend widen_pieces $name [list $layer $x0 $y0 $x1 $y1] }
}

# 1. Each path in place, kept if the router's check finds no more
# violations than before
set widen_base [router_violations $trunk_work widen_${widen_round}_base]
set widened 0
set refused {}
dict for {name pieces} $widen_pieces {
  set net [$block findNet $name]
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    utl::warn FLW 985 "trunk widening: $name has no non-default rule"
    continue
  }
  set tried {}
  while {1} {
    set steps [trunk_wire_steps [$net getWire]]
    set candidate {}
    foreach path [trunk_thin_paths $steps $pieces $units] {
      if {[lrange $path 1 2] ni $tried} { set candidate $path; break }
    }
    if {$candidate eq ""} break
    lappend tried [lrange $candidate 1 2]
    trunk_write_wire [$net getWire] $steps [list [lindex $candidate 0]] $ndr
    set violations [router_violations $trunk_work widen]
    if {$violations <= $widen_base} {
      incr widened
    } else {
      set neighbours [trunk_check_neighbours [file join $trunk_work widen.drc] $name]
      trunk_write_wire [$net getWire] $steps {} $ndr
      lappend refused [list $name [lrange $candidate 1 2] $neighbours]
    }
  }
}
find_trunk_pieces $trunk_work widen_${widen_round}_place 0
utl::info FLW 986 "trunk widening in place $widen_round the trials: $widened paths widened,\
  [llength $refused] refused, [format %.1f $widen_start] -> [format %.1f $trunk_off_rule_um] um off the rule"
set trunk_best $trunk_off_rule_um

# 2. Paths refused beside signal nets: widened, and those nets routed again
# under up to three router seeds, trunk_widen_trials trials in all
set widen_trial 0
foreach entry $refused {
  if {$widen_trial >= $trunk_widen_trials} break
  lassign $entry name where neighbours
  set nets {}
  foreach other $neighbours {
    if {$other ni $trunk_held} { lappend nets $other }
  }
  if {![llength $nets]} continue
  set net [$block findNet $name]
  foreach seed {1 2 3} {
    if {$widen_trial >= $trunk_widen_trials} break
    set steps [trunk_wire_steps [$net getWire]]
    set candidate {}
    foreach path [trunk_thin_paths $steps [dict get $widen_pieces $name] $units] {
      if {[lrange $path 1 2] eq $where} { set candidate $path }
    }
    if {$candidate eq ""} break
    incr widen_trial
    set before [wire_lengths $nets]
    set slew_before [worst_slew $nets]
    begin_trial
    trunk_write_wire [$net getWire] $steps [list [lindex $candidate 0]] [$net getNonDefaultRule]
    foreach other $nets {
      set wire [[$block findNet $other] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -droute_time_limit 900 -or_seed [expr {100 + $widen_trial}]
    set violations [router_violations $trunk_work widen_trial$widen_trial]
    set detoured {}
    dict for {other length} [wire_lengths $nets] {
      if {$length > 1.25 * [dict get $before $other] + 25.0} { lappend detoured $other }
    }
    extract_parasitics -for_timing -ext_model_file $trunk_rules
    set slew [worst_slew $nets]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set sound [expr {$violations <= $widen_base && ![llength $detoured] && $slew <= max(0.60, $slew_before) &&
                     $setup >= $trunk_setup - 0.005 && $hold >= $trunk_hold - 0.005}]
    find_trunk_pieces $trunk_work widen_trial$widen_trial 0
    set figures "slew [format %.3f $slew] ns, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    if {$sound && $trunk_off_rule_um < $trunk_best} {
      end_trial -keep
      utl::info FLW 987 "trunk widening trial $widen_trial ($name with $nets routed again): kept,\
        [format %.1f $trunk_best] -> [format %.1f $trunk_off_rule_um] um off the rule, $figures"
      set trunk_best $trunk_off_rule_um
      break
    }
    end_trial -undo
    utl::info FLW 987 "trunk widening trial $widen_trial ($name with $nets routed again): taken back,\
      [format %.1f $trunk_off_rule_um] um off the rule, $violations router violations, detours on\
      [llength $detoured] nets, $figures"
  }
}
if {$trunk_widen_trials > 0} {
  utl::info FLW 988 "trunk widening: [format %.1f $widen_start] -> [format %.1f $trunk_best] um of trunk wire\
    off the rule, $widen_trial trials"
}
