# ============================================================================
# top.mk: dwe_top stages, included by the Makefile
# ============================================================================

TOP          := dwe_top
TOP_BUILD    := build/$(TOP)
TOP_FLOW     := flow/$(TOP)
TOP_THREADS  ?= 4
TOP_RTL      ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC      := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The partition's signed views once it has written them, else an abstract of
# its latest placement.
PART_VIEWS   := build/dwe_part/views
ifneq ($(wildcard $(PART_VIEWS)/dwe_part.lef),)
PART_LEF     ?= $(PART_VIEWS)/dwe_part.lef
PART_LIB     ?= $(PART_VIEWS)/dwe_part_slow.lib
PART_FAST    ?= $(PART_VIEWS)/dwe_part_fast.lib
PART_GDS     ?= $(PART_VIEWS)/dwe_part.gds
else
PART_LEF     ?= $(TOP_BUILD)/abstract/dwe_part.lef
PART_LIB     ?= $(TOP_BUILD)/abstract/dwe_part_slow.lib
PART_FAST    ?= $(TOP_BUILD)/abstract/dwe_part_fast.lib
PART_GDS     ?= $(PART_VIEWS)/dwe_part.gds
endif

TOP_SLOW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(PART_LIB)
TOP_FAST_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(PART_FAST)
TOP_ENV      := TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
                TOP_FAST_LIBS="$(TOP_FAST_LIBS)" PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_GDS=$(PART_GDS)
TOP_OPENROAD := $(TOP_ENV) $(OPENROAD) -threads $(TOP_THREADS) -exit
TOP_PYTHON   := $(TOP_ENV) $(OPENROAD) -threads $(TOP_THREADS) -python -exit

.PHONY: top_synth top_abstract top_floorplan top_place top_cts top_route top_final top_gds \
        top_check_floorplan top_check_outline top_image top_image_final clean_top

define top_stage
	@start=$$(date +%s); echo "$(TOP): $(1)"; mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports; \
	( $(2) ) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(TOP): $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/times.txt
endef

top_synth:     $(TOP_BUILD)/1_synth.v
top_abstract:  $(TOP_BUILD)/abstract/dwe_part.lef
top_floorplan: $(TOP_BUILD)/2_floorplan.odb
top_place:     $(TOP_BUILD)/3_place.odb
top_cts:       $(TOP_BUILD)/4_cts.odb
top_grt:       $(TOP_BUILD)/5_1_grt.odb
top_route:     $(TOP_BUILD)/5_route.odb
top_final:     $(TOP_BUILD)/6_final.odb
top_gds:       $(TOP_BUILD)/6_final.gds

# ---- synthesis ---------------------------------------------------------------
$(TOP_BUILD)/1_synth.key: FORCE
	@mkdir -p $(TOP_BUILD)
	@$(STAMP) $@ $(TOOLS) $(TOP_RTL) $(TOP_FLOW)/synth.tcl

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.key
	$(call top_stage,1_synth,$(TOP_ENV) $(YOSYS) -c $(TOP_FLOW)/synth.tcl)

# ---- partition abstract ------------------------------------------------------
# Taken from the partition's clock tree once it has one, else its placement.
PART_ABSTRACT_DB := $(firstword $(wildcard build/dwe_part/4_cts.odb) build/dwe_part/3_place.odb)

$(TOP_BUILD)/abstract.key: $(PART_ABSTRACT_DB) FORCE
	@mkdir -p $(TOP_BUILD)
	@$(STAMP) $@ $(TOOLS) $< constraints/dwe_part.func.sdc $(TOP_FLOW)/abstract.tcl flow/common/abstract_slot.py

$(TOP_BUILD)/abstract/dwe_part.lef $(TOP_BUILD)/abstract/dwe_part_slow.lib &: $(TOP_BUILD)/abstract.key
	$(call top_stage,abstract,for corner in slow typ fast; do PART_DB=$(PART_ABSTRACT_DB) CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl || exit 1; done)

# ---- floorplan and grid ------------------------------------------------------
$(TOP_BUILD)/2_floorplan.key: $(TOP_BUILD)/1_synth.v $(PART_LEF) $(PART_LIB) FORCE
	@$(STAMP) $@ $(TOOLS) $(TOP_BUILD)/1_synth.v $(PART_LEF) $(PART_LIB) $(TOP_FLOW)/settings.py \
	  $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/power_straps.py

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.key
	$(call top_stage,2_floorplan,$(TOP_PYTHON) $(TOP_FLOW)/floorplan.py && \
	  $(TOP_OPENROAD) $(TOP_FLOW)/grid.tcl && $(TOP_PYTHON) $(TOP_FLOW)/power_straps.py)

# ---- placement ---------------------------------------------------------------
$(TOP_BUILD)/3_place.key: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_SDC) $(TOP_FLOW)/settings.py $(TOP_FLOW)/repeaters.py $(TOP_FLOW)/place_global.tcl \
	  $(TOP_FLOW)/scan_stitch.py $(TOP_FLOW)/place_detail.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/wire_rc.tcl \
	  flow/common/spares.tcl flow/common/spare_group.txt flow/common/buffer_chains.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.key
	$(call top_stage,3_place,$(TOP_PYTHON) $(TOP_FLOW)/repeaters.py inputs && \
	  $(TOP_OPENROAD) $(TOP_FLOW)/place_global.tcl && $(TOP_PYTHON) $(TOP_FLOW)/scan_stitch.py && \
	  $(TOP_PYTHON) $(TOP_FLOW)/repeaters.py outputs && $(TOP_OPENROAD) $(TOP_FLOW)/place_detail.tcl)

# ---- clock tree --------------------------------------------------------------
$(TOP_BUILD)/4_cts.key: $(TOP_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_SDC) $(TOP_FAST_LIBS) $(PART_LIB) $(TOP_FLOW)/settings.py $(TOP_FLOW)/htree.py \
	  $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/wire_rc.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/shift_repair.tcl \
	  flow/common/buffer_chains.tcl

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.key
	$(call top_stage,4_cts,$(TOP_PYTHON) $(TOP_FLOW)/htree.py && $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl && \
	  $(TOP_OPENROAD) $(TOP_FLOW)/shift_repair.tcl)

# ---- routing -----------------------------------------------------------------
# Global routing is judged before the detailed router starts (overflow and
# slack in logs/5_1_grt.log).
$(TOP_BUILD)/5_1_grt.key: $(TOP_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_SDC) $(TOP_FLOW)/settings.py $(TOP_FLOW)/corners.tcl \
	  $(TOP_FLOW)/wire_rc.tcl $(TOP_FLOW)/diodes.py $(TOP_FLOW)/global_route.tcl \
	  flow/common/spares.tcl flow/common/spare_group.txt flow/common/buffer_chains.tcl

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.key
	$(call top_stage,5_1_grt,$(TOP_PYTHON) $(TOP_FLOW)/diodes.py && $(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl)

$(TOP_BUILD)/5_route.key: $(TOP_BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/htree_wires.py

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.key
	$(call top_stage,5_route,$(TOP_OPENROAD) $(TOP_FLOW)/detail_route.tcl && \
	  $(TOP_PYTHON) $(TOP_FLOW)/htree_wires.py)

# ---- finishing ---------------------------------------------------------------
$(TOP_BUILD)/6_final.key: $(TOP_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_SDC) $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/wire_rc.tcl $(TOP_FLOW)/final.tcl \
	  flow/common/corner_timing.tcl

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.key
	$(call top_stage,6_final,$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl)

# The GDS stage fails until the partition has written its GDS. The 6_final
# database does not need it.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(wildcard $(PART_GDS))
	$(call top_stage,6_gds,$(TOP_ENV) $(PYTHON_EXE) $(TOP_FLOW)/stream.py $(TOP_BUILD)/6_final.def $@)

# ---- checks and picture ------------------------------------------------------
top_check_floorplan: $(TOP_BUILD)/3_place.odb
	$(TOP_PYTHON) $(TOP_FLOW)/check_floorplan_top.py $<

# Every shape of the final database, the streamed GDS and the abstract inside
# the die. Each file is judged even when another fails. OUTLINE_DIR may name
# another build's top folder, whose files are read as they stand.
OUTLINE_DIR ?= $(TOP_BUILD)

top_check_outline:
	$(call require,$(OUTLINE_DIR)/6_final.odb $(OUTLINE_DIR)/6_final.def $(OUTLINE_DIR)/6_final.gds \
	  $(OUTLINE_DIR)/views/dwe_top.lef)
	@status=0; \
	$(TOP_PYTHON) $(TOP_FLOW)/check_outline.py $(OUTLINE_DIR)/6_final.odb || status=1; \
	$(PYTHON_EXE) $(TOP_FLOW)/check_outline.py --def $(OUTLINE_DIR)/6_final.def \
	  $(OUTLINE_DIR)/6_final.gds || status=1; \
	$(PYTHON_EXE) $(TOP_FLOW)/check_outline.py $(OUTLINE_DIR)/views/dwe_top.lef || status=1; \
	test $$status -eq 0 && echo "top_check_outline: PASS" || { echo "top_check_outline: FAIL"; exit 1; }

top_image: $(TOP_BUILD)/3_place.odb
	$(TOP_OPENROAD) $(TOP_FLOW)/write_def.tcl
	$(TOP_ENV) $(PYTHON_EXE) $(TOP_FLOW)/layout_image.py $(TOP_BUILD)/3_place.def $(TOP_BUILD)/$(TOP)_placed.png

# Reads both routed databases as they stand and starts no flow stage.
top_image_final:
	$(call require,$(TOP_BUILD)/6_final.odb $(PART_BUILD)/6_final.odb)
	mkdir -p doc/images
	$(TOP_PYTHON) $(TOP_FLOW)/final_image.py $(TOP_BUILD)/6_final.odb $(PART_BUILD)/6_final.odb \
	  doc/images/$(TOP)_final.png

clean_top:
	rm -rf $(TOP_BUILD)
