# Hand-off views of the routed nrx for the modem top, built from the final
# database of route.mk into build/handoff

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
ROUTE_ODB       := $(ROUTE_RESULTS)/6_final.odb
RCX_RULES_DIR   := $(PDK_ROOT)/sky130A/libs.tech/openlane

# Extraction rules of each corner: maximum RC at the slow corner, nominal at
# the typical one and minimum at the fast one, as sign-off pairs them
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min

HANDOFF_GDS      := $(HANDOFF_DIR)/nrx.gds
HANDOFF_LEF      := $(HANDOFF_DIR)/nrx.lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/nrx.v $(HANDOFF_DIR)/nrx_pg.v
HANDOFF_SPEF     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nrx_$(corner).spef)
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nrx_$(corner).lib)
HANDOFF_SDC      := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/nrx_$(mode).sdc)
HANDOFF_VIEWS    := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIBS) \
	$(HANDOFF_SDC) $(HANDOFF_DIR)/clocks.txt $(HANDOFF_DIR)/clock_trunks.txt

HANDOFF_ENV = NRX_ROOT=$(CURDIR) NRX_BUILD=$(FLOW_BUILD) NRX_ODB=$(ROUTE_ODB)

.PHONY: handoff check-views check-views-bad

# Every view, then the check that holds them to each other
handoff: $(HANDOFF_VIEWS)
	$(CHECK_VIEWS) --lef $(HANDOFF_LEF)

# GDS merged with the kit's cells and the SRAMs, pins on the drawing layers
$(HANDOFF_GDS): $(ROUTE_GDS) scripts/handoff_gds.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_gds.py $(ROUTE_GDS) $@

# LEF abstract with antenna data on every signal pin, met5 left to the straps
$(HANDOFF_LEF): $(ROUTE_DEF) flow/handoff_lef.tcl scripts/handoff_lef.py
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) NRX_LEF=$(HANDOFF_WORK)/nrx_abstract.lef NRX_ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" \
		$(PNR_SHELL) -threads $(HANDOFF_THREADS) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_WORK)/nrx_abstract.lef $@

$(HANDOFF_NETLISTS) &: $(ROUTE_DEF) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) NRX_NETLIST=$(HANDOFF_DIR)/nrx.v NRX_NETLIST_PG=$(HANDOFF_DIR)/nrx_pg.v \
		$(PNR_SHELL) -threads $(HANDOFF_THREADS) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log

$(HANDOFF_DIR)/nrx_%.spef: $(ROUTE_DEF) flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) NRX_SPEF=$@ NRX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(RC_$*).calibre \
		NRX_TECH_LEF=$(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$(RC_$*).tlef \
		NRX_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
		$(PNR_SHELL) -threads $(HANDOFF_THREADS) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log

# Functional constraints for the timing models, without set_driving_cell
$(HANDOFF_WORK)/model_func.sdc: constraints/func.sdc constraints/nrx_common.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/nrx_common.sdc > $(HANDOFF_WORK)/model_common.sdc
	sed 's|^source constraints/nrx_common.sdc$$|source $(HANDOFF_WORK)/model_common.sdc|' constraints/func.sdc > $@
	! grep -q "set_driving_cell\|source constraints/" $@ $(HANDOFF_WORK)/model_common.sdc

# Timing model and clock report of each corner, one session each, then the
# derates onto the model's clock-to-output and clock tree arcs
$(HANDOFF_DIR)/nrx_%.lib $(HANDOFF_WORK)/clocks_%.txt: $(HANDOFF_DIR)/nrx_%.spef $(HANDOFF_WORK)/model_func.sdc \
		flow/handoff_timing.tcl flow/clock_report.tcl scripts/derate_model.py $(SRAM_VIEWS)
	$(HANDOFF_ENV) NRX_CORNER=$* NRX_SPEF=$(HANDOFF_DIR)/nrx_$*.spef NRX_SDC=$(HANDOFF_WORK)/model_func.sdc \
		NRX_CELL_LIB=$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib \
		NRX_LIB=$(HANDOFF_WORK)/nrx_$*.lib NRX_CLOCK_REPORT=$(HANDOFF_WORK)/clocks_$*.txt \
		$(PNR_SHELL) -threads $(HANDOFF_THREADS) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log
	$(PYTHON) scripts/derate_model.py $(HANDOFF_WORK)/nrx_$*.lib.raw $(HANDOFF_WORK)/nrx_$*.lib.derates \
		$(HANDOFF_DIR)/nrx_$*.lib

$(HANDOFF_DIR)/clocks.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).txt)
	cat $^ > $@
	cat $@

# Constraints of each mode at the block's ports
$(HANDOFF_DIR)/nrx_%.sdc: constraints/%.sdc constraints/nrx_common.sdc $(ROUTE_DEF) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) NRX_MODE=$* NRX_MODE_SDC=constraints/$*.sdc NRX_SDC=$@ \
		NRX_CELL_LIB=$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		$(PNR_SHELL) -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log

# The trunk report of 'make trunks'. It is handed over whatever it finds,
# and a script that cannot run writes no report, so that fails here.
$(HANDOFF_DIR)/clock_trunks.txt: $(ROUTE_DEF) scripts/check_clock_trunks.py
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	$(PYTHON) scripts/check_clock_trunks.py --def $(ROUTE_DEF) --report $@ > $(HANDOFF_WORK)/trunks.log \
		|| grep -q "wire groups breaking the rule" $@
	tail -1 $@

# The views against each other
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --liberty $(HANDOFF_LIBS) --netlist $(HANDOFF_DIR)/nrx.v \
	--netlist-pg $(HANDOFF_DIR)/nrx_pg.v --spef $(HANDOFF_SPEF) --sdc $(HANDOFF_SDC) --gds $(HANDOFF_GDS)

check-views: $(HANDOFF_VIEWS)
	$(CHECK_VIEWS) --lef $(HANDOFF_LEF)

# The check must fail on a LEF with one pin renamed and one pin without its
# antenna data (tests/checks/views_bad_lef.sed)
check-views-bad: $(HANDOFF_VIEWS)
	sed -f tests/checks/views_bad_lef.sed $(HANDOFF_LEF) > $(HANDOFF_WORK)/nrx_bad.lef
	! $(CHECK_VIEWS) --lef $(HANDOFF_WORK)/nrx_bad.lef > $(HANDOFF_WORK)/check_views_bad.txt
	grep -q "^FAIL  LEF antenna data: m_axis_tready has no ANTENNAGATEAREA" $(HANDOFF_WORK)/check_views_bad.txt
	grep -q "^FAIL  Liberty nrx_tt_025C_1v80.lib: re_valid is in the Liberty .* but not in the LEF" \
		$(HANDOFF_WORK)/check_views_bad.txt
	grep -q "^FAIL  netlist nrx.v: re_valid_renamed is in the LEF but not in the netlist" $(HANDOFF_WORK)/check_views_bad.txt
	grep -q "^FAIL  GDS nrx.gds: re_valid_renamed is in the LEF but not in the GDS labels" $(HANDOFF_WORK)/check_views_bad.txt
	grep "^FAIL" $(HANDOFF_WORK)/check_views_bad.txt

# Pin and budget tables of the integration notes, from the views
.PHONY: integration-tables
integration-tables: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/integration_tables.py --views $(HANDOFF_DIR)
