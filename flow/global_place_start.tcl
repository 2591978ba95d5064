# Before the main global placement: registers to their planned places, then
# the scan chains stitched by the first placement and those places
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
