# Denovo-NRX build and checks. Results go to build/, which is not committed.

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/nrx.toml

.PHONY: all model cases estimator open-cases unit signoff-function checks ci signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk

# Reference model self-tests and the error-rate study
model:
	$(PYTHON) model/run_all.py

# Test vectors of the testbench, from the model
cases:
	$(PYTHON) tests/gen_cases.py

# Phase tracking of the model's estimator against the plan's accuracy. Each
# failure must stand in signoff/pending, and a row whose test passes must go.
estimator:
	$(PYTHON) tests/estimator_accuracy.py

# Testbench cases that sign-off does not run, held to signoff/pending in the
# same way
open-cases:
	$(PYTHON) tests/run_cases.py

# Sign-off of the sources: lock, design, bench and mutants
signoff-function:
	signoff lock
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Unit benches of the RTL units
unit:
	$(PYTHON) tests/unit/frontend/run_all.py
	tests/unit/turbo/run.sh
	$(MAKE) -f tests/unit/control/Makefile

# The project's own checks beside the sign-off command
CHECKS_DIR       := build/checks
STITCHED_NETLIST := $(CHECKS_DIR)/nrx_placed.v

$(STITCHED_NETLIST): $(PLACED_DEF) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NRX_DEF=$(PLACED_DEF) NRX_NETLIST=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log

.PHONY: check-reset check-reset-netlist check-uplink check-derates check-scan check-trunks check-negative
check-reset:
	$(PYTHON) scripts/check_reset_x.py

check-reset-netlist: $(SYNTH_NETLIST) $(STITCHED_NETLIST)
	$(PYTHON) scripts/check_reset_x.py --netlist $(SYNTH_NETLIST) --out $(CHECKS_DIR)/reset_x_synth
	$(PYTHON) scripts/check_reset_x.py --netlist $(STITCHED_NETLIST) --out $(CHECKS_DIR)/reset_x_placed

check-uplink: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_uplink.py --netlist $(SYNTH_NETLIST)

check-derates: $(SYNTH_NETLIST) $(SRAM_VIEWS)
	$(PYTHON) scripts/check_derates.py --netlist $(SYNTH_NETLIST)

check-scan: $(STITCHED_NETLIST)
	$(PYTHON) scripts/check_scan.py --netlist $(STITCHED_NETLIST)

check-negative: $(SYNTH_NETLIST) $(STITCHED_NETLIST)
	$(PYTHON) scripts/check_negative.py --synth-netlist $(SYNTH_NETLIST) --stitched-netlist $(STITCHED_NETLIST)

checks: check-reset check-reset-netlist check-uplink check-derates check-scan check-negative

# Continuous integration, run by .ci/run: the sources in sign-off, the
# layout at full size through detailed routing with its checks, and the
# routed netlist's equivalence with the RTL
ci:
	signoff lock
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function -j 8
	$(MAKE) model
	$(MAKE) estimator open-cases
	$(MAKE) place
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out build/signoff/ci_early_synth
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/ci_early_placed
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) checks
	$(MAKE) finish ROUTE_THREADS=8
	$(MAKE) route-check route-check-bad ROUTE_THREADS=8
	$(MAKE) equivalence-route

clean:
	rm -rf build/*
