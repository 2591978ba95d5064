# After the clock trees: port budgets from the mean clock arrival, timing
# repair, legal places, and the trunk rule on every clock net above the leaves

# Constraints again, now that at_mean_arrival finds the tree. The flow has
# unset SDC_FILE by this step, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(NRX_ROUTE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Later clocks for capture registers that the derates on the tree make
# miss, where their own paths out have time in hand
source [file join [file dirname [info script]] useful_skew.tcl]

# Price of speed for the repairs from here on (NRX_REPAIR_PRICE_TCL, from
# the tools' make include), kept in the database for the later stages
if {![info exists ::env(NRX_REPAIR_PRICE_TCL)]} {
  utl::error FLW 965 "NRX_REPAIR_PRICE_TCL is not set: the repairs would stop short of the clock"
}
source $::env(NRX_REPAIR_PRICE_TCL)

repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# A cell passes the clock on if it is a clock gate, or has one input and
# one output (buffers and inverters) and its output net has loads
proc clock_relay {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} { return 1 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Trunk nets of a clock: from the port's net down to the nets that feed the
# leaf buffers. Nets at the registers and macros are leaves and keep the
# default rule.
proc clock_trunks {block port} {
  set trunks {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set relayed 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![clock_relay $inst]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[llength [$next getITerms]] + [llength [$next getBTerms]] < 2} continue
        set relayed 1
        lappend pending $next
      }
    }
    if {$relayed} { lappend trunks $net }
  }
  return $trunks
}

# Trunks at twice the minimum width and spacing. The clock layer range of
# the global router keeps these nets on met3 and met4.
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
foreach clock {core_clk ring_clk} {
  set trunks [clock_trunks $block $clock]
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  utl::info FLW 941 "$clock: [llength $trunks] trunk nets at double width and spacing"
}

# Figures after the repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
