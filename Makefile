# ============================================================================
# Makefile: Alfreton-DWE implementation flow
# ============================================================================

SHELL    := /bin/bash
OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON   ?= python3
THREADS  ?= 4
STAMP    := $(PYTHON) flow/common/stamp.py

.PHONY: all synth floorplan place cts route eco final check_floorplan check_outline image clean_part FORCE
all: place

# ---- dwe_part --------------------------------------------------------------
PART       := dwe_part
PART_BUILD := build/$(PART)
PART_RTL   ?= $(sort $(wildcard rtl/dwe_part*.sv)) rtl/dwe_sram_2p512x32.sv rtl/dwe_clock_gate.sv
PART_FLOW  := flow/$(PART)
PART_SDC   := constraints/$(PART).func.sdc
PART_ENV   := DESIGN=$(PART) BUILD_DIR=$(PART_BUILD) SDC_FILE=$(PART_SDC) THREADS=$(THREADS)
STAGE_LIB  := flow/common/load.tcl flow/common/stage.tcl flow/common/flow.py flow/common/buffer_chains.tcl
TOOLS      := "$(shell $(YOSYS) -V)" "$(shell $(OPENROAD) -version 2>/dev/null | head -1)"

# A stage's key holds a hash of its inputs and changes only with their
# content, so a stage reruns only when something it reads has changed.
define run_stage
	@start=$$(date +%s); echo "$(PART): $(1)"; \
	$(2) > $(PART_BUILD)/$(1).log 2>&1 || { tail -30 $(PART_BUILD)/$(1).log; exit 1; }; \
	echo "$(PART): $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(PART_BUILD)/times.txt
endef

synth:     $(PART_BUILD)/1_synth.v
floorplan: $(PART_BUILD)/2_floorplan.odb
place:     $(PART_BUILD)/3_place.odb

$(PART_BUILD)/1_synth.key: FORCE
	@mkdir -p $(PART_BUILD)
	@$(STAMP) $@ $(TOOLS) $(PART_RTL) $(PART_FLOW)/synth.tcl \
	  $(PART_FLOW)/config.tcl@kit,synthesis

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/1_synth.key
	$(call run_stage,1_synth,$(PART_ENV) RTL_FILES="$(PART_RTL)" $(YOSYS) -c $(PART_FLOW)/synth.tcl)

$(PART_BUILD)/2_floorplan.key: $(PART_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(TOOLS) $< $(PART_SDC) $(STAGE_LIB) \
	  $(PART_FLOW)/config.tcl@kit,floorplan,pins,power\ grid,routing \
	  $(PART_FLOW)/floorplan.py $(PART_FLOW)/macros.py $(PART_FLOW)/pins.py $(PART_FLOW)/pdn.tcl

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/2_floorplan.key
	$(call run_stage,2_floorplan,$(PART_ENV) $(OPENROAD) -threads $(THREADS) -python -exit $(PART_FLOW)/floorplan.py)

$(PART_BUILD)/3_place.key: $(PART_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(PART_SDC) $(STAGE_LIB) $(PART_FLOW)/config.tcl@kit,placement,routing \
	  flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spare_group.txt $(PART_FLOW)/capture.tcl $(PART_FLOW)/corridor.tcl $(PART_FLOW)/buffer_tree.tcl \
	  $(PART_FLOW)/place.tcl

$(PART_BUILD)/3_place.odb: $(PART_BUILD)/3_place.key
	$(call run_stage,3_place,$(PART_ENV) $(OPENROAD) -threads $(THREADS) -exit $(PART_FLOW)/place.tcl)

cts:       $(PART_BUILD)/4_cts.odb

$(PART_BUILD)/4_cts.key: $(PART_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(PART_SDC) $(STAGE_LIB) $(PART_FLOW)/config.tcl@kit,placement,clock\ tree,routing \
	  $(PART_FLOW)/corridor.tcl $(PART_FLOW)/position_cone.tcl $(PART_FLOW)/cts.tcl

$(PART_BUILD)/4_cts.odb: $(PART_BUILD)/4_cts.key
	$(call run_stage,4_cts,$(PART_ENV) $(OPENROAD) -threads $(THREADS) -exit $(PART_FLOW)/cts.tcl)

route:     $(PART_BUILD)/5_route.odb

$(PART_BUILD)/5_route.key: $(PART_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(PART_SDC) $(STAGE_LIB) $(PART_FLOW)/config.tcl@kit,placement,routing \
	  $(PART_FLOW)/corridor.tcl $(PART_FLOW)/position_cone.tcl $(PART_FLOW)/route.tcl flow/common/spares.tcl flow/common/spare_group.txt

$(PART_BUILD)/5_route.odb: $(PART_BUILD)/5_route.key
	@mkdir -p $(PART_BUILD)/reports
	$(call run_stage,5_route,$(PART_ENV) $(OPENROAD) -threads $(THREADS) -exit $(PART_FLOW)/route.tcl)

eco:       $(PART_BUILD)/5_3_eco.odb

$(PART_BUILD)/5_3_eco.key: $(PART_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(PART_SDC) $(PART_FLOW)/config.tcl@kit,placement,routing,eco \
	  $(PART_FLOW)/corridor.tcl $(PART_FLOW)/eco.tcl flow/common/corner_timing.tcl

$(PART_BUILD)/5_3_eco.odb: $(PART_BUILD)/5_3_eco.key
	$(call run_stage,5_3_eco,for pass in 1 2; do for step in extract repair; do \
	  ECO_PASS=$$pass ECO_STEP=$$step $(PART_ENV) $(OPENROAD) -threads $(THREADS) -exit $(PART_FLOW)/eco.tcl \
	  || exit 1; done; done)

final:     $(PART_BUILD)/6_final.odb
gds:       $(PART_BUILD)/6_final.gds
views:     $(PART_BUILD)/views/dwe_part_fast.lib

$(PART_BUILD)/6_final.key: $(PART_BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(STAGE_LIB) $(PART_FLOW)/config.tcl@kit,routing $(PART_FLOW)/final.tcl \
	  flow/common/abstract_slot.py flow/common/corner_timing.tcl $(PART_FLOW)/position_cone.tcl

$(PART_BUILD)/6_final.odb: $(PART_BUILD)/6_final.key
	$(call run_stage,6_final,$(PART_ENV) $(OPENROAD) -threads $(THREADS) -exit $(PART_FLOW)/final.tcl)

KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
SRAM_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_.*
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.odb flow/common/stream_gds.py
	$(call run_stage,6_gds,( $(PYTHON_EXE) flow/common/stream_gds.py $(PART_BUILD)/6_final.def $(PART) $@ \
	  --lef $(KIT_LEF) --gds $(KIT_GDS) --allow-empty '$(SRAM_EMPTY_CELLS)' && cp $@ $(PART_BUILD)/views/$(PART).gds ))

# Each corner's view is written in a session of its own, on the sign-off
# command's extraction of that corner, so the partition's sign-off run comes
# first and a view is never older than its SPEF.
PART_SIGNOFF_SPEF    := build/signoff/dwe_part/parasitics
PART_VIEW_SPEF_slow  := $(PART_SIGNOFF_SPEF)/slow_1p08V_125C.spef
PART_VIEW_SPEF_typ   := $(PART_SIGNOFF_SPEF)/typ_1p20V_25C.spef
PART_VIEW_SPEF_fast  := $(PART_SIGNOFF_SPEF)/fast_1p32V_m40C.spef
PART_VIEW_SPEFS      := $(PART_VIEW_SPEF_slow) $(PART_VIEW_SPEF_typ) $(PART_VIEW_SPEF_fast)

$(PART_SIGNOFF_SPEF)/%.spef:
	@echo "$(PART): $@ is missing. It is written by the partition's sign-off run" \
	  "(signoff run signoff/dwe_part.toml), which make signoff runs before the views."; exit 1

$(PART_BUILD)/views/dwe_part_fast.lib: $(PART_BUILD)/6_final.odb $(PART_FLOW)/views.tcl $(PART_VIEW_SPEFS)
	@for spef in $(PART_VIEW_SPEFS); do test $$spef -nt $(PART_BUILD)/6_final.odb || \
	  { echo "$(PART): $$spef is older than $(PART_BUILD)/6_final.odb; run the partition's sign-off again"; exit 1; }; done
	$(call run_stage,6_views,( $(foreach corner,slow typ fast,CORNER=$(corner) VIEW_SPEF=$(PART_VIEW_SPEF_$(corner)) \
	  $(PART_ENV) $(OPENROAD) -threads $(THREADS) -exit $(PART_FLOW)/views.tcl &&) true ))

# ---- dwe_part checks and views ---------------------------------------------
check_floorplan: $(PART_BUILD)/3_place.odb
	$(PART_ENV) $(OPENROAD) -threads $(THREADS) -python -exit tests/check_floorplan.py $<

# Final database, abstract and streamed layout, every shape inside the die.
check_outline: $(PART_BUILD)/6_final.gds
	@$(OPENROAD) -python -exit tests/check_outline.py $(PART_BUILD)/6_final.odb \
	  --lef $(PART_BUILD)/views/$(PART).lef --gds $< \
	  && echo "part_outline: PASS" || { echo "part_outline: FAIL"; exit 1; }

image: $(PART_BUILD)/3_place.odb
	$(PYTHON_EXE) flow/common/layout_image.py $(PART_BUILD)/3_place.def $(PART_BUILD)/$(PART)_placed.png

clean_part:
	rm -rf $(PART_BUILD)

# ---- top level -------------------------------------------------------------
-include flow/dwe_top/top.mk

# ---- simulations and measurements ------------------------------------------
-include tests/sim.mk
-include tests/four_state/four_state.mk
-include measure/measure.mk
-include flow/release.mk
-include tests/proofs/proofs.mk

# ---- checks run in CI ------------------------------------------------------
SIGNOFF ?= signoff
.PHONY: check check_model check_function check_early hand_mutants

check: check_model check_function hand_mutants four_state_traffic proofs check_floorplan top_check_floorplan check_spares \
  check_early
	@echo "check: every step passed"

check_model:
	$(PYTHON) model/test_model.py

check_function:
	$(SIGNOFF) run signoff/dwe_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dwe_part
	$(SIGNOFF) run signoff/dwe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dwe_top

# The sign-off command's mutant sample of the top holds no mutant of the
# mesh-format logic, of the destination stride rule or of the decoder's answer
# to a mesh row sent as its header alone, so these hand mutants are applied to
# scratch copies of rtl/ and every one must fail the top's bench while the
# unmutated copy passes.
hand_mutants:
	@$(PYTHON) tests/mutants/mesh_format.py --jobs $(THREADS)
	@$(PYTHON) tests/mutants/stride_rule.py --design designs/dwe_top.json --jobs $(THREADS)
	@$(PYTHON) tests/mutants/mesh_row.py --design designs/dwe_top.json --jobs $(THREADS)

# The top's early run reads the abstract written from the partition's placement.
check_early: $(PART_BUILD)/3_place.odb $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/dwe_part.toml --early $(PART_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/dwe_top.toml --early $(TOP_BUILD)/3_place.odb -D part_views=$(TOP_BUILD)/abstract
