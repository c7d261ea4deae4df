# Scan shift simulation

SHELL := /bin/bash
BUILD ?= build

.PHONY: scan-shift-grf_bank scan-shift-grf

# Stage database to simulate (3_place, later 6_final) and the build folder
SCAN_STAGE ?= 3_place
SCAN_BUILD ?= $(BUILD)
SCAN_TIMEOUT ?= 1800
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7

SCAN_LEFS_grf_bank := $(SCAN_PLATFORM)/lef/fakeram_256x64.lef
SCAN_MODELS_grf_bank := $(SCAN_PLATFORM)/verilog/fakeram_256x64.v
SCAN_CHAINS_grf_bank ?= $(SCAN_BUILD)/grf_bank/scan_chains.txt
SCAN_COUNT_grf_bank := 8

# Write the netlist of a level's stage, then shift through its chains: $(1) level
define scan_shift
	@set -o pipefail; \
	out=$(SCAN_BUILD)/$(1)/scan_shift; \
	db=$(SCAN_BUILD)/$(1)/$(SCAN_STAGE).odb; \
	mkdir -p $$out; \
	for file in $$db $(SCAN_CHAINS_$(1)); do \
		if [ ! -f $$file ]; then echo "scan-shift: missing $$file"; exit 1; fi; \
	done; \
	echo "scan-shift: netlist of $$db, log in $$out/write_netlist.log"; \
	if ! NETLIST_DB=$$db NETLIST_OUT=$$out/$(SCAN_STAGE).v NETLIST_MACRO_LEFS="$(SCAN_LEFS_$(1))" \
		timeout $(SCAN_TIMEOUT) openroad -no_init -no_splash -exit flow/scan/write_netlist.tcl \
		> $$out/write_netlist.log 2>&1; then \
		tail -n 20 $$out/write_netlist.log; echo "scan-shift: netlist of $(1) failed"; exit 1; \
	fi; \
	python3 scripts/scan_shift.py --level $(1) --netlist $$out/$(SCAN_STAGE).v \
		--chains $(SCAN_CHAINS_$(1)) --expect $(SCAN_COUNT_$(1)) --out $$out \
		--timeout $(SCAN_TIMEOUT) $(foreach model,$(SCAN_MODELS_$(1)),--model $(model)) \
		2>&1 | tee $$out/scan_shift.log
endef

scan-shift-grf_bank:
	$(call scan_shift,grf_bank)

# The top flow does not stitch its chains yet, so there is no chain list
scan-shift-grf:
	@echo "scan-shift-grf: the top level has no scan chains yet, so there is nothing to shift"
	@exit 1
