# Before the main global placement: registers to their planned places
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] channel_blockages.tcl]
