# Layout of nrx through placement, the early sign-off and the floorplan check.
# tools/tools.mk gives the synthesis rule and the layout program.

FLOW_BUILD   := build/flow
KIT_LIBS     := $(PDK_ROOT)/sky130A/libs.ref
ORFS_WORK    := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/nrx/base
ORFS_LOGS    := $(ORFS_WORK)/logs/sky130hd/nrx/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/nrx/base
FLOW_THREADS ?= 4

# The stock flow, with the netlist copied in beforehand; -o keeps make from
# synthesizing again
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) NRX_SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS  := $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro).lib $(FLOW_BUILD)/lef/$(macro).lef)

FLOORPLAN_DEF := $(FLOW_BUILD)/nrx_floorplan.def
PLACED_DEF := $(FLOW_BUILD)/nrx_placed.def
GLOBAL_DEF := $(FLOW_BUILD)/nrx_global.def

.PHONY: synth floorplan place early early-synth check-floorplan

# Run-time SRAM views: the Liberty with 0.5 ns in place of the 0.04 ns limit
# on address and mask pins, the LEF with an antenna gate area on every input
# pin
$(SRAM_LIB_DIR)/%.lib: $(KIT_LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@

$(FLOW_BUILD)/lef/%.lef: $(KIT_LIBS)/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

synth: $(SYNTH_NETLIST)

# A new netlist, setting or hook starts the layout afresh
FLOW_HOOKS := $(addprefix flow/,scan_replace.tcl floorplan.tcl macro_registers.tcl tapcell.tcl pdn.tcl \
	fastroute.tcl pins.tcl global_place_start.tcl pin_registers.tcl scan_stitch.tcl placed_registers.tcl \
	padding.tcl lock_registers.tcl reset_tree.tcl resize_start.tcl channel_blockages.tcl repair_limits.tcl)

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(SRAM_VIEWS) flow/config.mk $(FLOW_HOOKS) \
		constraints/func.sdc constraints/nrx_common.sdc
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS) $(ORFS_WORK)/objects
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

# Placement with a timing repair after it, then DEF of the floorplan, the
# global and the final placement, and the timing of the result
place: $(PLACED_DEF)

$(PLACED_DEF) $(GLOBAL_DEF) $(FLOORPLAN_DEF) $(ORFS_RESULTS)/3_6_place_repair_timing.odb &: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) place place_repair_timing
	NRX_ODB=$(ORFS_RESULTS)/2_floorplan.odb NRX_DEF=$(FLOORPLAN_DEF) $(PNR_SHELL) flow/write_def.tcl
	NRX_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb NRX_DEF=$(GLOBAL_DEF) $(PNR_SHELL) flow/write_def.tcl
	NRX_ODB=$(ORFS_RESULTS)/3_6_place_repair_timing.odb NRX_DEF=$(PLACED_DEF) $(PNR_SHELL) flow/write_def.tcl
	NRX_BUILD=$(FLOW_BUILD) NRX_ODB=$(ORFS_RESULTS)/3_6_place_repair_timing.odb NRX_SDC=constraints/func.sdc \
		NRX_REPORT=$(FLOW_BUILD)/placed_timing.txt \
		NRX_PATHS=3000 $(PNR_SHELL) -threads $(FLOW_THREADS) flow/report_timing.tcl > $(FLOW_BUILD)/placed_timing.log
	head -8 $(FLOW_BUILD)/placed_timing.txt

# Early sign-off on the placed DEF and on the synthesized netlist
early: $(PLACED_DEF) early-synth
	signoff run signoff/nrx.toml --early $(PLACED_DEF)

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/nrx.toml --early $(SYNTH_NETLIST)

# Floorplan and settings against the plan. A miss listed in signoff/pending
# stays open while it is no worse than the row's figure; make signoff passes
# CHECK_FLAGS=--strict, which fails on every miss.
check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF) $(GLOBAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
		--global $(GLOBAL_DEF) --config flow/config.mk --pending signoff/pending $(CHECK_FLAGS)

# The check must fail on a damaged copy: one macro turned over and one pin
# moved to the wrong edge (tests/checks/check_floorplan_bad.sed). With the
# scan flops grown (tests/checks/density_grown.sed) the density must fail
# in a strict run even though signoff/pending lists it, and in a run against
# the pending list because it is worse than the row's figure.
BAD_DEF := $(FLOW_BUILD)/nrx_placed_bad.def
BAD_GLOBAL_DEF := $(FLOW_BUILD)/nrx_global_dense.def

.PHONY: check-floorplan-bad
check-floorplan-bad: $(FLOORPLAN_DEF) $(PLACED_DEF) $(GLOBAL_DEF)
	sed -f tests/checks/check_floorplan_bad.sed $(PLACED_DEF) > $(BAD_DEF)
	! $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(BAD_DEF) \
		--global $(GLOBAL_DEF) --config flow/config.mk > $(FLOW_BUILD)/check_floorplan_bad.txt
	grep -q "^FAIL  macros: .*(process 0 bank 0) FS" $(FLOW_BUILD)/check_floorplan_bad.txt
	grep -q "^FAIL  pins: .*re_valid on the south edge" $(FLOW_BUILD)/check_floorplan_bad.txt
	grep "^FAIL  \(macros\|pins\)" $(FLOW_BUILD)/check_floorplan_bad.txt
	sed -f tests/checks/density_grown.sed $(GLOBAL_DEF) > $(BAD_GLOBAL_DEF)
	for flags in --strict ""; do \
		! $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
			--global $(BAD_GLOBAL_DEF) --config flow/config.mk --pending signoff/pending $$flags \
			> $(FLOW_BUILD)/check_floorplan_dense$$flags.txt || exit 1; \
		grep "^FAIL  density: middle" $(FLOW_BUILD)/check_floorplan_dense$$flags.txt || exit 1; \
	done

# Static drop of the grid on the placed design (an estimate: default
# activity, every top strap a source)
.PHONY: ir-estimate
ir-estimate:
	NRX_BUILD=$(FLOW_BUILD) NRX_ODB=$(ORFS_RESULTS)/3_6_place_repair_timing.odb \
		$(PNR_SHELL) -threads $(FLOW_THREADS) flow/ir_estimate.tcl > $(FLOW_BUILD)/ir_estimate.log

# Picture of the placed design for the README, cells coloured by unit and
# macros named; KLayout's Python draws it
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
PICTURE_LEFS   := --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach lef,$(wildcard $(FLOW_BUILD)/lef/*.lef),--lef $(lef))

.PHONY: picture
picture: $(PLACED_DEF)
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(PLACED_DEF) $(PICTURE_LEFS) --png doc/images/nrx_placed.png
