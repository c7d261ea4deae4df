# Suqian-GRF build

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
LEVELS := grf_bank grf

.PHONY: all ci bench signoff handoff handoff-grf_bank handoff-grf model clean

all: handoff

include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include model/Makefile.inc
include flow/checks.mk
include flow/scan.mk

# RTL bench and mutants through the sign-off command, both levels
bench:
	signoff run signoff/grf_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_grf_bank
	signoff run signoff/grf.toml --only lock,design,bench --out $(BUILD)/signoff/bench_grf

ci:
	bash scripts/ci.sh

# Every level to GDS, the sign-off command and the own checks (outside CI)
signoff:
	bash scripts/signoff.sh

# Hand-off views of each level
HANDOFF := $(BUILD)/handoff

handoff: handoff-grf_bank handoff-grf

handoff-grf_bank: gds-grf_bank abstract-grf_bank
	@mkdir -p $(HANDOFF)/grf_bank
	cp $(BUILD)/grf_bank/6_final.gds $(BUILD)/grf_bank/6_final.v $(BUILD)/grf_bank/6_final_SS.spef \
	  $(BUILD)/grf_bank/6_final_FF.spef $(BUILD)/grf_bank/grf_bank.lef $(BUILD)/grf_bank/grf_bank_SS.lib \
	  $(BUILD)/grf_bank/grf_bank_FF.lib $(BUILD)/grf_bank/grf_bank_TT.lib \
	  constraints/grf_bank_*.sdc $(HANDOFF)/grf_bank/
	@echo "handoff: $(HANDOFF)/grf_bank"

handoff-grf: gds-grf
	@mkdir -p $(HANDOFF)/grf
	cp $(BUILD)/grf/6_final.gds $(BUILD)/grf/6_final.v $(BUILD)/grf/6_final_SS.spef \
	  $(BUILD)/grf/6_final_FF.spef $(filter-out constraints/grf_bank_%,$(wildcard constraints/grf_*.sdc)) \
	  $(HANDOFF)/grf/
	@echo "handoff: $(HANDOFF)/grf"

clean:
	rm -rf $(BUILD)/*
