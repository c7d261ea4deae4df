# Flat timing and the four-state check

SHELL := /bin/bash
BUILD ?= build

.PHONY: flat-timing xcheck

# Stage of the flat run: synth (no parasitics), place or cts (placement
# estimates from each level's database), route (signoff's layout and SPEF)
FLAT_STAGE ?= place
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4
FLAT_DIR = $(BUILD)/flat/$(FLAT_STAGE)
flat_odb_place = 3_place.odb
flat_odb_cts = 4_cts.odb

# Route stage inputs; CORNER is replaced by the name that the sign-off
# command gives the corner's SPEF (SS for slow, FF for fast)
FLAT_ROUTE_TOP_NETLIST ?= $(BUILD)/signoff/grf/layout/final.v
FLAT_ROUTE_BANK_NETLIST ?= $(BUILD)/signoff/grf_bank/layout/final.v
FLAT_ROUTE_TOP_SPEF ?= $(BUILD)/signoff/grf/parasitics/CORNER.spef
FLAT_ROUTE_BANK_SPEF ?= $(BUILD)/signoff/grf_bank/parasitics/CORNER.spef

flat-timing:
	@set -o pipefail; \
	mkdir -p $(FLAT_DIR); \
	case "$(FLAT_STAGE)" in \
	synth) \
		top=$(BUILD)/grf/1_synth.v; bank=$(BUILD)/grf_bank/1_synth.v; top_spef=; bank_spef= ;; \
	place|cts) \
		for level in grf_bank grf; do \
			echo "flat-timing: $(FLAT_STAGE) estimates of $$level, log in $(FLAT_DIR)/$$level.log"; \
			if ! FLAT_STEP=estimate FLAT_LEVEL=$$level FLAT_ODB=$(BUILD)/$$level/$(flat_odb_$(FLAT_STAGE)) FLAT_OUT=$(FLAT_DIR) \
				openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/$$level.log 2>&1; then \
				tail -n 20 $(FLAT_DIR)/$$level.log; echo "flat-timing: estimates of $$level failed"; exit 1; \
			fi; \
		done; \
		top=$(FLAT_DIR)/grf.v; bank=$(FLAT_DIR)/grf_bank.v; top_spef=$(FLAT_DIR)/grf.spef; bank_spef=$(FLAT_DIR)/grf_bank.spef ;; \
	route) \
		top=$(FLAT_ROUTE_TOP_NETLIST); bank=$(FLAT_ROUTE_BANK_NETLIST); \
		top_spef=$(FLAT_ROUTE_TOP_SPEF); bank_spef=$(FLAT_ROUTE_BANK_SPEF) ;; \
	*) \
		echo "flat-timing: unknown stage $(FLAT_STAGE)"; exit 1 ;; \
	esac; \
	failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			out=$(FLAT_DIR)/$${mode}_$$corner; \
			case $$corner in slow) spef_corner=SS ;; fast) spef_corner=FF ;; *) spef_corner=$$corner ;; esac; \
			echo "flat-timing: $$mode at $$corner, log in $$out.log"; \
			FLAT_STAGE=$(FLAT_STAGE) FLAT_CORNER=$$corner FLAT_SDC=constraints/grf_$$mode.sdc FLAT_MODE=$$mode \
				FLAT_TOP_NETLIST=$$top FLAT_BANK_NETLIST=$$bank \
				FLAT_TOP_SPEF=$${top_spef//CORNER/$$spef_corner} FLAT_BANK_SPEF=$${bank_spef//CORNER/$$spef_corner} \
				FLAT_REPORTS=$$out FLAT_THREADS=$(FLAT_THREADS) \
				timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > $$out.log 2>&1; \
			status=$$?; \
			grep -E '^flat: (FAIL|ERROR|NO PARASITICS)' $$out.log; \
			if ! grep -E '^FLAT ' $$out.log; then echo "FLAT $$mode $$corner ERROR: no summary, exit $$status"; fi; \
			if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: $$failed of the runs failed"; exit 1; fi; \
	echo "flat-timing: every run passed"

# Four-state check after reset. Icarus cannot parse the RTL's variable
# indices into packed arrays, so the check simulates the synthesis front
# end's elaboration (read_slang and proc) unless XCHECK_FRONT=rtl.
XCHECK_FRONT ?= slang

xcheck:
	@bash scripts/xcheck/run.sh --front $(XCHECK_FRONT) --out $(BUILD)/xcheck

# Placed timing of each level on its func constraints, against the target
.PHONY: place-timing
place-timing: place-grf_bank place-grf
	@failed=0; \
	for level in grf_bank grf; do \
		log=$(BUILD)/$$level/logs/place_timing.log; \
		echo "place-timing: $$level, log in $$log"; \
		PLACE_LEVEL=$$level openroad -no_init -no_splash -exit scripts/place_timing.tcl > $$log 2>&1; \
		status=$$?; \
		grep '^place_timing:' $$log || tail -n 20 $$log; \
		if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "place-timing: $$failed of the levels missed or failed"; exit 1; fi

# Clock arrival at the port registers of one level's final layout, at one
# corner. The top's report adds the bank's own report of the same corner,
# so run LEVEL=grf_bank first.
.PHONY: port-clocks
LEVEL ?= grf
CORNER ?= SS
PORT_CLOCKS_DIR ?= $(BUILD)/$(LEVEL)
PORT_CLOCKS_BANK_DIR ?= $(BUILD)/grf_bank
PORT_CLOCKS_OUT ?= $(BUILD)/port_clocks
PORT_CLOCKS_THREADS ?= 2

port-clocks:
	@mkdir -p $(PORT_CLOCKS_OUT); \
	log=$(PORT_CLOCKS_OUT)/$(LEVEL)_$(CORNER).log; \
	echo "port-clocks: $(LEVEL) at $(CORNER), log in $$log"; \
	PORT_CLOCKS_LEVEL=$(LEVEL) PORT_CLOCKS_CORNER=$(CORNER) PORT_CLOCKS_ODB=$(PORT_CLOCKS_DIR)/6_final.odb \
		PORT_CLOCKS_BANK_LIB=$(PORT_CLOCKS_BANK_DIR)/grf_bank_$(CORNER).lib \
		PORT_CLOCKS_BANK_REPORT=$(PORT_CLOCKS_OUT)/grf_bank_$(CORNER).rpt \
		PORT_CLOCKS_REPORT=$(PORT_CLOCKS_OUT)/$(LEVEL)_$(CORNER).rpt PORT_CLOCKS_THREADS=$(PORT_CLOCKS_THREADS) \
		openroad -no_init -no_splash -threads $(PORT_CLOCKS_THREADS) -exit scripts/port_clocks.tcl > $$log 2>&1; \
	status=$$?; \
	grep '^port_clocks:' $$log; \
	if [ $$status -ne 0 ] || [ ! -s $(PORT_CLOCKS_OUT)/$(LEVEL)_$(CORNER).rpt ]; then \
		grep -v '^port_clocks:' $$log | tail -n 5; echo "port-clocks: $(LEVEL) at $(CORNER) failed (exit $$status)"; exit 1; \
	fi; \
	echo "port-clocks: report in $(PORT_CLOCKS_OUT)/$(LEVEL)_$(CORNER).rpt"

# Timed pins of the shift mode on one level's layout: check_setup may find
# nothing but the clock gates' test pins left untimed.
# SHIFT_CLOCKS_SDC swaps in other constraints.
.PHONY: shift-clocks
SHIFT_CLOCKS_STAGE ?= 6_final
SHIFT_CLOCKS_OUT ?= $(BUILD)/shift_clocks
SHIFT_CLOCKS_SDC ?= constraints/$(LEVEL)_shift.sdc

shift-clocks:
	@mkdir -p $(SHIFT_CLOCKS_OUT); \
	log=$(SHIFT_CLOCKS_OUT)/$(LEVEL).log; \
	echo "shift-clocks: $(LEVEL) at $(SHIFT_CLOCKS_STAGE) with $(SHIFT_CLOCKS_SDC), log in $$log"; \
	SHIFT_CLOCKS_LEVEL=$(LEVEL) SHIFT_CLOCKS_ODB=$(BUILD)/$(LEVEL)/$(SHIFT_CLOCKS_STAGE).odb \
		SHIFT_CLOCKS_SDC=$(abspath $(SHIFT_CLOCKS_SDC)) SHIFT_CLOCKS_BANK_LIB=$(BUILD)/grf_bank/grf_bank_SS.lib \
		SHIFT_CLOCKS_REPORT=$(SHIFT_CLOCKS_OUT)/$(LEVEL).rpt \
		openroad -no_init -no_splash -threads 2 -exit scripts/shift_clocks.tcl > $$log 2>&1; \
	status=$$?; \
	grep '^shift_clocks:' $$log; \
	if [ $$status -ne 0 ] || [ ! -s $(SHIFT_CLOCKS_OUT)/$(LEVEL).rpt ]; then \
		grep -v '^shift_clocks:' $$log | tail -n 5; echo "shift-clocks: $(LEVEL) failed (exit $$status)"; exit 1; \
	fi; \
	echo "shift-clocks: report in $(SHIFT_CLOCKS_OUT)/$(LEVEL).rpt"
