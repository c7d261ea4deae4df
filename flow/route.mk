# Clock tree, routing and GDS

PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_KLAYOUT ?= klayout
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_LYT_grf_bank := $(PNR_BUILD)/grf_bank/klayout.lyt
PNR_LEFS_grf_bank := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeram_256x64.lef
PNR_GDS_grf_bank := $(foreach flavour,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The platform ships no layout of the spill-store SRAM, so its cell stays empty
PNR_GDS_EMPTY_grf_bank := fakeram_256x64

.PHONY: cts-grf_bank route-grf_bank eco-grf_bank swap-grf_bank fix-grf_bank leaf-grf_bank final-grf_bank gds-grf_bank

cts-grf_bank: $(PNR_BUILD)/grf_bank/4_cts.odb
route-grf_bank: $(PNR_BUILD)/grf_bank/5_route.odb
eco-grf_bank: $(PNR_BUILD)/grf_bank/5_eco.odb
swap-grf_bank: $(PNR_BUILD)/grf_bank/5_swap.odb
fix-grf_bank: $(PNR_BUILD)/grf_bank/5_fix.odb
leaf-grf_bank: $(PNR_BUILD)/grf_bank/5_leaf.odb
final-grf_bank: $(PNR_BUILD)/grf_bank/6_final.odb
gds-grf_bank: $(PNR_BUILD)/grf_bank/6_final.gds

PNR_STAGE_INPUTS_grf_bank = $(PNR_SDC_FILES_grf_bank) $(PNR_DONT_USE) $(PNR_LIB) \
  $(PNR_ROOT)/flow/grf_bank/setup.tcl pnr-force

# Clock tree
$(PNR_BUILD)/grf_bank/.4_cts.sha: $(PNR_BUILD)/grf_bank/3_place.odb $(PNR_ROOT)/flow/grf_bank/clock.tcl \
    $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/4_cts.odb: $(PNR_BUILD)/grf_bank/.4_cts.sha
	$(call pnr_run,grf_bank,clock,4_cts)

# Global and detailed routing
$(PNR_BUILD)/grf_bank/.5_route.sha: $(PNR_BUILD)/grf_bank/4_cts.odb $(PNR_ROOT)/flow/grf_bank/route.tcl \
    $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/5_route.odb: $(PNR_BUILD)/grf_bank/.5_route.sha
	$(call pnr_run,grf_bank,route,5_route)

# Repair on the extracted wires of the routed database
$(PNR_BUILD)/grf_bank/.5_eco.sha: $(PNR_BUILD)/grf_bank/5_route.odb $(PNR_ROOT)/flow/grf_bank/eco_route.tcl \
    $(PNR_ROOT)/flow/grf_bank/extract.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/5_eco.odb: $(PNR_BUILD)/grf_bank/.5_eco.sha
	$(call pnr_run,grf_bank,eco_route,5_eco)

# Threshold-voltage swaps, which keep every wire
$(PNR_BUILD)/grf_bank/.5_swap.sha: $(PNR_BUILD)/grf_bank/5_eco.odb $(PNR_ROOT)/flow/grf_bank/eco_swap.tcl \
    $(PNR_ROOT)/flow/grf_bank/extract.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/5_swap.odb: $(PNR_BUILD)/grf_bank/.5_swap.sha
	$(call pnr_run,grf_bank,eco_swap,5_swap)

# Data slew misses mended on the routed wires with new buffers, with only
# the nets they touch routed again
$(PNR_BUILD)/grf_bank/.5_fix.sha: $(PNR_BUILD)/grf_bank/5_swap.odb $(PNR_ROOT)/flow/grf_bank/eco_fix.tcl \
    $(PNR_ROOT)/flow/grf_bank/extract.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/5_fix.odb: $(PNR_BUILD)/grf_bank/.5_fix.sha
	$(call pnr_run,grf_bank,eco_fix,5_fix)

# Clock pins over the slew limit hung straight from their leaf drivers, with
# only the new stub routed and every other wire kept
$(PNR_BUILD)/grf_bank/.5_leaf.sha: $(PNR_BUILD)/grf_bank/5_fix.odb $(PNR_ROOT)/flow/grf_bank/eco_leaf.tcl \
    $(PNR_ROOT)/flow/grf_bank/extract.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/5_leaf.odb: $(PNR_BUILD)/grf_bank/.5_leaf.sha
	$(call pnr_run,grf_bank,eco_leaf,5_leaf)

# Fill, extraction and final timing
$(PNR_BUILD)/grf_bank/.6_final.sha: $(PNR_BUILD)/grf_bank/5_leaf.odb $(PNR_ROOT)/flow/grf_bank/finish.tcl $(PNR_ROOT)/flow/final.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf_bank)
	$(call pnr_stamp,$(PNR_SETTINGS_grf_bank))

$(PNR_BUILD)/grf_bank/6_final.odb: $(PNR_BUILD)/grf_bank/.6_final.sha
	$(call pnr_run,grf_bank,finish,6_final)

$(addprefix $(PNR_BUILD)/grf_bank/,6_final.def 6_final.v 6_final_SS.spef 6_final_FF.spef \
    reports/6_final_vias.rpt): $(PNR_BUILD)/grf_bank/6_final.odb ;

# GDS: the DEF merged with the cells' layouts by the platform's own KLayout
# technology, in a copy whose LEF paths count from the DEF's folder. The GDS
# is kept only when it holds every via cut of the database.
$(PNR_BUILD)/grf_bank/.6_final_gds.sha: $(PNR_BUILD)/grf_bank/6_final.def \
    $(PNR_BUILD)/grf_bank/reports/6_final_vias.rpt $(PNR_GDS_grf_bank) $(PNR_LEFS_grf_bank) \
    $(PNR_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
    $(FLOW_HOME)/util/generate_klayout_tech.py $(PNR_ROOT)/flow/lib/gds_vias.py pnr-force
	$(call pnr_stamp,$(PNR_GDS_EMPTY_grf_bank))

$(PNR_BUILD)/grf_bank/6_final.gds: $(PNR_BUILD)/grf_bank/.6_final_gds.sha
	@mkdir -p $(PNR_BUILD)/grf_bank/logs
	@echo "pnr: grf_bank 6_final.gds, log in $(PNR_BUILD)/grf_bank/logs/6_gds.log"
	@rm -f $@ $(PNR_BUILD)/grf_bank/6_final.partial.gds
	@cd $(PNR_BUILD)/grf_bank && { \
	  $(PNR_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	    --output $(PNR_LYT_grf_bank) --lef-files $(PNR_LEFS_grf_bank) --reference-dir $(PNR_BUILD)/grf_bank && \
	  GDS_ALLOW_EMPTY='$(PNR_GDS_EMPTY_grf_bank)' $(PNR_KLAYOUT) -zz -rd design_name=grf_bank \
	    -rd in_def=6_final.def -rd in_files="$(PNR_GDS_grf_bank)" -rd seal_file= \
	    -rd out_file=$(PNR_BUILD)/grf_bank/6_final.partial.gds -rd tech_file=$(PNR_LYT_grf_bank) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  $(PNR_PYTHON) $(PNR_ROOT)/flow/lib/gds_vias.py --gds $(PNR_BUILD)/grf_bank/6_final.partial.gds --lyt $(PNR_LYT_grf_bank) \
	    --expected reports/6_final_vias.rpt --top grf_bank; \
	} > logs/6_gds.log 2>&1 || { tail -30 logs/6_gds.log; echo "pnr: grf_bank 6_final.gds failed"; exit 1; }
	@grep -E '^gds_vias:|ERROR|WARNING' $(PNR_BUILD)/grf_bank/logs/6_gds.log || true
	@mv $(PNR_BUILD)/grf_bank/6_final.partial.gds $@
	@echo "pnr: $@, $$(du -h $@ | cut -f1)"

# Top clock tree, on the bank's views
.PHONY: cts-grf
cts-grf: $(PNR_BUILD)/grf/4_cts.odb

$(PNR_BUILD)/grf/.4_cts.sha: $(PNR_BUILD)/grf/3_place.odb $(PNR_ROOT)/flow/grf/clock.tcl \
    $(PNR_SDC_FILES_grf) $(PNR_DONT_USE) $(PNR_BANK_VIEWS) $(PNR_LIB) $(PNR_ROOT)/flow/grf/setup.tcl pnr-force
	$(call pnr_stamp,$(PNR_SETTINGS_grf))

$(PNR_BUILD)/grf/4_cts.odb: $(PNR_BUILD)/grf/.4_cts.sha
	$(call pnr_run,grf,clock,4_cts)

# Top routing, final stage and GDS
.PHONY: global-route-grf route-grf eco-grf final-grf gds-grf
global-route-grf: $(PNR_BUILD)/grf/5_route_global.odb
route-grf: $(PNR_BUILD)/grf/5_route.odb
eco-grf: $(PNR_BUILD)/grf/5_eco.odb
final-grf: $(PNR_BUILD)/grf/6_final.odb
gds-grf: $(PNR_BUILD)/grf/6_final.gds

PNR_STAGE_INPUTS_grf = $(PNR_SDC_FILES_grf) $(PNR_DONT_USE) $(PNR_BANK_VIEWS) $(PNR_LIB) \
  $(PNR_ROOT)/flow/grf/setup.tcl pnr-force

# Global route, judged on its own database and congestion report before the
# detailed route starts
$(PNR_BUILD)/grf/.5_route_global.sha: $(PNR_BUILD)/grf/4_cts.odb $(PNR_ROOT)/flow/grf/route.tcl \
    $(PNR_STAGE_INPUTS_grf)
	$(call pnr_stamp,$(PNR_SETTINGS_grf))

$(PNR_BUILD)/grf/5_route_global.odb: $(PNR_BUILD)/grf/.5_route_global.sha
	$(call pnr_run,grf,route,5_route_global)

# The router's last round, counted from 0; a lower one ends a trial route
# early and dirty. Run 19's sixteen rounds took 95 minutes on eight threads
# and left 34 violations, the last four rounds taking them from 51 to 34.
PNR_ROUTE_ROUNDS ?= 15

$(PNR_BUILD)/grf/.5_route.sha: $(PNR_BUILD)/grf/5_route_global.odb $(PNR_ROOT)/flow/grf/detail_route.tcl \
    $(PNR_STAGE_INPUTS_grf)
	$(call pnr_stamp,$(PNR_SETTINGS_grf) rounds $(PNR_ROUTE_ROUNDS))

$(PNR_BUILD)/grf/5_route.odb: $(PNR_BUILD)/grf/.5_route.sha
	$(call pnr_run,grf,detail_route,5_route,PNR_ROUTE_ROUNDS=$(PNR_ROUTE_ROUNDS))

# Repair on the routed wires, with only the nets that it touches routed
# again. On run 27's routed database a trial of it began its detailed route
# with 63,979 violations and was stopped after that round (runs record r18).
# Its full repair (PNR_ECO_REPAIR=all) is left out of the chain to the GDS:
# on run 40 it took the worst setup
# slack at SS from -256.0 ps on the routed wires to -613.5 ps on the final
# extraction: 300 nets came out of its second route with more than twice
# their capacitance, most nets of the new worst path among them (one grew
# from 27 to 133 route guides and from 5.9 to 34.1 fF); FF setup went from
# +35.4 to -290.7 ps and the slew and capacitance misses from 2 to 163
# (runs record r24). The chain takes its hold-only mode, which leaves the
# slew, capacitance and setup repair out and routes only the hold buffers'
# nets again (2 buffers and 20 nets on run 40).
PNR_ECO_REPAIR ?= hold

$(PNR_BUILD)/grf/.5_eco.sha: $(PNR_BUILD)/grf/5_route.odb $(PNR_ROOT)/flow/grf/eco_route.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf)
	$(call pnr_stamp,$(PNR_SETTINGS_grf) repair $(PNR_ECO_REPAIR))

$(PNR_BUILD)/grf/5_eco.odb: $(PNR_BUILD)/grf/.5_eco.sha
	$(call pnr_run,grf,eco_route,5_eco,PNR_ECO_REPAIR=$(PNR_ECO_REPAIR))

$(PNR_BUILD)/grf/.6_final.sha: $(PNR_BUILD)/grf/5_eco.odb $(PNR_ROOT)/flow/grf/finish.tcl $(PNR_ROOT)/flow/final.tcl \
    $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_STAGE_INPUTS_grf)
	$(call pnr_stamp,$(PNR_SETTINGS_grf))

$(PNR_BUILD)/grf/6_final.odb: $(PNR_BUILD)/grf/.6_final.sha
	$(call pnr_run,grf,finish,6_final)

$(addprefix $(PNR_BUILD)/grf/,6_final.def 6_final.v 6_final_SS.spef 6_final_FF.spef \
    reports/6_final_vias.rpt): $(PNR_BUILD)/grf/6_final.odb ;

# GDS in two steps. The DEF is streamed with the banks' cell left empty, and
# the routed bank's GDS then fills that cell; reading the bank's GDS straight
# into the stream would add its via cells' shapes to the top's via cells of
# the same name. Each step checks its own vias or shapes.
PNR_LYT_grf := $(PNR_BUILD)/grf/klayout.lyt
PNR_LEFS_grf := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeram7_64x21.lef $(PNR_BUILD)/grf_bank/grf_bank.lef
PNR_GDS_grf := $(foreach flavour,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PNR_BLOCK_GDS_grf := $(PNR_BUILD)/grf_bank/6_final.gds

# The platform ships no layout of the NaT SRAM, nor the bank of its spill-store SRAM
PNR_GDS_EMPTY_grf := fakeram7_64x21|fakeram_256x64

$(PNR_BUILD)/grf/.6_final_gds.sha: $(PNR_BUILD)/grf/6_final.def $(PNR_BUILD)/grf/reports/6_final_vias.rpt \
    $(PNR_BLOCK_GDS_grf) $(PNR_GDS_grf) $(PNR_LEFS_grf) $(PNR_PLATFORM)/KLayout/asap7.lyt \
    $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py \
    $(PNR_ROOT)/flow/lib/gds_vias.py $(PNR_ROOT)/flow/grf/merge_block_gds.py pnr-force
	$(call pnr_stamp,$(PNR_GDS_EMPTY_grf))

$(PNR_BUILD)/grf/6_final.gds: $(PNR_BUILD)/grf/.6_final_gds.sha
	@mkdir -p $(PNR_BUILD)/grf/logs
	@echo "pnr: grf 6_final.gds, log in $(PNR_BUILD)/grf/logs/6_gds.log"
	@rm -f $@ $(PNR_BUILD)/grf/6_final.partial.gds $(PNR_BUILD)/grf/6_final.merged.gds
	@cd $(PNR_BUILD)/grf && { \
	  $(PNR_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	    --output $(PNR_LYT_grf) --lef-files $(PNR_LEFS_grf) --reference-dir $(PNR_BUILD)/grf && \
	  GDS_ALLOW_EMPTY='^($(PNR_GDS_EMPTY_grf)|grf_bank)$$' $(PNR_KLAYOUT) -zz -rd design_name=grf \
	    -rd in_def=6_final.def -rd in_files="$(PNR_GDS_grf)" -rd seal_file= \
	    -rd out_file=$(PNR_BUILD)/grf/6_final.partial.gds -rd tech_file=$(PNR_LYT_grf) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  $(PNR_PYTHON) $(PNR_ROOT)/flow/grf/merge_block_gds.py --gds $(PNR_BUILD)/grf/6_final.partial.gds \
	    --block-gds $(PNR_BLOCK_GDS_grf) --cell grf_bank --allow-empty '$(PNR_GDS_EMPTY_grf)' \
	    --out $(PNR_BUILD)/grf/6_final.merged.gds && \
	  $(PNR_PYTHON) $(PNR_ROOT)/flow/lib/gds_vias.py --gds $(PNR_BUILD)/grf/6_final.merged.gds --lyt $(PNR_LYT_grf) \
	    --expected reports/6_final_vias.rpt --top grf; \
	} > logs/6_gds.log 2>&1 || { tail -30 logs/6_gds.log; echo "pnr: grf 6_final.gds failed"; exit 1; }
	@grep -E '^gds_vias:|^merge_block_gds: [0-9]|stays empty|ERROR|WARNING' $(PNR_BUILD)/grf/logs/6_gds.log || true
	@rm -f $(PNR_BUILD)/grf/6_final.partial.gds
	@mv $(PNR_BUILD)/grf/6_final.merged.gds $@
	@echo "pnr: $@, $$(du -h $@ | cut -f1)"
