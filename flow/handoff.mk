# Hand-off views

HANDOFF ?= $(PNR_BUILD)/handoff
HANDOFF_CORNERS := SS FF TT
PNR_VIEWS_SDC_grf ?= $(PNR_ROOT)/constraints/grf_views.sdc

# Views of a level in its build folder: layout, netlist, abstract, and a
# timing view and parasitics for each corner
handoff_views = 6_final.gds 6_final.v $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib 6_final_$(corner).spef)

# Mode constraints, with the files that they source
HANDOFF_MODES_grf_bank := grf_bank_func.sdc grf_bank_shift.sdc
HANDOFF_MODES_grf := grf_func.sdc grf_shift.sdc
HANDOFF_SDC_grf_bank := $(HANDOFF_MODES_grf_bank) grf_bank_clocks.sdc grf_bank_io.sdc
HANDOFF_SDC_grf := $(HANDOFF_MODES_grf) grf_clocks.sdc grf_io.sdc grf_crossings.sdc

HANDOFF_REPORTS := 6_final_banned_cells.txt 6_final_vt_mix.txt

HANDOFF_COPIES_grf_bank := $(addprefix $(HANDOFF)/grf_bank/,$(call handoff_views,grf_bank))
HANDOFF_COPIES_grf := $(addprefix $(HANDOFF)/grf/,$(call handoff_views,grf))
HANDOFF_FILES_grf_bank := $(HANDOFF_COPIES_grf_bank) $(addprefix $(HANDOFF)/grf_bank/,$(HANDOFF_SDC_grf_bank) $(HANDOFF_REPORTS))
HANDOFF_FILES_grf := $(HANDOFF_COPIES_grf) $(addprefix $(HANDOFF)/grf/,$(HANDOFF_SDC_grf) $(HANDOFF_REPORTS))

# Typical parasitics. The platform's extraction rules hold a single RC set,
# so the final database is extracted once more under the typical corner's
# name, as the final stage does for the slow and fast corners.
$(PNR_BUILD)/grf_bank/.6_final_TT_spef.sha: $(PNR_BUILD)/grf_bank/6_final.odb $(PNR_ROOT)/flow/grf_bank/extract.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_LIB) $(PNR_ROOT)/flow/grf_bank/setup.tcl pnr-force
	$(call pnr_stamp,TT)

$(PNR_BUILD)/grf_bank/6_final_TT.spef: $(PNR_BUILD)/grf_bank/.6_final_TT_spef.sha
	$(call pnr_run,grf_bank,extract,6_final_TT_spef,PNR_EXTRACT_DB=$(PNR_BUILD)/grf_bank/6_final.odb PNR_EXTRACT_SPEF=$@)

PNR_TOP_VIEW_INPUTS = $(PNR_BUILD)/grf/6_final.odb $(PNR_BUILD)/grf_bank/grf_bank.lef $(PNR_LIB) \
  $(PNR_ROOT)/flow/grf/setup.tcl $(PNR_ROOT)/flow/grf/abstract.tcl $(PNR_ROOT)/flow/views.tcl pnr-force

$(PNR_BUILD)/grf/.6_final_TT_spef.sha: $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_TOP_VIEW_INPUTS)
	$(call pnr_stamp,TT)

$(PNR_BUILD)/grf/6_final_TT.spef: $(PNR_BUILD)/grf/.6_final_TT_spef.sha
	$(call pnr_run,grf,abstract,abstract_spef,PNR_VIEW=spef)

# Top views, one session for each corner on that corner's parasitics and bank view
$(foreach corner,$(HANDOFF_CORNERS),$(PNR_BUILD)/grf/.lib_$(corner).sha): \
    $(PNR_BUILD)/grf/.lib_%.sha: $(PNR_BUILD)/grf/6_final_%.spef $(PNR_BUILD)/grf_bank/grf_bank_%.lib \
    $(PNR_SDC_FILES_grf) $(PNR_TOP_VIEW_INPUTS)
	$(call pnr_stamp,$(PNR_VIEWS_SDC_grf) $*)

$(PNR_BUILD)/grf/grf_%.lib: $(PNR_BUILD)/grf/.lib_%.sha
	$(call pnr_run,grf,abstract,abstract_$*,PNR_VIEW=$*)

$(PNR_BUILD)/grf/.lef.sha: $(PNR_TOP_VIEW_INPUTS)
	$(call pnr_stamp,lef)

$(PNR_BUILD)/grf/grf.lef: $(PNR_BUILD)/grf/.lef.sha
	$(call pnr_run,grf,abstract,abstract_lef,PNR_VIEW=lef)

# Copy views and constraints, keeping their dates
$(HANDOFF_COPIES_grf_bank): $(HANDOFF)/grf_bank/%: $(PNR_BUILD)/grf_bank/%
	@mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF_COPIES_grf): $(HANDOFF)/grf/%: $(PNR_BUILD)/grf/%
	@mkdir -p $(@D)
	cp -p $< $@

$(addprefix $(HANDOFF)/grf_bank/,$(HANDOFF_SDC_grf_bank)): $(HANDOFF)/grf_bank/%: $(PNR_ROOT)/constraints/%
	@mkdir -p $(@D)
	cp -p $< $@

$(addprefix $(HANDOFF)/grf/,$(HANDOFF_SDC_grf)): $(HANDOFF)/grf/%: $(PNR_ROOT)/constraints/%
	@mkdir -p $(@D)
	cp -p $< $@

# Banned cells and Vt mix of each signed netlist, against the list that
# cell-list generates from the installed libraries
$(DONT_USE_LIST): | cell-list ;

$(foreach level,grf_bank grf,$(PNR_BUILD)/$(level)/.handoff_cells.sha): \
    $(PNR_BUILD)/%/.handoff_cells.sha: $(PNR_BUILD)/%/6_final.v $(DONT_USE_LIST) $(PNR_ROOT)/scripts/cell_report.py pnr-force
	$(call pnr_stamp,cells)

# Write one cell report: $(1) check. A failed report is shown and not kept.
define handoff_cells
	@mkdir -p $(@D)
	@rm -f $@
	@echo "handoff: $(1) report of $(PNR_BUILD)/$*/6_final.v"
	@$(PNR_PYTHON) $(PNR_ROOT)/scripts/cell_report.py --check $(1) --list $(DONT_USE_LIST) \
	  $(PNR_BUILD)/$*/6_final.v > $@.new 2>&1 || { cat $@.new; rm -f $@.new; echo "handoff: $* $(1) check failed"; exit 1; }
	@mv $@.new $@
	@grep -E 'banned instances|  SL |PASS' $@
endef

$(HANDOFF)/%/6_final_banned_cells.txt: $(PNR_BUILD)/%/.handoff_cells.sha
	$(call handoff_cells,banned)

$(HANDOFF)/%/6_final_vt_mix.txt: $(PNR_BUILD)/%/.handoff_cells.sha
	$(call handoff_cells,vt-mix)

# Fail on a missing or empty file, a mode SDC whose sourced file is absent,
# or a view that names another design: $(1) level
define handoff_check
	@cd $(HANDOFF)/$(1) || exit 1; status=0; \
	for file in $(notdir $(HANDOFF_FILES_$(1))); do \
	  [ -s $$file ] || { echo "handoff: $(1)/$$file is missing or empty"; status=1; }; \
	done; \
	for sdc in $(HANDOFF_MODES_$(1)); do \
	  for part in $$(sed -n 's|^source \[file dirname \[info script\]\]/||p' $$sdc 2>/dev/null); do \
	    [ -s $$part ] || { echo "handoff: $(1)/$$sdc sources $$part, which is missing"; status=1; }; \
	  done; \
	done; \
	grep -q '^module $(1) ' 6_final.v 2>/dev/null || { echo "handoff: no module $(1) in 6_final.v"; status=1; }; \
	grep -q '^MACRO $(1)$$' $(1).lef 2>/dev/null || { echo "handoff: no macro $(1) in $(1).lef"; status=1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  grep -qE '^ *cell \("?$(1)"?\)' $(1)_$$corner.lib 2>/dev/null \
	    || { echo "handoff: no cell $(1) in $(1)_$$corner.lib"; status=1; }; \
	  head -n 5 6_final_$$corner.spef 2>/dev/null | grep -q '^\*DESIGN "$(1)"' \
	    || { echo "handoff: 6_final_$$corner.spef is not of $(1)"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: $(1) incomplete"; exit 1; fi; \
	echo "handoff: $(1), $(words $(HANDOFF_FILES_$(1))) files, $$(du -shL . | cut -f1) in $(HANDOFF)/$(1)"
endef

handoff: handoff-grf_bank handoff-grf

handoff-grf_bank: $(HANDOFF_FILES_grf_bank)
	$(call handoff_check,grf_bank)

handoff-grf: $(HANDOFF_FILES_grf)
	$(call handoff_check,grf)
