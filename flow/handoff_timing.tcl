# Timing model and clock report of the routed nrx at one corner, in a
# session of its own: with several corners loaded, every view would take the
# slow corner's clock-to-output

read_liberty $::env(NRX_CELL_LIB)
foreach lib [glob $::env(NRX_BUILD)/lib/*.lib] {
  read_liberty $lib
}
read_db $::env(NRX_ODB)
read_spef $::env(NRX_SPEF)

# The functional constraints without set_driving_cell, which would add the
# driver of the clock port to every arc of the model. The long-life derates
# stay in.
set ::clock_tree_built 1
read_sdc $::env(NRX_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name nrx_$::env(NRX_CORNER) -cell_name nrx $::env(NRX_LIB).raw
source $::env(NRX_ROOT)/flow/clock_report.tcl

# The model's clock-to-output and clock tree arcs leave the derates out,
# though its checks take them. Each output's arrival and each clock's
# earliest and latest register clock pin are measured with and without the
# derates, and the difference goes onto those arcs afterwards.
proc arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set times {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend times [get_property $port $property]
    }
    dict set found [get_name $port] $times
  }
  foreach clock {core_clk ring_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
      if {[string match sky130_sram_* [get_property [get_property $pin instance] ref_name]]} continue
      if {$clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} continue
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    dict set found $clock [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$early]]
  }
  return $found
}
set derated [arrivals]
unset_timing_derate
set plain [arrivals]
set deltas [open $::env(NRX_LIB).derates w]
dict for {name times} $derated {
  puts $deltas "$name [lmap with $times without [dict get $plain $name] { format %.5f [expr {$with - $without}] }]"
}
close $deltas
