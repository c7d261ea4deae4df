# Synthesis and the yield cell list

SHELL := /bin/bash
BUILD ?= build
SYNTH_PYTHON := $(or $(PYTHON_EXE),python3)
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LEVELS := grf_bank grf
SYNTH_CLOCK_PS := 1111
DONT_USE_LIST := $(BUILD)/lib/dont_use.txt

.PHONY: cell-list $(addprefix synth-,$(SYNTH_LEVELS))

# Design files and macros of each level
synth_design_grf_bank := designs/grf_bank.json
synth_design_grf := design.json
synth_macros_grf_bank := fakeram_256x64
synth_macros_grf := fakeram7_64x21
synth_rtl = $(shell $(SYNTH_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(synth_design_$(1)))

# Steps rerun only when this hash of their inputs' content changes
synth_hash = { echo "$(2)"; sha256sum $(1); } | sha256sum | cut -c1-64

CELL_LIST_INPUTS = scripts/cell_list.py flow/synth.mk \
	$(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*.lib $(SYNTH_LIB_DIR)/asap7sc7p5t_*.lib.gz))

cell-list:
	@set -eo pipefail; \
	hash=$$($(call synth_hash,$(CELL_LIST_INPUTS),cell-list)); \
	if [ -s $(DONT_USE_LIST) ] && [ "$$hash" = "$$(cat $(DONT_USE_LIST).hash 2>/dev/null)" ]; then \
		echo "cell-list: inputs unchanged, keeping $(DONT_USE_LIST)"; \
	else \
		rm -f $(DONT_USE_LIST).hash; \
		$(SYNTH_PYTHON) scripts/cell_list.py --lib-dir $(SYNTH_LIB_DIR) $(DONT_USE_LIST); \
		echo "$$hash" > $(DONT_USE_LIST).hash; \
	fi

SYNTH_TOOLS = $$(yosys -V) $$(sta -version)
SYNTH_LIBS = $(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*VT_SS_*.lib $(SYNTH_LIB_DIR)/asap7sc7p5t_*VT_SS_*.lib.gz))
synth_inputs = $(synth_design_$(1)) $(call synth_rtl,$(1)) flow/synth.mk flow/synth/synth.tcl \
	flow/synth/abc_map.script flow/synth/abc_restructure.script flow/synth/sta.tcl scripts/cell_report.py $(DONT_USE_LIST) \
	$(filter-out $(if $(filter grf,$(1)),constraints/grf_bank_%),$(sort $(wildcard constraints/$(1)_*.sdc))) $(SYNTH_LIBS) \
	$(foreach macro,$(synth_macros_$(1)),$(SYNTH_LIB_DIR)/$(macro).lib)

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: cell-list
	@set -eo pipefail; \
	out=$(BUILD)/$*; \
	rtl="$(call synth_rtl,$*)"; \
	if [ -z "$$rtl" ]; then echo "synth-$*: no RTL files in $(synth_design_$*)"; exit 1; fi; \
	hash=$$($(call synth_hash,$(call synth_inputs,$*),$* $(SYNTH_CLOCK_PS) $(SYNTH_TOOLS))); \
	if [ -s $$out/1_synth.v ] && [ "$$hash" = "$$(cat $$out/1_synth.hash 2>/dev/null)" ]; then \
		echo "synth-$*: inputs unchanged, keeping $$out/1_synth.v"; \
		exit 0; \
	fi; \
	mkdir -p $$out; \
	rm -f $$out/1_synth.hash; \
	echo "synth-$*: yosys at $(SYNTH_CLOCK_PS) ps, log in $$out/1_synth.log"; \
	if ! SYNTH_TOP=$* SYNTH_OUT=$$out SYNTH_RTL="$$rtl" DONT_USE_LIST=$(DONT_USE_LIST) \
		SYNTH_CLOCK_PS=$(SYNTH_CLOCK_PS) TMPDIR=/tmp yosys -c flow/synth/synth.tcl > $$out/1_synth.log 2>&1; then \
		tail -n 20 $$out/1_synth.log; echo "synth-$*: yosys failed"; exit 1; \
	fi; \
	cells=$$(awk '$$NF == "cells" && $$1 ~ /^[0-9]+$$/ { print $$1; exit }' $$out/1_synth_stat.txt); \
	area=$$(awk '/Chip area for module/ { print $$NF; exit }' $$out/1_synth_stat.txt); \
	if [ -z "$$cells" ] || [ -z "$$area" ]; then echo "synth-$*: no cell count or area in $$out/1_synth_stat.txt"; exit 1; fi; \
	echo "synth-$*: $$cells cells, $$area um2 (the specification's ceiling is $$(awk '/^cells *=/ { print $$3 }' signoff/$*.limits.toml))"; \
	echo "synth-$*: cell report in $$out/1_synth_cells.txt"; \
	$(SYNTH_PYTHON) scripts/cell_report.py --list $(DONT_USE_LIST) $$out/1_synth.v 2>&1 | tee $$out/1_synth_cells.txt; \
	echo "synth-$*: OpenSTA at SS with constraints/$*_func.sdc, report in $$out/1_synth_timing.txt"; \
	if ! SYNTH_TOP=$* SYNTH_NETLIST=$$out/1_synth.v SYNTH_SDC=constraints/$*_func.sdc SYNTH_MACROS="$(synth_macros_$*)" \
		sta -no_init -exit flow/synth/sta.tcl > $$out/1_synth_timing.txt 2>&1; then \
		tail -n 20 $$out/1_synth_timing.txt; echo "synth-$*: OpenSTA failed"; exit 1; \
	fi; \
	if ! grep -q '^worst slack max' $$out/1_synth_timing.txt || grep -q '^Error' $$out/1_synth_timing.txt; then \
		grep '^Error' $$out/1_synth_timing.txt || true; echo "synth-$*: no complete timing report"; exit 1; \
	fi; \
	grep -E '^(tns|wns|worst slack)' $$out/1_synth_timing.txt | sed "s/^/synth-$*: /"; \
	echo "$$hash" > $$out/1_synth.hash
