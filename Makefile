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
include flow/handoff.mk

# RTL bench and mutants through the sign-off command, both levels
bench:
	signoff run signoff/grf_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_grf_bank
	signoff run signoff/grf.toml --only lock,design,bench --out $(BUILD)/signoff/bench_grf

ci:
	bash scripts/ci.sh

# Every level to GDS, the sign-off command and the own checks (outside CI)
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*
