# Scan shift mode: both clocks at 25 MHz

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.29 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring_clk, asynchronous to core_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

source constraints/nrx_common.sdc

# Shift: scan muxes select the chain, clock gates are open and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the chains shift
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# Every port on its own clock. Chains 0 to 14 shift on core_clk and chain 15
# on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat {re_data[*] re_first re_user[*] re_valid m_axis_tready} \
  {ul_in_data[*] ul_in_valid core_rst_n scan_en test_mode} $core_scan_in]
set core_outputs [concat {re_ready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid} \
  {harq_* ul_out_data[*] ul_out_valid} $core_scan_out]
set ring_inputs {ring_rx_* ring_rst_n scan_in[15]}
set ring_outputs {ring_tx_* scan_out[15]}

set_input_delay {*}$core_side -max 10.0 [get_ports $core_inputs]
set_input_delay {*}$core_side -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core_side -max 10.0 [get_ports $core_outputs]
set_output_delay {*}$core_side -min 0.0 [get_ports $core_outputs]
set_input_delay {*}$ring_side -max 10.0 [get_ports $ring_inputs]
set_input_delay {*}$ring_side -min 0.0 [get_ports $ring_inputs]
set_output_delay {*}$ring_side -max 10.0 [get_ports $ring_outputs]
set_output_delay {*}$ring_side -min 0.0 [get_ports $ring_outputs]
