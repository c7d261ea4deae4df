# Floorplan and placement

PNR_ROOT ?= $(CURDIR)
PNR_BUILD ?= $(PNR_ROOT)/build
PNR_OPENROAD ?= openroad
PNR_DONT_USE ?= $(PNR_BUILD)/lib/dont_use.txt
PNR_LIB := $(wildcard $(PNR_ROOT)/flow/lib/*.tcl)

PNR_NETLIST_grf_bank ?= $(PNR_BUILD)/grf_bank/1_synth.v
PNR_NETLIST_grf ?= $(PNR_BUILD)/grf/1_synth.v
PNR_SDC_grf_bank ?= $(PNR_ROOT)/constraints/grf_bank_flow.sdc
PNR_SDC_grf ?= $(PNR_ROOT)/constraints/grf_flow.sdc
PNR_VIEWS_SDC_grf_bank ?= $(PNR_ROOT)/constraints/grf_bank_views.sdc

# The flow SDCs source their neighbours, so a level hangs on the files they
# read. The bank's stages read its flow and views SDCs, which source its
# clocks and ports; its func and shift SDCs serve sign-off and hand-off only.
PNR_SDC_FILES_grf_bank := $(sort $(PNR_SDC_grf_bank) $(PNR_VIEWS_SDC_grf_bank) \
  $(addprefix $(dir $(PNR_SDC_grf_bank)),grf_bank_clocks.sdc grf_bank_io.sdc))
PNR_SDC_FILES_grf := $(sort $(PNR_SDC_grf) \
  $(filter-out $(dir $(PNR_SDC_grf))grf_bank_%,$(wildcard $(dir $(PNR_SDC_grf))grf_*.sdc)))

PNR_BANK_VIEWS := $(PNR_BUILD)/grf_bank/grf_bank.lef \
                  $(PNR_BUILD)/grf_bank/grf_bank_SS.lib \
                  $(PNR_BUILD)/grf_bank/grf_bank_FF.lib \
                  $(PNR_BUILD)/grf_bank/grf_bank_TT.lib

# The top takes the routed bank's views
PNR_ABSTRACT_STAGE ?= 6_final

.PHONY: floorplan-grf_bank place-grf_bank abstract-grf_bank floorplan-grf place-grf \
        check-floorplan-grf_bank check-floorplan-grf ci-place pnr-force

floorplan-grf_bank: $(PNR_BUILD)/grf_bank/2_floorplan.odb
place-grf_bank: $(PNR_BUILD)/grf_bank/3_place.odb
abstract-grf_bank: $(PNR_BANK_VIEWS)
floorplan-grf: $(PNR_BUILD)/grf/2_floorplan.odb
place-grf: $(PNR_BUILD)/grf/3_place.odb

# A stage is redone when the content of its inputs changes, not their dates:
# each stage hangs on a stamp that is rewritten only when the inputs' hashes
# or the settings in $(1) differ from the last run
define pnr_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out pnr-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "pnr: inputs of $(@F) changed"; fi
endef

# Run one stage script of a level: $(1) level, $(2) script, $(3) log name, $(4) more settings
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(1)/logs
	@echo "pnr: $(1) $(3), log in $(PNR_BUILD)/$(1)/logs/$(3).log"
	@cd $(PNR_BUILD)/$(1) && env PNR_BUILD_DIR=$(PNR_BUILD)/$(1) PNR_NETLIST=$(PNR_NETLIST_$(1)) \
	  PNR_SDC=$(PNR_SDC_$(1)) PNR_VIEWS_SDC=$(PNR_VIEWS_SDC_$(1)) PNR_DONT_USE=$(PNR_DONT_USE) $(4) \
	  $(PNR_OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/flow/$(1)/$(2).tcl \
	  > logs/$(3).log 2>&1 || { tail -30 logs/$(3).log; echo "pnr: $(1) $(3) failed"; exit 1; }
	@grep -E '^(floorplan|place|scan|check|repair|picture|abstract|cts|route|eco|swap|final):|^$(3) ' $(PNR_BUILD)/$(1)/logs/$(3).log || true
endef

PNR_SETTINGS_grf_bank = $(PNR_NETLIST_grf_bank) $(PNR_SDC_grf_bank) $(PNR_VIEWS_SDC_grf_bank) $(PNR_DONT_USE)
PNR_SETTINGS_grf = $(PNR_NETLIST_grf) $(PNR_SDC_grf) $(PNR_DONT_USE)

pnr-force:

# The netlists come from synthesis, which keeps them while its inputs hold
$(PNR_BUILD)/grf_bank/1_synth.v: synth-grf_bank
$(PNR_BUILD)/grf/1_synth.v: synth-grf

# Bank
$(PNR_BUILD)/grf_bank/.2_floorplan.sha: $(PNR_NETLIST_grf_bank) $(PNR_SDC_FILES_grf_bank) $(PNR_DONT_USE) \
    $(PNR_LIB) $(PNR_ROOT)/flow/grf_bank/setup.tcl $(PNR_ROOT)/flow/grf_bank/floorplan.tcl pnr-force
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/2_floorplan.odb: $(PNR_BUILD)/grf_bank/.2_floorplan.sha
	$(call pnr_run,grf_bank,floorplan,2_floorplan)

$(PNR_BUILD)/grf_bank/.3_place.sha: $(PNR_BUILD)/grf_bank/2_floorplan.odb $(PNR_SDC_FILES_grf_bank) \
    $(PNR_DONT_USE) $(PNR_LIB) $(PNR_ROOT)/flow/grf_bank/setup.tcl $(PNR_ROOT)/flow/grf_bank/place.tcl \
    $(PNR_ROOT)/flow/grf_bank/eco.tcl pnr-force
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/3_place.odb: $(PNR_BUILD)/grf_bank/.3_place.sha
	$(call pnr_run,grf_bank,place,3_place)

$(PNR_BUILD)/grf_bank/.abstract.sha: $(PNR_BUILD)/grf_bank/$(PNR_ABSTRACT_STAGE).odb $(PNR_SDC_FILES_grf_bank) \
    $(PNR_LIB) $(PNR_ROOT)/flow/grf_bank/setup.tcl $(PNR_ROOT)/flow/grf_bank/abstract.tcl $(PNR_ROOT)/flow/views.tcl pnr-force
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank) $(PNR_ABSTRACT_STAGE))

# One session for each corner's view
$(PNR_BUILD)/grf_bank/grf_bank_%.lib: $(PNR_BUILD)/grf_bank/.abstract.sha
	$(call pnr_run,grf_bank,abstract,abstract_$*,PNR_VIEW=$* PNR_ABSTRACT_STAGE=$(PNR_ABSTRACT_STAGE))

$(PNR_BUILD)/grf_bank/grf_bank.lef: $(PNR_BUILD)/grf_bank/.abstract.sha
	$(call pnr_run,grf_bank,abstract,abstract_lef,PNR_VIEW=lef PNR_ABSTRACT_STAGE=$(PNR_ABSTRACT_STAGE))

# Top
$(PNR_BUILD)/grf/.2_floorplan.sha: $(PNR_NETLIST_grf) $(PNR_SDC_FILES_grf) $(PNR_DONT_USE) $(PNR_BANK_VIEWS) \
    $(PNR_LIB) $(PNR_ROOT)/flow/grf/setup.tcl $(PNR_ROOT)/flow/grf/floorplan.tcl pnr-force
	$(call pnr_stamp,$(PNR_SETTINGS_grf))

$(PNR_BUILD)/grf/2_floorplan.odb: $(PNR_BUILD)/grf/.2_floorplan.sha
	$(call pnr_run,grf,floorplan,2_floorplan)

$(PNR_BUILD)/grf/.3_place.sha: $(PNR_BUILD)/grf/2_floorplan.odb $(PNR_SDC_FILES_grf) $(PNR_DONT_USE) \
    $(PNR_BANK_VIEWS) $(PNR_LIB) $(PNR_ROOT)/flow/grf/setup.tcl $(PNR_ROOT)/flow/grf/place.tcl \
    $(PNR_ROOT)/flow/grf/eco.tcl pnr-force
	$(call pnr_stamp,$(PNR_SETTINGS_grf))

$(PNR_BUILD)/grf/3_place.odb: $(PNR_BUILD)/grf/.3_place.sha
	$(call pnr_run,grf,place,3_place)

# Floorplan and scan targets of a placed level
define pnr_check
	@cd $(PNR_BUILD)/$(1) && env PNR_LEVEL=$(1) PNR_DB=$(PNR_BUILD)/$(1)/3_place.odb PNR_BUILD_DIR=$(PNR_BUILD)/$(1) \
	  PNR_NETLIST=$(PNR_NETLIST_$(1)) $(PNR_OPENROAD) -no_init -no_splash -exit \
	  $(PNR_ROOT)/scripts/check_floorplan.tcl
endef

# Phony targets take no pattern rule, so each level has its own
check-floorplan-grf_bank: $(PNR_BUILD)/grf_bank/3_place.odb
	$(call pnr_check,grf_bank)

check-floorplan-grf: $(PNR_BUILD)/grf/3_place.odb
	$(call pnr_check,grf)

# CI: the bank placed in full. The place stage itself fails on an unconstrained
# endpoint, an SDC name that matches nothing, a macro off its plan or an open
# supply pin; then the floorplan and scan targets are checked.
ci-place: $(PNR_BUILD)/grf_bank/3_place.odb
	@cat $(PNR_BUILD)/grf_bank/reports/3_place_summary.rpt
	$(call pnr_check,grf_bank)
