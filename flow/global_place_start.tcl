# Before the main global placement: registers to their planned places
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] channel_blockages.tcl]

# Two sites of padding on each side of the hard-decision buffer's cells.
# Its 80 words and their read multiplexer packed to the placer's target
# density left 450 of the 680 violations of route-p10's detailed route in
# its nets; padded, the route ended clean (runs/route_6.rst).
set_placement_padding -left 2 -right 2 -instances [get_cells -quiet {u_turbo.u_decisions.*}]
