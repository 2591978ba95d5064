# Team tools behind the project's make targets: synthesis by gatesyn, layout by
# laypnr (OpenROAD's commands), equivalence by eqcheck

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

ENGINES  ?= 4
SYNTH_DIR     := build/flow/synth/engines$(ENGINES)
SYNTH_NETLIST := $(SYNTH_DIR)/nrx.v
SRAM_LIB_DIR  := build/flow/lib

# The layout flow runs on laypnr in place of openroad
export OPENROAD_EXE := $(LAYPNR)

# ECO stage of the routed database: the layout tool's own repair on
# extracted wires, sourced by the flow after detailed routing
export POST_DETAIL_ROUTE_TCL := $(abspath tools/eco_route.tcl)

# Clock trunk repair, the ECO's last step
export NRX_TRUNK_REPAIR_TCL := $(abspath tools/trunk_repair.tcl)
# and its widening of single-width paths in place
export NRX_TRUNK_WIDEN_TCL := $(abspath tools/trunk_widen.tcl)
# and its lifting of pin jogs onto met3 and met4
export NRX_TRUNK_LIFT_TCL := $(abspath tools/trunk_lift.tcl)

# Routing layers of the SRAM input nets, the clock trunks and the core reset
# tree by the layout tool's per-net setting, sourced by the global-route hook
# and by the ECO stage
export NRX_NET_LAYERS_TCL := $(abspath tools/net_layers.tcl)

# Price of speed in the timing repairs, sourced by the clock tree's hook
export NRX_REPAIR_PRICE_TCL := $(abspath tools/repair_price.tcl)
PNR_SHELL := $(LAYPNR) -no_init -exit

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/nrx_common.sdc \
		$(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(ENGINES) $(SRAM_LIB_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^Note: \[FLOW-040\]|^cells |^registers |^area |^worst slack" $(SYNTH_DIR)/synth.log

# Reference of the RTL and the equivalence job for the synthesized netlist
EQ_DIR := $(SYNTH_DIR)/eq

.PHONY: equivalence-synth
equivalence-synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top nrx -G ENGINES=$(ENGINES) \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--lib $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		--lib $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
		--findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@KIT@|$(PDK_ROOT)/sky130A/libs.ref|g' -e 's|@SRAM@|$(abspath $(SRAM_LIB_DIR))|g' \
		tools/eqcheck_synth.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml

# Equivalence of the placed netlist with the RTL, in the functional mode:
# scan_en held at 0 and the scan outputs taken off both designs
PLACE_EQ_DIR := build/flow/eq_place

.PHONY: equivalence-place
equivalence-place: build/flow/nrx_placed.def
	rm -rf $(PLACE_EQ_DIR) && mkdir -p $(PLACE_EQ_DIR)/in
	NRX_ODB=$(abspath build/flow/orfs/results/sky130hd/nrx/base/3_6_place_repair_timing.odb) \
		NRX_NETLIST=$(PLACE_EQ_DIR)/placed.v $(PNR_SHELL) flow/write_netlist.tcl
	$(PYTHON) tools/drop_port.py $(PLACE_EQ_DIR)/placed.v scan_out $(PLACE_EQ_DIR)/in/net.v
	$(GATESYN) ref --top nrx -G ENGINES=$(ENGINES) --remove-port scan_out \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--lib $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		--lib $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
		--findings $(PLACE_EQ_DIR)/in/ref.found -o $(PLACE_EQ_DIR)/in/ref.v $(RTL_FILES)
	sed -e 's|@KIT@|$(PDK_ROOT)/sky130A/libs.ref|g' -e 's|@SRAM@|$(abspath $(SRAM_LIB_DIR))|g' \
		tools/eqcheck_place.yaml > $(PLACE_EQ_DIR)/job.yaml
	cd "$$(realpath $(PLACE_EQ_DIR))" && $(EQCHECK) --config job.yaml

# Equivalence of the routed netlist with the RTL, as for the placed one.
# Fill, decap, tap and antenna diode cells have no logic and are ignored.
ROUTE_EQ_DIR := build/route/eq_route

.PHONY: equivalence-route
equivalence-route: finish
	rm -rf $(ROUTE_EQ_DIR) && mkdir -p $(ROUTE_EQ_DIR)/in
	NRX_ODB=$(abspath $(ROUTE_RESULTS)/6_final.odb) \
		NRX_NETLIST=$(ROUTE_EQ_DIR)/routed.v $(PNR_SHELL) flow/write_netlist.tcl
	$(PYTHON) tools/drop_port.py $(ROUTE_EQ_DIR)/routed.v scan_out $(ROUTE_EQ_DIR)/in/net.v
	$(GATESYN) ref --top nrx -G ENGINES=$(ENGINES) --remove-port scan_out \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--lib $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		--lib $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
		--findings $(ROUTE_EQ_DIR)/in/ref.found -o $(ROUTE_EQ_DIR)/in/ref.v $(RTL_FILES)
	sed -e 's|@KIT@|$(PDK_ROOT)/sky130A/libs.ref|g' -e 's|@SRAM@|$(abspath $(SRAM_LIB_DIR))|g' \
		tools/eqcheck_route.yaml > $(ROUTE_EQ_DIR)/job.yaml
	cd "$$(realpath $(ROUTE_EQ_DIR))" && $(EQCHECK) --config job.yaml

# Options of the layout tool's own for the hand-off views (flow/handoff.mk):
# the abstract keeps the real shapes within 5 um of the die edge, where the
# pins are, and closes each layer inside that band; the extraction goes on
# over the shorts of an unfinished route instead of refusing the layout
PNR_ABSTRACT_ARGS := -edge_detail 5
PNR_EXTRACT_ARGS  := -allow_connection_faults
