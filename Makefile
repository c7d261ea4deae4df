# Suqian-GRF build

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
LEVELS := grf_bank grf

.PHONY: all ci bench signoff handoff model clean

all: handoff

include flow/synth.mk
include flow/pnr.mk
include model/Makefile.inc
include flow/checks.mk
include flow/scan.mk

# RTL bench and mutants through the sign-off command, both levels
bench:
	signoff run signoff/grf_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_grf_bank
	signoff run signoff/grf.toml --only lock,design,bench --out $(BUILD)/signoff/bench_grf

ci:
	bash scripts/ci.sh

# Routing, GDS and the views are not built yet, so these fail plainly
handoff signoff:
	@echo "$@: the flow ends at placement; routing, GDS and the hand-off views are not built yet"
	@exit 1

clean:
	rm -rf $(BUILD)/*
