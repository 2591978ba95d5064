# Unit tests of the control units: ring node, crossings, both together,
# scheduler, block output and uplink pass-through. Run from the repository root:
#   make -f tests/unit/control/Makefile            two-state runs (Verilator)
#   make -f tests/unit/control/Makefile four-state four-state runs of the same benches
#   make -f tests/unit/control/Makefile negative   each bench against a broken unit, which must fail

SHELL     := /bin/bash
PYTHON    ?= python3
VERILATOR ?= verilator
UNIT      := tests/unit/control
OUT       := build/control

.PHONY: all four-state negative clean-control

all:

# The four-state simulator's command line comes from the tools' make include
-include tools/tools.mk

PKG := rtl/nrx_pkg.sv

ring_files  := $(PKG) rtl/nrx_ring_node.sv $(UNIT)/tb_ring_node.sv
cdc_files   := $(PKG) rtl/nrx_sync.sv rtl/nrx_reset_sync.sv rtl/nrx_cfg_cdc.sv $(UNIT)/tb_cfg_cdc.sv
sched_files := $(PKG) rtl/nrx_scheduler.sv $(UNIT)/tb_scheduler.sv
axis_files  := rtl/nrx_axis_out.sv $(UNIT)/tb_axis_out.sv
pass_files  := rtl/nrx_passthru.sv $(UNIT)/tb_passthru.sv
both_files  := $(PKG) rtl/nrx_sync.sv rtl/nrx_reset_sync.sv rtl/nrx_ring_node.sv rtl/nrx_cfg_cdc.sv $(UNIT)/tb_ring_cdc.sv

ring_top  := tb_ring_node
cdc_top   := tb_cfg_cdc
sched_top := tb_scheduler
axis_top  := tb_axis_out
pass_top  := tb_passthru
both_top  := tb_ring_cdc

# Runs: bench, seed and plusargs. The crossing runs at 104 and 25 MHz in every
# pairing, with a random phase between the clocks in each run.
RUNS := \
  ring:1: ring:2: ring:3: \
  cdc:1:+core_ps=9615+ring_ps=40000 cdc:2:+core_ps=9615+ring_ps=40000 cdc:3:+core_ps=9615+ring_ps=40000 \
  cdc:4:+core_ps=9615+ring_ps=9615 cdc:5:+core_ps=40000+ring_ps=40000 cdc:6:+core_ps=40000+ring_ps=9615 \
  sched:1: sched:2: sched:3: \
  axis:1: axis:2: axis:3: \
  pass:1: \
  both:1: both:2:

BENCHES := ring cdc sched axis pass both

# Shell code that sets files and top for the bench named in b
select_bench = case $$b in \
  ring) files="$(ring_files)"; top=$(ring_top);; \
  cdc) files="$(cdc_files)"; top=$(cdc_top);; \
  sched) files="$(sched_files)"; top=$(sched_top);; \
  axis) files="$(axis_files)"; top=$(axis_top);; \
  pass) files="$(pass_files)"; top=$(pass_top);; \
  both) files="$(both_files)"; top=$(both_top);; \
  esac

$(OUT)/%/tb: FORCE
	mkdir -p $(OUT)/$*
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique \
	  --timescale 1ns/1ps -j 2 --Mdir $(OUT)/$*/obj --top-module $($*_top) -o ../tb $($*_files) > $(OUT)/$*/build.log 2>&1 \
	  || { tail -20 $(OUT)/$*/build.log; exit 1; }

all: $(foreach b,$(BENCHES),$(OUT)/$(b)/tb)
	@status=0; \
	for run in $(RUNS); do \
	  b=$${run%%:*}; rest=$${run#*:}; s=$${rest%%:*}; a=$${rest#*:}; a=$${a//+/ +}; \
	  log=$(OUT)/$$b/run_$$s.log; \
	  $(OUT)/$$b/tb +seed=$$s +verilator+seed+$$s +verilator+rand+reset+2 $$a > $$log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || ! grep -q '^TEST PASS' $$log || grep -q 'TEST FAIL\|%Error' $$log; then \
	    echo "FAIL $$log"; tail -5 $$log; status=1; \
	  else echo "pass $$log: $$(grep -E '^[a-z -]+:' $$log | head -1)"; fi; \
	done; exit $$status

# Four-state runs need FOUR_STATE_SIM, a command that takes the top, the
# seed, the plusargs as one word and then the files, and exits non-zero on an
# error
four-state:
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "FAIL: FOUR_STATE_SIM is not set"; exit 1; fi
	@status=0; \
	for run in $(RUNS); do \
	  b=$${run%%:*}; rest=$${run#*:}; s=$${rest%%:*}; a=$${rest#*:}; a=$${a//+/ +}; \
	  mkdir -p $(OUT)/four/$$b; log=$(OUT)/four/$$b/run_$$s.log; \
	  $(select_bench); \
	  $(FOUR_STATE_SIM) $$top $$s "+seed=$$s $$a" $$files > $$log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || ! grep -q '^TEST PASS' $$log || grep -q 'TEST FAIL' $$log; then \
	    echo "FAIL $$log"; tail -5 $$log; status=1; \
	  else echo "pass $$log: $$(grep -E '^[a-z -]+:' $$log | head -1)"; fi; \
	done; exit $$status

# Each bench must catch a known fault in a copy of its unit
BROKEN := $(OUT)/broken

negative:
	@mkdir -p $(BROKEN)
	@status=0; \
	while IFS='|' read -r b file pattern replacement plusargs; do \
	  case "$$b" in ""|"#"*) continue;; esac; \
	  name=$$(basename $$file .sv); \
	  sed "s/$$pattern/$$replacement/" $$file > $(BROKEN)/$$name.sv; \
	  if cmp -s $$file $(BROKEN)/$$name.sv; then echo "FAIL: the fault for $$b matched nothing"; status=1; continue; fi; \
	  $(select_bench); \
	  files=$${files//$$file/$(BROKEN)/$$name.sv}; \
	  rm -rf $(BROKEN)/obj_$$b; \
	  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps -j 2 \
	    --Mdir $(BROKEN)/obj_$$b --top-module $$top -o tb $$files > $(BROKEN)/build_$$b.log 2>&1 \
	    || { echo "FAIL: broken $$b does not build"; status=1; continue; }; \
	  if $(BROKEN)/obj_$$b/tb +seed=1 $${plusargs//+/ +} > $(BROKEN)/run_$$b.log 2>&1 && grep -q '^TEST PASS' $(BROKEN)/run_$$b.log; then \
	    echo "FAIL: $$b passed with the fault \"$$replacement\""; status=1; \
	  else echo "pass: $$b caught \"$$replacement\""; fi; \
	done < $(UNIT)/faults.txt; exit $$status

clean-control:
	rm -rf $(OUT)

FORCE:
