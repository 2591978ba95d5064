# ECO on the routed database, run after detailed routing (POST_DETAIL_ROUTE_TCL).
# Sign-off extracts the slow corner with the kit's max calibre rules, and so
# does every step here. On these rules the ECO has read setup 0.15 to 0.30 ns
# below sign-off, so it aims 0.15 ns above zero.
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]
if {![file exists $rules]} {
  utl::error FLW 981 "no extraction rules $rules"
}
source $::env(NRX_NET_LAYERS_TCL)

# Setup and hold first, in rounds that are routed and extracted again and
# taken back when they lose. These rounds leave the limits alone: repeaters
# for slew on a routed layout go where their wires went round, and a round
# that routed some 3,400 nets again for them lost over 1 ns of setup and was
# taken back, so none of its setup repair stayed. Hold aims 0.05 ns above
# zero; sign-off has read it 0.04 ns better than this view, and at 0.10 ns
# the first round put 1,246 delay buffers on scan inputs (runs/closure_8.rst).
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 0.15 -hold_margin 0.05 -skip_design \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit 1800]

# The core reset tree's nets above its leaves are kept from the repairs
# (flow/reset_tree.tcl). Where the router took one of them round a macro
# (run r10: a 600 um repeater net with 2.24 mm of wire, 0.76 ns of slew at
# ss), that net alone is opened to this repair; opened all together, the
# repair buffered them against neighbours' noise and recovery lost 1.1 ns
# (run r12).
extract_parasitics -for_timing -ext_model_file $rules
set opened {}
foreach net [[ord::get_db_block] getNets] {
  if {![string match reset_tree* [$net getName]] || ![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > 0.60} {
      $net setDoNotTouch 0
      lappend opened [$net getName]
      break
    }
  }
}
utl::info FLW 982 "core reset tree nets open to the last repair, over 0.60 ns of slew: [llength $opened] $opened"

# Slew and capacitance in passes of their own, each followed by setup and
# hold rounds that win back what its repeaters cost. A pass is not taken
# back. Its repeaters can land where their own wires go round, so each pass
# leaves fewer pins over but seldom none. There are three passes at most,
# and they stop sooner when one leaves no fewer than the pass before: a
# fourth pass left as many pins as the third and lost 0.04 ns of setup.
# Sign-off reads the slew of long nets 10 to 20% above this extraction, so
# the repair keeps 10% in hand; one pass left 14 pins over at sign-off and
# three left 5 (runs/closure_8.rst).
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set limit_passes 3
set previous -1
for {set pass 1} {$pass <= $limit_passes} {incr pass} {
  extract_parasitics -for_timing -ext_model_file $rules
  set over [limit_violations]
  utl::info FLW 989 "limits pass $pass: $over pins over, setup [format %.3f [worst_slack -max]] ns"
  if {$over == 0 || ($previous >= 0 && $over >= $previous)} break
  set previous $over
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit 900
  repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin 0.15 -hold_margin 0.05 -skip_design \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit 900]
}
extract_parasitics -for_timing -ext_model_file $rules
utl::info FLW 979 "after the limits passes: [limit_violations] pins over, setup [format %.3f [worst_slack -max]] ns"

# Nets that the router took far round, routed again under a length bound.
# After the limit passes the last pins over the slew limit at sign-off were
# the loads of nets whose cells stand 50 to 200 um apart on the inner face
# of the south macro row, routed 1.9 to 2.5 mm round the macros and along
# the die edge (runs/closure_9.rst). A net over 300 um of wire that is more
# than twice its pins' box and 200 um, with a load over 0.45 ns of slew on
# the max-rule extraction, is given a greatest length of 1.5 times its box
# and 50 um (set_net_routing -max_length: such nets go first and give way
# last), and all of them are routed again, globally and in detail. The
# step is kept only if no more pins are over the limits, no new router
# violation is left, setup loses at most 5 ps and hold stays above 0.05 ns
# or where it stood.
proc net_pins_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}
proc eco_router_violations {} {
  set report [file join $::env(REPORTS_DIR) eco_detours.drc]
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
proc net_worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
extract_parasitics -for_timing -ext_model_file $rules
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} continue
  set length [expr {double([[$net getWire] getLength]) / $units}]
  if {$length < 300} continue
  set box [net_pins_box $net]
  if {$length < 2.0 * $box + 200} continue
  set slew [net_worst_load_slew $net]
  if {$slew <= 0.45} continue
  lappend detoured [list $net $length $box $slew]
}
set detour_notes [lmap entry $detoured {
  lassign $entry net length box slew
  format "%s %.0f/%.0f um %.3f ns" [$net getName] $length $box $slew
}]
utl::info FLW 969 "nets routed far round with a slow load: [llength $detoured] $detour_notes"
if {[llength $detoured]} {
  set over_before [limit_violations]
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  set violations_before [eco_router_violations]
  begin_trial
  foreach entry $detoured {
    lassign $entry net length box slew
    set_net_routing -max_length [format %.1f [expr {1.5 * $box + 50}]] [$net getName]
  }
  global_route -start_incremental
  foreach entry $detoured {
    set net [lindex $entry 0]
    # Taking a load off the net and back marks it for the global router
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $net
      break
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -droute_time_limit 900
  extract_parasitics -for_timing -ext_model_file $rules
  set violations_after [eco_router_violations]
  set over_after [limit_violations]
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  set after_notes [lmap entry $detoured {
    set net [lindex $entry 0]
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / $units}]
    format "%s %.0f um %.3f ns" [$net getName] $length [net_worst_load_slew $net]
  }]
  set figures "pins over the limits $over_before -> $over_after, router violations $violations_before ->\
    $violations_after, setup [format %.3f $setup_before] -> [format %.3f $setup_after] ns, hold\
    [format %.3f $hold_before] -> [format %.3f $hold_after] ns; $after_notes"
  if {$over_after <= $over_before && $violations_after <= $violations_before &&
      $setup_after >= $setup_before - 0.005 && $hold_after >= min($hold_before, 0.05) - 0.005} {
    end_trial -keep
    utl::info FLW 970 "detoured nets routed again under a length bound: kept, $figures"
  } else {
    end_trial -undo
    utl::info FLW 970 "detoured nets routed again under a length bound: taken back, $figures"
  }
}

# Drivers of long nets that the router took round, sized up. The last
# pass's own repeaters can land where their wires go round again (run r10:
# three such nets, up to 1.46 mm for a box of 353 x 440 um, 1.10 ns of slew
# at ss). A buffer or inverter that drives a net of over 500 um with a load
# over 0.65 ns of slew on the max-rule extraction takes the largest cell of
# its kind; the cells are legalized and their nets routed again. It also
# mends setup: without it the same passes ended 0.16 ns worse at sign-off.
extract_parasitics -for_timing -ext_model_file $rules
set block [ord::get_db_block]
set db [ord::get_db]
set sized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[[$net getWire] getLength] < 500 * [$block getDbUnitsPerMicron]} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$driver eq "" || $worst <= 0.65 || [$driver isDoNotTouch]} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv|bufinv))_([0-9]+)$} $master -> kind size]} continue
  set largest [$db findMaster ${kind}_16]
  if {$size >= 16 || $largest eq "NULL"} continue
  lappend sized [list $driver $largest "[$driver getName] $master [format %.3f $worst]"]
}
if {[llength $sized]} {
  global_route -start_incremental
  foreach entry $sized {
    lassign $entry driver largest note
    $driver swapMaster $largest
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit 900
}
utl::info FLW 983 "drivers of long nets sized up for slew: [llength $sized] [lmap entry $sized { lindex $entry 2 }]"

# The cells' hidden contacts as obstructions (flow/hidden_contacts.tcl),
# then a detailed route that mends the router's contacts that break the
# spacing to them, and nothing else: on r15's database it found one and
# rerouted that net alone (run r22, runs/closure_3.rst).
source $::env(NRX_HIDDEN_CONTACTS_TCL)
detailed_route -droute_time_limit 900

# Clock trunk wire off the rule routed again with its neighbours
# (tools/trunk_repair.tcl)
source $::env(NRX_TRUNK_REPAIR_TCL)
