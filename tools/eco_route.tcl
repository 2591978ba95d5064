# ECO on the routed database, run after detailed routing (POST_DETAIL_ROUTE_TCL):
# setup, hold, slew and capacitance repaired on extracted wires, each round
# placed, routed and extracted again, and a round that brings violations or
# loses slack is taken back.
#
# - Rounds: route-6's ECO of three rounds ended at -0.29 ns of setup, short
#   of its target, and the tool's own message named -all_gains; with
#   -more_rounds and -all_gains a second ECO on that database reached
#   -0.21 ns. On closure-e three rounds ended with all made and four slew
#   pins left at sign-off, and the message named -rounds; six rounds left
#   one (closure-h, runs/closure_1.rst).
# - Extraction: sign-off extracts the slow corner with the kit's max
#   calibre rules (the fast one with min). On the platform's rules the ECO
#   read +0.05 ns where sign-off read -0.43 ns; on the max rules it read
#   -0.25 ns. The ECO therefore extracts with the max rules, aims 0.15 ns
#   above zero for the rest, and asks 0.10 ns of hold, since the max rules
#   make the fast corner's wires slower than sign-off's min rules do.
# - Limits: sign-off read slews up to 0.99 ns at ss where the ECO read them
#   within 0.75 ns, so the design repair aims 25% below the slew limit and
#   10% below the capacitance limits.
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]
if {![file exists $rules]} {
  utl::error FLW 981 "no extraction rules $rules"
}
source $::env(NRX_NET_LAYERS_TCL)
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 0.15 -hold_margin 0.10 \
  -design_args {-slew_margin 25 -cap_margin 10} \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit 1800]

# A last repair for the limits alone. The rounds above are judged on setup,
# hold and limits together, and a round that mends slews but costs setup
# slack is taken back: on run r9 (runs/closure_2.rst) rounds 3 to 5 were
# undone and 63 pins stayed over the slew limit at ss at sign-off. Here
# setup counts as met down to -1 ns, so a round is judged on the limits and
# hold alone. Its repeaters' own wires can go round in turn: two rounds
# left 3 such nets over the limit on run r10, so it takes four and more.
#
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
repair_routed_timing -rounds 4 -more_rounds -skip_hold -setup_margin -1.0 \
  -design_args {-slew_margin 25 -cap_margin 10} \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit 900]

# Drivers of long nets that the router took round, sized up. The last
# repair's own repeaters can land where their wires go round again, and its
# rounds that mend them are undone for the setup slack that they cost (run
# r10: three such nets, up to 1.46 mm for a box of 353 x 440 um, 1.10 ns
# of slew at ss). A buffer or inverter that drives a net of over 500 um
# with a load over 0.65 ns of slew on the max-rule extraction takes the
# largest cell of its kind; the cells are legalized and their nets routed
# again.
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
