# Clock arrival at every sink of core_clk and ring_clk at the loaded corner:
# flip-flops, clock gates and the SRAMs' clock pins. An arrival is taken
# midway between its early and late time, as the port budgets take it.

proc sink_kind {pin} {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match sky130_sram_* $cell]} { return sram }
  if {[string match *dlclkp* $cell]} { return gate }
  return flop
}

# Register and SRAM clock pins, and the clock pins of the gates, which the
# timer counts as no register
proc clock_sinks {clock} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical *] {
    if {[string match *dlclkp* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  set sinks {}
  foreach pin $pins {
    foreach reaching [get_property $pin clocks] {
      if {[get_name $reaching] eq $clock} { lappend sinks $pin }
    }
  }
  return $sinks
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]
}

set report [open $::env(NRX_CLOCK_REPORT) w]
puts $report "Clock arrival at $::env(NRX_CORNER), ns from the clock pin, midway between early and late"
puts $report [format "%-9s %-6s %6s %7s %7s %7s %7s %7s %7s" clock sinks count mean min max skew early late]
foreach clock {core_clk ring_clk} {
  set arrivals [dict create flop {} gate {} sram {}]
  set earliest {}
  set latest {}
  foreach pin [clock_sinks $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend arrivals [sink_kind $pin] [expr {($early + $late) / 2}]
    lappend earliest $early
    lappend latest $late
  }
  set all {}
  foreach kind {flop gate sram} {
    set values [dict get $arrivals $kind]
    if {![llength $values]} continue
    lappend all {*}$values
    lassign [summary $values] count mean low high
    puts $report [format "%-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f" $clock $kind $count $mean $low $high [expr {$high - $low}]]
  }
  lassign [summary $all] count mean low high
  puts $report [format "%-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $clock all $count $mean $low $high \
    [expr {$high - $low}] [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}
close $report
