# Scan shift simulation

SHELL := /bin/bash
BUILD ?= build

.PHONY: scan-shift-grf_bank scan-shift-grf

# Stage database to simulate (3_place, later 6_final). Each level reads its
# database and chain list from its own build folder, and every output goes
# to $(SCAN_OUT)/LEVEL/scan_shift.
SCAN_STAGE ?= 3_place
SCAN_BUILD ?= $(BUILD)
SCAN_BUILD_grf_bank ?= $(SCAN_BUILD)
SCAN_BUILD_grf ?= $(SCAN_BUILD)
SCAN_OUT ?= $(SCAN_BUILD)
SCAN_TIMEOUT ?= 1800
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7

SCAN_LEFS_grf_bank := $(SCAN_PLATFORM)/lef/fakeram_256x64.lef
SCAN_MODELS_grf_bank := $(SCAN_PLATFORM)/verilog/fakeram_256x64.v
SCAN_CHAINS_grf_bank ?= $(SCAN_BUILD_grf_bank)/grf_bank/scan_chains.txt
SCAN_COUNT_grf_bank := 8

# The top simulates the bank macros with the bank's own netlist
SCAN_LEFS_grf := $(SCAN_PLATFORM)/lef/fakeram7_64x21.lef
SCAN_MODELS_grf := $(SCAN_PLATFORM)/verilog/fakeram7_64x21.v $(SCAN_MODELS_grf_bank)
SCAN_CHAINS_grf ?= $(SCAN_BUILD_grf)/grf/scan_chains.txt
SCAN_COUNT_grf := 9
SCAN_BLOCKS_grf := grf_bank

# Seconds for each tool run. The top's simulation holds all four banks and
# chains five times longer than the bank's, so it takes much longer.
SCAN_TIMEOUT_grf_bank ?= $(SCAN_TIMEOUT)
SCAN_TIMEOUT_grf ?= 5400

# Stop on a missing input: $(1) files
define scan_require
	for file in $(1); do \
		if [ ! -f $$file ]; then echo "scan-shift: missing $$file"; exit 1; fi; \
	done
endef

# Write the netlist of a level's stage database: $(1) level, $(2) netlist, $(3) log
define scan_netlist
	echo "scan-shift: netlist of $(SCAN_BUILD_$(1))/$(1)/$(SCAN_STAGE).odb, log in $(3)"; \
	if ! NETLIST_DB=$(SCAN_BUILD_$(1))/$(1)/$(SCAN_STAGE).odb NETLIST_OUT=$(2) \
		NETLIST_MACRO_LEFS="$(SCAN_LEFS_$(1))" \
		timeout $(SCAN_TIMEOUT) openroad -no_init -no_splash -exit flow/scan/write_netlist.tcl \
		> $(3) 2>&1; then \
		tail -n 20 $(3); echo "scan-shift: netlist of $(1) failed"; exit 1; \
	fi
endef

# Write the netlists of a level and its blocks, then shift through its chains: $(1) level
define scan_shift
	@set -o pipefail; \
	out=$(SCAN_OUT)/$(1)/scan_shift; \
	mkdir -p $$out; \
	$(call scan_require,$(foreach level,$(1) $(SCAN_BLOCKS_$(1)),\
		$(SCAN_BUILD_$(level))/$(level)/$(SCAN_STAGE).odb $(SCAN_CHAINS_$(level)))); \
	$(foreach block,$(SCAN_BLOCKS_$(1)),\
		$(call scan_netlist,$(block),$$out/$(block)_$(SCAN_STAGE).v,$$out/write_netlist_$(block).log);) \
	$(call scan_netlist,$(1),$$out/$(SCAN_STAGE).v,$$out/write_netlist.log); \
	python3 scripts/scan_shift.py --level $(1) --netlist $$out/$(SCAN_STAGE).v \
		--chains $(SCAN_CHAINS_$(1)) --expect $(SCAN_COUNT_$(1)) --out $$out \
		--timeout $(SCAN_TIMEOUT_$(1)) $(foreach model,$(SCAN_MODELS_$(1)),--model $(model)) \
		$(foreach block,$(SCAN_BLOCKS_$(1)),--block $(block):$$out/$(block)_$(SCAN_STAGE).v:$(SCAN_CHAINS_$(block))) \
		2>&1 | tee $$out/scan_shift.log
endef

scan-shift-grf_bank:
	$(call scan_shift,grf_bank)

scan-shift-grf:
	$(call scan_shift,grf)
