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

# Scan is off in the functional mode. The layout flow sets NRX_SCAN_EN_FREE
# to leave scan_en free, so that its repair also fixes hold on the shift
# paths. test_mode is static in every mode and stays at 0 there.
if {![info exists ::env(NRX_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Setup from scan_en at the functional period means nothing, since func
  # holds it at 0 and shift runs at 40 ns. Left in, its 26,000 ends would
  # steer placement and repair away from every real path.
  set_false_path -setup -from [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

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
