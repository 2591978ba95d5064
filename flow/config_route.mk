# Settings of the later stages of nrx: clock trees, routing and the GDS.
# The placed design comes from the settings in config.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock trees
# Skew is bounded so that the port registers of each interface stay within
# the clocks check's window of the mean arrival (design review DR10). A
# limit of 0.20 ns left the tree builder no room of its own: it kept back
# 416 ps for what cells and routing may add (CTS-0911) and balanced the
# tree to 54 ps at 3.5 ns of latency, 11 to 14 cells deep; the late and
# early derates of the long-life grade then part a register pair that shares
# only the top of the tree by about 0.65 ns, and the turbo decoder's control
# paths (block size to CRC, interleaver places) missed setup by up to
# 0.57 ns. At 0.50 ns the builder balanced to 97 ps at 3.2 to 3.3 ns, and
# the same layout's sign-off setup went from -0.575 to -0.200 ns. The sink
# slew aim leaves room under 0.40 ns at ss and 150 ps at typical; an aim of
# 0.25 ns gave up to 191 ps at typical on the routed layout. The trunk rule
# goes on in the hook, so the tree builds none of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-max_skew 0.50 -max_slew 0.20
export PRE_CTS_TCL            = $(NRX_ROOT)/flow/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(NRX_ROOT)/flow/cts.tcl
export NRX_ROUTE_SDC          = $(NRX_ROOT)/constraints/func.sdc


# Global routing, then antenna repair with a margin in its own hook. The
# placed design still overflows met1 to met4 (runs/floorplan_2.rst), and
# the route is taken on all the same, so that sign-off measures every miss
# of the layout.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL  = $(NRX_ROOT)/flow/global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(NRX_ROOT)/flow/antenna.tcl

# Detailed routing within a time limit, which bounds the flow in CI while
# the layout overflows. The router cures antennas as it goes, and sign-off
# counts those that are left.
export DETAILED_ROUTE_ARGS          = -droute_time_limit 1200 -verbose 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The cells' hidden contacts (flow/route.mk) and the script that makes them
# obstructions, for the end of the ECO
export NRX_HIDDEN_CONTACTS     = $(NRX_BUILD)/hidden_contacts.tcl
export NRX_HIDDEN_CONTACTS_TCL = $(NRX_ROOT)/flow/hidden_contacts.tcl

# Clock trunk repair at the end of the ECO: the pieces of trunk wire off the
# rule and the nets beside them, found in the routed DEF
export NRX_TRUNK_PIECES = $(NRX_ROOT)/scripts/trunk_pieces.py
export NRX_PYTHON      ?= $(or $(PYTHON),python3)
