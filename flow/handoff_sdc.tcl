# Constraints of one mode at the ports of nrx, for the modem top. They are
# read before the clock tree, so every budget is a plain delay against its
# clock, and written out whole without the project's own files.

read_liberty $::env(NRX_CELL_LIB)
foreach lib [glob $::env(NRX_BUILD)/lib/*.lib] {
  read_liberty $lib
}
read_db $::env(NRX_ODB)
read_sdc $::env(NRX_MODE_SDC)
write_sdc -no_timestamp $::env(NRX_SDC).raw

# Every exception and case setting keeps a written reason
set reasons {
  {^set_max_delay}        "Handshake crossing between the asynchronous clocks, bounded to one core_clk period without clock latency"
  {^set_false_path -hold} "No hold check on a handshake crossing, whose data stays stable while the request crosses"
  {^set_case_analysis}    "Mode setting: scan_en and test_mode, and in shift the released resets"
}
set raw [open $::env(NRX_SDC).raw]
set out [open $::env(NRX_SDC) w]
puts $out "# nrx constraints of the $::env(NRX_MODE) mode at the block's ports, written from the"
puts $out "# project's constraints. Port budgets count from the mean clock arrival at the"
puts $out "# block's registers (integration notes, section Clocks)."
set last ""
while {[gets $raw line] >= 0} {
  set matched ""
  foreach {pattern reason} $reasons {
    if {[regexp $pattern $line]} {
      set matched $pattern
      if {$matched ne $last} { puts $out "# $reason" }
      break
    }
  }
  set last $matched
  puts $out $line
}
close $raw
close $out
file delete $::env(NRX_SDC).raw
