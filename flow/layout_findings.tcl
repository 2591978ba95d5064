# Figures of a routed or placed database for the design review's layout
# findings, one per line: SRAM address and mask pin slews (DR6), port
# register clock arrivals against the mean (DR10) and the SRAM read paths
# (DR11), at the slow corner in the functional mode

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(NRX_BUILD)/lib/*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(NRX_ODB)
source $platform/setRC.tcl
if {$::env(NRX_WIRES) eq "routed"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(NRX_SDC)
set_propagated_clock [all_clocks]

# DR6: transitions at the SRAM address and mask pins
foreach pin [get_pins -hierarchical {*u_macro/addr0[*] *u_macro/addr1[*] *u_macro/wmask0[*]}] {
  set rise [get_property $pin actual_rise_transition_max]
  set fall [get_property $pin actual_fall_transition_max]
  puts [format "SLEW %s %.3f" [get_full_name $pin] [expr {max($rise, $fall)}]]
}

# DR10: clock arrival of each port register against the mean arrival of
# its clock's registers at the slow corner
proc port_registers {} {
  set registers {}
  foreach port [all_inputs] {
    if {[regexp {^(core_clk|ring_clk|scan_|test_mode|core_rst_n|ring_rst_n)} [get_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend registers [get_full_name $pin]
    }
  }
  foreach port [all_outputs] {
    if {[regexp {^scan_} [get_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      lappend registers [get_full_name $pin]
    }
  }
  return [lsort -unique $registers]
}
set clock_pin {}
foreach clock {core_clk ring_clk} {
  set arrivals [dict get [::clock_arrival::sinks $clock] slow]
  set mean [::clock_arrival::mean $arrivals]
  puts [format "MEAN %s %.3f" $clock $mean]
  dict for {pin time} $arrivals {
    dict set clock_pin [get_name [$pin instance]] [list $clock $time $mean]
  }
}
foreach name [port_registers] {
  set instance [get_name [[get_pins $name] instance]]
  if {![dict exists $clock_pin $instance]} continue
  lassign [dict get $clock_pin $instance] clock time mean
  puts [format "LATENCY %s %s %.3f %.3f" $instance $clock $time [expr {$time - $mean}]]
}

# DR11: the worst path through each SRAM read pin
foreach path [find_timing_paths -path_delay max -through [get_pins -hierarchical *u_macro/dout*] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts [format "READ %s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "FINDINGS_END"
