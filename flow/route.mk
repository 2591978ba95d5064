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
		constraints/func.sdc constraints/nrx_common.sdc flow/useful_skew.tcl $(NRX_REPAIR_PRICE_TCL) $(ROUTE_CONFIG)
	$(ROUTE_ORFS) do-cts

grt: $(ROUTE_RESULTS)/5_1_grt.odb

# Contacts of the kit's cell layouts that its LEF leaves out, made into
# obstructions of their cells at the end of the ECO on the routed database
HIDDEN_CONTACTS := $(FLOW_BUILD)/hidden_contacts.tcl

$(HIDDEN_CONTACTS): scripts/hidden_contacts.py
	$(KLAYOUT_PYTHON) scripts/hidden_contacts.py --gds $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --out $@

$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_CONFIG) flow/fastroute.tcl flow/global_route.tcl flow/padding.tcl flow/antenna.tcl $(NRX_NET_LAYERS_TCL)
	$(ROUTE_ORFS) do-5_1_grt

route: $(ROUTE_RESULTS)/5_route.odb

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb $(POST_DETAIL_ROUTE_TCL) $(NRX_NET_LAYERS_TCL) \
		$(HIDDEN_CONTACTS) flow/hidden_contacts.tcl $(NRX_TRUNK_REPAIR_TCL) $(NRX_TRUNK_WIDEN_TCL) $(NRX_TRUNK_LIFT_TCL) \
		scripts/trunk_pieces.py scripts/check_clock_trunks.py
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and parasitics, then the GDS merged with the
# kit's cells and the SRAM layouts
finish: $(ROUTE_DEF)

# The final report times the layout on global-route estimates: its own
# extraction refuses a layout with shorts (RCX-0577), and sign-off and the
# route check extract the parasitics themselves.
$(ROUTE_DEF): $(ROUTE_RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ROUTE_ORFS) RCX_RULES= do-6_report

gds: $(ROUTE_GDS)

$(ROUTE_GDS): $(ROUTE_DEF)
	$(ROUTE_ORFS) do-gds

# Layers and widths of every clock trunk net in the routed DEF
trunks: $(ROUTE_DEF)
	$(PYTHON) scripts/check_clock_trunks.py --def $(ROUTE_DEF) --report $(ROUTE_BUILD)/clock_trunks.txt

# Wire demand of the design after the clock tree against the tracks of met1
# to met4, and a picture of the global router's congestion with the macros
.PHONY: wire-demand
wire-demand: $(ROUTE_RESULTS)/5_1_grt.odb
	NRX_ODB=$(ROUTE_RESULTS)/4_cts.odb NRX_CELLS=$(ROUTE_BUILD)/cells.txt NRX_NETS=$(ROUTE_BUILD)/nets.txt \
		$(PNR_SHELL) flow/wire_demand.tcl > $(ROUTE_BUILD)/wire_demand.log
	$(PYTHON) scripts/wire_demand.py $(ROUTE_BUILD)/cells.txt $(ROUTE_BUILD)/nets.txt | tee $(ROUTE_BUILD)/wire_demand.txt
	$(PYTHON) scripts/congestion_map.py $(ROUTE_REPORTS)/congestion_post_recover_power.rpt \
		$(ORFS_LOGS)/2_2_floorplan_macro.log doc/images/nrx_congestion.png

# Picture of the routed design for the README
.PHONY: picture-routed
picture-routed: $(ROUTE_DEF)
	NRX_DEF=$(ROUTE_DEF) NRX_PNG=doc/images/nrx_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(ROUTE_BUILD)/picture.log 2>&1

# Cell area that each step adds from global placement to global routing, by
# the cause that its cells' names give
GROWTH_STAGES := $(ORFS_RESULTS)/3_3_place_gp $(ORFS_RESULTS)/3_4_place_resized \
	$(ORFS_RESULTS)/3_6_place_repair_timing $(ROUTE_RESULTS)/4_1_cts $(ROUTE_RESULTS)/5_1_grt

.PHONY: cell-growth
cell-growth: $(ROUTE_RESULTS)/5_1_grt.odb
	mkdir -p $(ROUTE_BUILD)/growth
	for stage in $(GROWTH_STAGES); do \
		NRX_ODB=$$stage.odb NRX_CELLS=$(ROUTE_BUILD)/growth/$$(basename $$stage).txt \
			$(PNR_SHELL) flow/cell_list.tcl > $(ROUTE_BUILD)/growth/$$(basename $$stage).log || exit 1; \
	done
	$(PYTHON) scripts/cell_growth.py $(foreach stage,$(GROWTH_STAGES),$(notdir $(stage))=$(ROUTE_BUILD)/growth/$(notdir $(stage)).txt) \
		| tee $(ROUTE_BUILD)/cell_growth.txt

# The whole sign-off on the routed design, and the timing and electrical
# checks alone between layouts
signoff-run: $(ROUTE_DEF) $(ROUTE_GDS)
	signoff run $(CONFIG) --out build/signoff/full -j 8

signoff-quick: $(ROUTE_DEF)
	signoff run $(CONFIG) --only slack,electrical --out build/signoff/quick -j 8

# Route check: the routed database in both modes against signoff/pending.
# It fails on an unconstrained end, a constraint that matches nothing, an
# illegal macro, an open supply or an unrouted net, and on router DRC
# violations or negative slack that the pending list does not name or that
# are worse than the row's figure; with CHECK_FLAGS=--strict (make signoff)
# on those whether listed or not.
ROUTE_CHECK_DIR := $(ROUTE_BUILD)/check

.PHONY: route-check route-check-bad
route-check: $(ROUTE_DEF)
	mkdir -p $(ROUTE_CHECK_DIR)
	for mode in func shift; do \
		NRX_BUILD=$(FLOW_BUILD) NRX_ODB=$(ROUTE_RESULTS)/6_final.odb NRX_SDC=constraints/$$mode.sdc \
			$(PNR_SHELL) -threads $(ROUTE_THREADS) flow/route_report.tcl > $(ROUTE_CHECK_DIR)/$$mode.log || exit 1; \
	done
	$(PYTHON) scripts/check_route.py --report func $(ROUTE_CHECK_DIR)/func.log \
		--report shift $(ROUTE_CHECK_DIR)/shift.log --drc $(ROUTE_REPORTS)/5_route_drc.rpt $(CHECK_FLAGS)

# The check must fail on constraints with a port that matches nothing and
# an input without a budget (tests/checks/route_unmatched.sed), and on three
# router violations listed at two, or at five in a strict run
route-check-bad: $(ROUTE_DEF)
	mkdir -p $(ROUTE_CHECK_DIR)
	sed -f tests/checks/route_unmatched.sed constraints/func.sdc > $(ROUTE_CHECK_DIR)/func_bad.sdc
	NRX_BUILD=$(FLOW_BUILD) NRX_ODB=$(ROUTE_RESULTS)/6_final.odb NRX_SDC=$(ROUTE_CHECK_DIR)/func_bad.sdc \
		$(PNR_SHELL) -threads $(ROUTE_THREADS) flow/route_report.tcl > $(ROUTE_CHECK_DIR)/func_bad.log
	! $(PYTHON) scripts/check_route.py --report func $(ROUTE_CHECK_DIR)/func_bad.log \
		--drc $(ROUTE_REPORTS)/5_route_drc.rpt > $(ROUTE_CHECK_DIR)/bad.txt
	grep -q "^FAIL  func: constraint matches nothing: .*m_axis_tready_missing" $(ROUTE_CHECK_DIR)/bad.txt
	grep -q "^FAIL  func: constraint gap: .*input port missing set_input_delay" $(ROUTE_CHECK_DIR)/bad.txt
	grep "^FAIL" $(ROUTE_CHECK_DIR)/bad.txt
	printf 'violation type: Short\nviolation type: Short\nviolation type: Short\n' > $(ROUTE_CHECK_DIR)/drc_three.rpt
	printf 'route-drc  2 router violations\n' > $(ROUTE_CHECK_DIR)/pending_two.txt
	printf 'route-drc  5 router violations\n' > $(ROUTE_CHECK_DIR)/pending_five.txt
	! $(PYTHON) scripts/check_route.py --report func $(ROUTE_CHECK_DIR)/func.log --drc $(ROUTE_CHECK_DIR)/drc_three.rpt \
		--pending $(ROUTE_CHECK_DIR)/pending_two.txt > $(ROUTE_CHECK_DIR)/bad_worse.txt
	grep "^FAIL  router_drc -3, worse than the -2 of the pending row route-drc" $(ROUTE_CHECK_DIR)/bad_worse.txt
	! $(PYTHON) scripts/check_route.py --report func $(ROUTE_CHECK_DIR)/func.log --drc $(ROUTE_CHECK_DIR)/drc_three.rpt \
		--pending $(ROUTE_CHECK_DIR)/pending_five.txt --strict > $(ROUTE_CHECK_DIR)/bad_strict.txt
	grep "^FAIL  router_drc -3, listed as route-drc; a strict run fails on it" $(ROUTE_CHECK_DIR)/bad_strict.txt

# Gate-level checks on the routed netlist: scan shift through every chain,
# the four-state run after reset and the uplink's stages
ROUTED_NETLIST := $(ROUTE_BUILD)/nrx_routed.v

$(ROUTED_NETLIST): $(ROUTE_DEF) scripts/write_netlist.tcl
	NRX_DEF=$(ROUTE_DEF) NRX_NETLIST=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(ROUTE_BUILD)/write_netlist.log

.PHONY: routed-checks signoff
routed-checks: $(ROUTED_NETLIST)
	$(PYTHON) scripts/check_scan.py --netlist $(ROUTED_NETLIST) --out $(ROUTE_BUILD)/scan
	$(PYTHON) scripts/check_reset_x.py --netlist $(ROUTED_NETLIST) --out $(ROUTE_BUILD)/reset_x
	$(PYTHON) scripts/check_uplink.py --netlist $(ROUTED_NETLIST) --simulate netlist --out $(ROUTE_BUILD)/uplink

# Whole sign-off from a clean checkout: the layout to GDS, the command in
# both modes, and the project's own checks beside it. Every step runs, and
# the target fails at the end if any of them failed. The project's checks
# run strict here: a miss fails even where signoff/pending lists it.
# SIGNOFF_FLAGS=--record writes the figures of the run to runs/signoff.csv
signoff:
	$(MAKE) gds
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full -j 8 || status=1; \
	$(MAKE) trunks || status=1; \
	$(MAKE) route-check CHECK_FLAGS=--strict || status=1; \
	$(MAKE) layout-findings || status=1; \
	$(MAKE) routed-checks || status=1; \
	$(MAKE) check-floorplan CHECK_FLAGS=--strict || status=1; \
	$(MAKE) check-derates || status=1; \
	$(MAKE) equivalence-route || status=1; \
	exit $$status

# Layout findings of the design review on the routed design: SRAM address
# and mask pin slews (DR6), port register clock arrivals (DR10) and SRAM
# read paths (DR11) at ss, and the check's failing input
FINDINGS_DIR := $(ROUTE_BUILD)/findings

.PHONY: layout-findings
layout-findings: $(ROUTE_DEF)
	mkdir -p $(FINDINGS_DIR)
	NRX_BUILD=$(FLOW_BUILD) NRX_ODB=$(ROUTE_RESULTS)/6_final.odb NRX_SDC=constraints/func.sdc NRX_WIRES=routed \
		$(PNR_SHELL) -threads $(ROUTE_THREADS) flow/layout_findings.tcl > $(FINDINGS_DIR)/findings.log
	sed -f tests/checks/findings_slew.sed $(FINDINGS_DIR)/findings.log > $(FINDINGS_DIR)/findings_bad.log
	! $(PYTHON) scripts/check_layout_findings.py --log $(FINDINGS_DIR)/findings_bad.log > $(FINDINGS_DIR)/bad.txt
	grep -q "^FAIL  DR6: 1 pins over 0.5 ns" $(FINDINGS_DIR)/bad.txt
	$(PYTHON) scripts/check_layout_findings.py --log $(FINDINGS_DIR)/findings.log --report $(FINDINGS_DIR)/findings.tsv
