# Clock trees, routing, GDS, the clock trunk report and the whole sign-off
# run of nrx, from the placed design of flow.mk

ROUTE_BUILD   := build/route
ROUTE_WORK    := $(abspath $(ROUTE_BUILD)/orfs)
ROUTE_RESULTS := $(ROUTE_WORK)/results/sky130hd/nrx/base
ROUTE_LOGS    := $(ROUTE_WORK)/logs/sky130hd/nrx/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/sky130hd/nrx/base
ROUTE_THREADS ?= 4

# Each stage is run by its do- target, so that make here decides what is
# stale; a stage that changed starts again from the saved stage before it.
# The settings count from global routing on: after a change of the tree's
# settings, run 'make cts -W flow/cts.tcl'.
ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_route.mk \
	WORK_HOME=$(ROUTE_WORK) NUM_CORES=$(ROUTE_THREADS) NRX_SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST))

ROUTE_PLACED ?= $(ORFS_RESULTS)/3_6_place_repair_timing.odb
ROUTE_DEF    := $(ROUTE_RESULTS)/6_final.def
ROUTE_GDS    := $(ROUTE_RESULTS)/6_final.gds
ROUTE_CONFIG := flow/config_route.mk flow/config.mk

.PHONY: cts grt route finish gds trunks signoff-run signoff-quick

# Placed design as the start of the later stages
$(ROUTE_RESULTS)/3_place.odb: $(ROUTE_PLACED)
	mkdir -p $(@D)
	cp $(ROUTE_PLACED) $@
	cp $(dir $(ROUTE_PLACED))3_place.sdc $(@D)/3_place.sdc
	cp $(dir $(ROUTE_PLACED))1_2_yosys.sdc $(@D)/1_2_yosys.sdc

cts: $(ROUTE_RESULTS)/4_cts.odb

$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb flow/cts.tcl flow/padding.tcl \
		constraints/func.sdc constraints/nrx_common.sdc
	$(ROUTE_ORFS) do-cts

grt: $(ROUTE_RESULTS)/5_1_grt.odb

$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_CONFIG) flow/fastroute.tcl flow/antenna.tcl
	$(ROUTE_ORFS) do-5_1_grt

route: $(ROUTE_RESULTS)/5_route.odb

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and parasitics, then the GDS merged with the
# kit's cells and the SRAM layouts
finish: $(ROUTE_DEF)

$(ROUTE_DEF): $(ROUTE_RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(ROUTE_GDS)

$(ROUTE_GDS): $(ROUTE_DEF)
	$(ROUTE_ORFS) do-gds

# Layers and widths of every clock trunk net in the routed DEF
trunks: $(ROUTE_DEF)
	$(PYTHON) scripts/check_clock_trunks.py --def $(ROUTE_DEF) --report $(ROUTE_BUILD)/clock_trunks.txt

# The whole sign-off on the routed design, and the timing and electrical
# checks alone between layouts
signoff-run: $(ROUTE_DEF) $(ROUTE_GDS)
	signoff run $(CONFIG) --out build/signoff/full -j 8

signoff-quick: $(ROUTE_DEF)
	signoff run $(CONFIG) --only slack,electrical --out build/signoff/quick -j 8
