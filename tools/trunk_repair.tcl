# Clock trunk repair, the last step of the ECO (tools/eco_route.tcl). The
# router writes a trunk's wire at single width where another net holds the
# one crossing of a grid stripe pair, or the way to a pin, first. Each trial
# takes the wires of one trunk net with pieces off the rule and of every
# net within a halo of those pieces, and routes them again together with a
# router seed of its own, so that the trunk may find the crossing free.
# Such a route of a few nets is chaotic, so a trial is kept only if the
# trunk wire off the rule (scripts/trunk_pieces.py, the trunk report's own
# rule) goes down and the nets routed again keep to the ECO's limits: no
# router violation, no detour, slew within 0.60 ns, setup and hold within
# 5 ps of where they stood. On the layout of r24 (runs/closure_4.rst) a
# trial over all the pieces at once had taken two 480 um nets by the west
# edge round a 2.1 mm detour, and sign-off read 2.05 ns of slew at ss. A
# net that a trial takes round a detour keeps its wires in later trials.
# The trunk nets go largest first, in passes of growing halo.
set trunk_work [file join $::env(OBJECTS_DIR) trunk_repair]
file mkdir $trunk_work

# The flow sources this file inside a proc, so the pieces' lists are set in
# the caller's scope
proc find_trunk_pieces {work name halo} {
  set def [file join $work $name.def]
  write_def $def
  exec $::env(NRX_PYTHON) $::env(NRX_TRUNK_PIECES) --def $def --halo $halo \
    --out [file join $work $name.tcl] >@ stdout 2>@ stderr
  file delete $def
  uplevel 1 [list source [file join $work $name.tcl]]
}

proc router_violations {work name} {
  set report [file join $work $name.drc]
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Detours, slew and slack on the kit's max rules, as in the ECO
set trunk_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]

proc wire_lengths {names} {
  set block [ord::get_db_block]
  set lengths {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 991 "trunk repair: no net $name in the database"
    }
    set wire [$net getWire]
    dict set lengths $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  }
  return $lengths
}

proc worst_slew {names} {
  set block [ord::get_db_block]
  set worst 0.0
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

extract_parasitics -for_timing -ext_model_file $trunk_rules
set trunk_setup [expr {min([worst_slack -max], 0.15)}]
set trunk_hold [expr {min([worst_slack -min], 0.10)}]
utl::info FLW 994 "trunk repair: setup and hold on the max rules held to [format %.3f $trunk_setup] and\
  [format %.3f $trunk_hold] ns"

set trunk_held {}
set block [ord::get_db_block]
find_trunk_pieces $trunk_work start 0
set trunk_start $trunk_off_rule_um

# Paths that the router left at the default width, widened in place where
# they have room, before any trial routes nets again (tools/trunk_widen.tcl)
set trunk_widen_trials 0
source $::env(NRX_TRUNK_WIDEN_TCL)

# One trunk net and its neighbours a trial, largest first, in passes of
# growing halo
set trunk_trials 80
set trial 0
set trunk_kept 0
set trunk_repair_start $trunk_best
foreach halo {3 6 10} {
  if {$trunk_best == 0 || $trial >= $trunk_trials} break
  find_trunk_pieces $trunk_work groups$halo $halo
  dict for {trunk group} $trunk_groups {
    if {$trial >= $trunk_trials} break
    incr trial
    lassign $group length neighbours
    set nets {}
    foreach name [concat [list $trunk] $neighbours] {
      if {$name ni $trunk_held} { lappend nets $name }
    }
    set before [wire_lengths $nets]
    set slew_before [worst_slew $nets]
    begin_trial
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -droute_time_limit 900 -or_seed $trial
    set violations [router_violations $trunk_work trial$trial]
    set detoured {}
    dict for {name length} [wire_lengths $nets] {
      if {$length > 1.25 * [dict get $before $name] + 25.0} { lappend detoured $name }
    }
    extract_parasitics -for_timing -ext_model_file $trunk_rules
    set slew [worst_slew $nets]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set sound [expr {$violations == 0 && ![llength $detoured] && $slew <= max(0.60, $slew_before) &&
                     $setup >= $trunk_setup - 0.005 && $hold >= $trunk_hold - 0.005}]
    find_trunk_pieces $trunk_work trial$trial 0
    set figures "slew [format %.3f $slew] ns, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    if {$sound && $trunk_off_rule_um < $trunk_best} {
      end_trial -keep
      utl::info FLW 992 "trunk repair trial $trial ($trunk, [llength $nets] nets, halo $halo um): kept,\
        [format %.1f $trunk_best] -> [format %.1f $trunk_off_rule_um] um off the rule, $figures"
      set trunk_best $trunk_off_rule_um
      incr trunk_kept
    } else {
      end_trial -undo
      lappend trunk_held {*}$detoured
      utl::info FLW 992 "trunk repair trial $trial ($trunk, [llength $nets] nets, halo $halo um): taken back,\
        [format %.1f $trunk_off_rule_um] um off the rule, $violations router violations, detours on\
        [llength $detoured] nets (held from now on: $detoured), $figures"
    }
  }
}
utl::info FLW 993 "trunk repair: [format %.1f $trunk_repair_start] -> [format %.1f $trunk_best] um of trunk wire\
  off the rule, $trunk_kept of $trial trials kept"

# Paths at the default width widened in place again, then beside their
# signal nets in at most 24 trials (tools/trunk_widen.tcl), and the short
# met1 and met2 wires left at the pins lifted onto met3 or met4 where they
# have room (tools/trunk_lift.tcl)
set trunk_widen_trials 24
source $::env(NRX_TRUNK_WIDEN_TCL)
source $::env(NRX_TRUNK_LIFT_TCL)
