# Global routing of nrx: tie cell padding, then the share of each layer
# that detailed routing cannot use.
#
# The placement keeps the flat 0.2 of flow/fastroute.tcl, because the placer
# reads the adjustments too and inflates its cells by them. Here each layer
# gets what the cells take from it on top of the flow's 20% for detours and
# via keep-outs, at the middle band's local density of about 85%:
#   met1  the rails (seen by the router as obstructions) leave six tracks a
#         row; the flops' met1 obstructions block 19% of them over the
#         cells (area-weighted over route-5's cell mix, from the kit's LEF),
#         and about 0.8 pins per um of row each land an mcon pad that blocks
#         about 0.9 um of track, another 12%; 0.85 x 31% = 26%, and with the
#         20% that gives 1 - 0.74 x 0.8 = 0.41
#   met2  each pin's access takes about 0.6 um of one vertical track in a
#         2.72 um row, 8% of the track length (0.8 pins/um x 0.46 um pitch),
#         7% at 85%, giving 1 - 0.93 x 0.8 = 0.26
#   met3, met4  no cell shapes; the grid's met4 stripes are obstructions
#         that the router sees, so the flow's 0.2 stays

source [file join [file dirname [info script]] padding.tcl]

# met3 tracks half a pitch off the kit's, so that one track of each row
# runs midway between the rails. The grid's met4 stripes join the met1
# rails through via stacks whose met3 pads (0.33 um high, 1.6 um wide) sit
# on every rail under a stripe, the two stripes of a pair under alternate
# rails. A met3 wire that crosses a pair must keep out of 0.615 um from a
# rail at the default rule, and out of 1.065 um at the clock trunks' double
# width and spacing. On the kit's tracks (0.34, 1.02, 1.70 and 2.38 um from
# a rail) two of the four tracks of a row cross a pair, and no trunk can
# cross on a track: in run r13, 90 of the 106 pieces of trunk wire that
# the router wrote at single width (TAPER) on met3 lay at stripe crossings.
# At 0, 0.68, 1.36 and 2.04 um three tracks cross, and a trunk crosses on
# the middle one.
set met3 [[ord::get_db_tech] findLayer met3]
set row [lindex [[ord::get_db_block] getRows] 0]
set row_height [[$row getSite] getHeight]
set pitch [$met3 getPitchY]
set offset [expr {([lindex [$row getOrigin] 1] + $row_height / 2) % $pitch}]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $met3]
set units [[ord::get_db_block] getDbUnitsPerMicron]
make_tracks met3 -x_offset [expr {double([$met3 getOffsetX]) / $units}] -x_pitch [expr {double([$met3 getPitchX]) / $units}] \
  -y_offset [expr {double($offset) / $units}] -y_pitch [expr {double($pitch) / $units}]
utl::info FLW 992 "met3 tracks from [expr {double($offset) / $units}] um at a pitch of [expr {double($pitch) / $units}] um"

set_global_routing_layer_adjustment met1 0.41
set_global_routing_layer_adjustment met2 0.26
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.20

# Per-net layer ranges (NRX_NET_LAYERS_TCL, from the tools' make include):
# nets into the SRAMs' inputs on met1 to met3, since sign-off's antenna
# check counts their met4 against the SRAM pin's gate area alone (0.06 um2
# in the run-time LEF, which allows about 14 um of met4), and the clock
# trunks on met3 and met4, as the requirements ask.
if {![info exists ::env(NRX_NET_LAYERS_TCL)]} {
  utl::error FLW 957 "NRX_NET_LAYERS_TCL is not set: the per-net layer ranges would be left out"
}
source $::env(NRX_NET_LAYERS_TCL)
