# Routing layers of three kinds of nets by the layout tool's per-net setting
# (set_net_routing), sourced before global routing (flow/global_route.tcl)
# and again before the ECO on the routed database (tools/eco_route.tcl).
# The access to a pin may still leave the range.
set block [ord::get_db_block]

# SRAM input nets on met1 to met3: sign-off's antenna check counts a net's
# met4 against the SRAM pin's gate area alone, which allows about 14 um.
set sram_input_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[regexp {^clk} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend sram_input_nets [$net getName] }
  }
}
set sram_input_nets [lsort -unique $sram_input_nets]
if {![llength $sram_input_nets]} {
  utl::error FLW 953 "no net into an SRAM input found"
}
set_net_routing -layers met1-met3 $sram_input_nets
utl::info FLW 954 "[llength $sram_input_nets] SRAM input nets routed on met1 to met3"

# Clock trunk nets, which carry the double-width rule of the tree step
# (flow/cts.tcl), on met3 and met4: the global router's clock range alone
# left 3.6 mm of them on met2 and 1.0 mm on met1 in route-6.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
if {![llength $trunk_nets]} {
  utl::error FLW 955 "no clock trunk net with the double-width rule found"
}
set_net_routing -layers met3-met4 $trunk_nets
utl::info FLW 956 "[llength $trunk_nets] clock trunk nets routed on met3 and met4"

# The core reset tree's nets above its leaves on met3 and met4, whose
# resistance per um is a sixth of met1's and met2's: the recovery check at
# the far corner from the synchronizer at the north edge missed by 0.26 to
# 0.36 ns at sign-off on route-6, through about 3.3 mm of tree.
set stage [$block findInst {u_core_reset.stage2$_DFF_PN0_}]
if {$stage eq "NULL"} {
  utl::error FLW 958 "no core reset synchronizer u_core_reset.stage2"
}
set reset_nets {}
set pending [list [[$stage findITerm Q] getNet]]
array set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  set relays 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clk)?(buf|inv|mux2)_} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
        incr relays
      }
    }
  }
  if {$relays} { lappend reset_nets [$net getName] }
}
if {[llength $reset_nets] < 2} {
  utl::error FLW 959 "no core reset tree below u_core_reset.stage2"
}
set_net_routing -layers met3-met4 $reset_nets
utl::info FLW 960 "[llength $reset_nets] core reset tree nets above the leaves routed on met3 and met4"
