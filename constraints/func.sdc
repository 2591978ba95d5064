# Functional mode: core_clk at 104 MHz, ring_clk at 25 MHz

# core_clk
create_clock -name core_clk -period 9.615 [get_ports core_clk]
set_clock_uncertainty -setup 0.29 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring_clk, asynchronous to core_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

source constraints/nrx_common.sdc

# Scan is off in the functional mode, and test_mode is static at 0 in it.
# The layout flow sets NRX_SCAN_EN_FREE to leave scan_en and test_mode free:
# scan_en so that its repair also fixes hold on the shift paths, test_mode
# so that its buffer tree has slews that repair can see. Held by case
# analysis, a net carries no transition, and route-6's test_mode tree broke
# the slew limit at sign-off on 9 pins (up to 0.99 ns) that the flow never
# timed.
if {![info exists ::env(NRX_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Setup from scan_en at the functional period means nothing, since func
  # holds it at 0 and shift runs at 40 ns. Left in, its 26,000 ends would
  # steer placement and repair away from every real path.
  set_false_path -setup -from [get_ports scan_en]
  # test_mode never changes while the block runs, so no path from it is
  # timed. Free, it also opens the reset synchronizers' bypass from the
  # reset ports to every other register's reset, which only test_mode = 1
  # selects; the ports' own paths to the synchronizer stages stay timed.
  set_false_path -from [get_ports test_mode]
  set bypassed {}
  foreach pin [all_registers -async_pins] {
    if {![regexp {^u_(core|ring)_reset\.stage[12]} [get_full_name [get_cells -of_objects $pin]]]} {
      lappend bypassed $pin
    }
  }
  set_false_path -from [get_ports {core_rst_n ring_rst_n}] -to $bypassed
}

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# RE stream
set_input_delay {*}$core_side -max 3.8 [get_ports {re_data[*] re_first re_user[*] re_valid}]
set_input_delay {*}$core_side -min 0.0 [get_ports {re_data[*] re_first re_user[*] re_valid}]
set_output_delay {*}$core_side -max 3.8 [get_ports re_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports re_ready]

# Decoded blocks and HARQ status
set_input_delay {*}$core_side -max 4.8 [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max 4.8 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid harq_*}]
set_output_delay {*}$core_side -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid harq_*}]

# Uplink pass-through bus
set_input_delay {*}$core_side -max 4.3 [get_ports {ul_in_data[*] ul_in_valid}]
set_input_delay {*}$core_side -min 0.0 [get_ports {ul_in_data[*] ul_in_valid}]
set_output_delay {*}$core_side -max 4.3 [get_ports {ul_out_data[*] ul_out_valid}]
set_output_delay {*}$core_side -min 0.0 [get_ports {ul_out_data[*] ul_out_valid}]

# Register ring
set_input_delay {*}$ring_side -max 16.0 [get_ports {ring_rx_*}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_rx_*}]
set_output_delay {*}$ring_side -max 16.0 [get_ports {ring_tx_*}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_tx_*}]

# Resets, test and scan ports. A reset is asserted asynchronously and
# released through a two-stage synchronizer, whose recovery and removal
# checks take the reset port's budget from the mean arrival like any other
# input. Chains 0 to 14 shift on core_clk and chain 15 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 4.8 [get_ports [concat core_rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_side -min 0.0 [get_ports [concat core_rst_n scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_side -max 4.8 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max 4.8 [get_ports {ring_rst_n scan_in[15]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_rst_n scan_in[15]}]
set_output_delay {*}$ring_side -max 4.8 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[15]}]
