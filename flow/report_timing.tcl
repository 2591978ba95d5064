# Timing of a placed stage in one mode (NRX_SDC): setup at the slow corner,
# hold at the fast one, and the worst paths by endpoint with their depth

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_libs [glob $::env(NRX_BUILD)/lib/*.lib]
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(NRX_ODB)
read_sdc $::env(NRX_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set report [open $::env(NRX_REPORT) w]
puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $report "setup_tns_ns [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $report "hold_tns_ns [format %.1f [total_negative_slack -min]]"
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $report "setup_failing_endpoints $failing"
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"

# Worst paths, one per endpoint: slack, depth in cells, start and end
puts $report "slack_ns\tdepth\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(NRX_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set instance [get_name [get_property $pin instance]]
    if {[get_property $pin direction] eq "output"} { lappend cells $instance }
  }
  puts $report [format "%.3f\t%d\t%s\t%s" [get_property $path_end slack] [llength $cells] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

# Slew and capacitance violators
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(NRX_REPORT).limits
