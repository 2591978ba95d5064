# Pin sides by interface: the RE stream, ring, clocks and resets north, the
# AXI4-Stream, HARQ status and test south, the uplink bus west to east
# across the corridor above the extrinsic stacks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Uplink window: the bus enters and leaves at the corridor above the
# extrinsic stacks. Each side has 129 pins, about 90 um of met3 tracks, so
# the window reaches into the end strip beside the row.
set stack_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_8x1024_8"} continue
  set stack_top [expr {max($stack_top, double([[$inst getBBox] yMax]) / $dbu)}]
}
set corridor_low [expr {$stack_top + 15}]
set corridor_high [expr {$corridor_low + 140}]
set middle [expr {$die_width / 2}]

# North: RE stream with core_clk at the middle gap, ring to its west
set_io_pin_constraint -region top:[expr {$middle - 80}]-[expr {$middle + 80}] \
  -pin_names {re_data[*] re_first re_user[*] re_valid re_ready core_clk core_rst_n}
set_io_pin_constraint -region top:[expr {$middle - 220}]-[expr {$middle - 90}] \
  -pin_names {ring_rx_data[*] ring_rx_valid ring_rx_last ring_tx_data[*] ring_tx_valid ring_tx_last ring_clk ring_rst_n}

# South: decoded blocks and status at the middle, test along the edge
set_io_pin_constraint -region bottom:[expr {$middle - 150}]-[expr {$middle + 150}] \
  -pin_names {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid m_axis_tready harq_*}
set_io_pin_constraint -region bottom:600-[expr {$die_width - 600}] \
  -pin_names {scan_in[*] scan_out[*] scan_en test_mode}

# West and east: the uplink bus, in bit order from the south with valid
# last, three met3 tracks apart. Packed one track apart at the corridor,
# the pins, their buffers and the first stage left more nets than tracks
# in the first 60 um from the edge, where most of the router's violations
# of route-6 stood (runs/route_6.rst). The window reaches down beside the
# upper extrinsic bank's end strip.
set uplink_pitch [expr {3 * 0.68}]
set bits {}
foreach port [$block getBTerms] {
  if {[regexp {^ul_in_data\[(\d+)\]$} [$port getName] -> bit]} { lappend bits $bit }
}
set uplink_pins {}
foreach bit [lsort -integer $bits] {
  lappend uplink_pins "ul_in_data\[$bit\]" "ul_out_data\[$bit\]"
}
lappend uplink_pins ul_in_valid ul_out_valid
set y [expr {$corridor_high - [llength $uplink_pins] / 2 * $uplink_pitch}]
foreach {west east} $uplink_pins {
  place_pin -pin_name $west -layer met3 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer met3 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $uplink_pitch}]
}
