# OpenROAD-flow-scripts settings for nrx, by stage

export DESIGN_NAME     = nrx
export DESIGN_NICKNAME = nrx
export PLATFORM        = sky130hd

NRX_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NRX_BUILD := $(NRX_ROOT)/build/flow
KIT_LIBS  := $(PDK_ROOT)/sky130A/libs.ref

# Synthesis is run before the flow, which takes its netlist as it stands
export VERILOG_FILES       = $(wildcard $(NRX_ROOT)/rtl/*.sv)
export SYNTH_NETLIST_FILES = $(NRX_SYNTH_NETLIST)
export SDC_FILE            = $(NRX_ROOT)/constraints/func.sdc

# The flow's SDC leaves scan_en free, so that repair sees the shift paths as
# well (see constraints/func.sdc)
export NRX_SCAN_EN_FREE = 1

# Macros: run-time copies of the SRAM views, the Liberty with 0.5 ns in place
# of its 0.04 ns pin limit and the LEF with antenna gate areas
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(NRX_BUILD)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(NRX_BUILD)/lib/$(macro).lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sky130_sram_macros/gds/$(macro).gds)

# Corners: slow for setup, fast for hold
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan: the 1.6:1 outline of 56% utilization at RTL freeze, with the
# core on the site grid, scan flops, macros with 15 um keep-outs, taps and
# the grid
export DIE_AREA             = 0 0 3116 1948
export CORE_AREA            = 5.52 5.44 3110.06 1942.08
export POST_FLOORPLAN_TCL   = $(NRX_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(NRX_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO     = 15 15
export POST_MACRO_PLACE_TCL = $(NRX_ROOT)/flow/macro_registers.tcl
export TAPCELL_TCL          = $(NRX_ROOT)/flow/tapcell.tcl
export PDN_TCL              = $(NRX_ROOT)/flow/pdn.tcl

# Routing layers: signals on met1 to met4, clock trunks from met3
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL         = $(NRX_ROOT)/flow/fastroute.tcl

# Placement: pins by interface, then before the main pass the SRAM and
# uplink registers fixed at their places, the chains stitched by the main
# pass's places and the reset tree built before the first repair, those
# registers locked after detailed placement, and a second repair after the
# timing repair
export PRE_IO_PLACEMENT_TCL              = $(NRX_ROOT)/flow/pins.tcl
export PLACE_PINS_ARGS                   = -min_distance 1 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_TCL              = $(NRX_ROOT)/flow/global_place_start.tcl
export PRE_DETAIL_PLACE_TCL              = $(NRX_ROOT)/flow/padding.tcl
export PRE_RESIZE_TCL                    = $(NRX_ROOT)/flow/resize_start.tcl
export POST_DETAIL_PLACE_TCL             = $(NRX_ROOT)/flow/lock_registers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(NRX_ROOT)/flow/repair_limits.tcl

# Timing-driven placement. With the chains stitched before the main pass it
# spread each engine over the die (runs/floorplan_2.rst); with the chains
# stitched after it, it shortens the placed wire from 6.9 to 5.9 m and the
# global-route overflow from 43,300 to 7,575 tracks, and the setup miss at
# global routing from -2.1 to -0.75 ns (runs/route_6.rst).
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Target density 0.05 above the uniform one. With the chains stitched after
# placement the wire no longer asks for packing: an addition of 0.35 left
# 23,869 tracks of global-route overflow in the packed middle band, 0.20
# left 15,565 and 0.10 left 11,688 (runs/route_6.rst). The present netlist
# at 0.10 left 16,772, and the nets that global routing then took round the
# middle band cost 1.4 ns of setup after the repair; at 0.05 it left 13,750
# and setup was met there (runs/closure_8.rst). Cells swell in crowded
# places until routes would fill 80% of the tracks, the share that detailed
# routing on met1 to met4 can take, and no place is packed beyond 90%.
export PLACE_DENSITY_LB_ADDON = 0.05
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.8 -routability_max_density 0.9

# Repair margins for the two corners
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.0
