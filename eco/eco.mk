# ============================================================================
# eco.mk: functional ECO of the top
# ============================================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SPARES  := $(sort $(wildcard eco/*.spares))
ECO_CONFIG  := signoff/dwe_top_eco.toml
ECO_NONE    := no patch in eco/, so no functional ECO is applied and the top is built from the mainline RTL

.PHONY: eco_src

# ---- patched copy ----------------------------------------------------------
# The frozen sources stay as they are. The copy is laid anew on every call and
# the patches are applied to it in name order, so a patch that no longer
# applies fails here. The test cases are then written again by the patched
# generator. Every ECO stage starts from this copy, so each one fails here
# when eco/ holds no patch.
eco_src:
	@test -n "$(ECO_PATCHES)" || { echo "eco: $(ECO_NONE)"; echo "eco: every ECO stage starts from the patched copy and needs a patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(ECO_BUILD))/gen_cases.log 2>&1 \
	  || { tail -20 $(abspath $(ECO_BUILD))/gen_cases.log; exit 1; }
	@echo "eco: patched copy in $(ECO_SRC) ($(words $(ECO_PATCHES)) patches)"

# ---- stages ------------------------------------------------------------------
# The ECO works on the frozen top's final database and its synthesis, which
# make builds as usual, and writes its own files under build/eco.
ECO_FLOW     := $(TOP_FLOW)/eco
ECO_RTL       = $$(ls $(ECO_SRC)/rtl/*.sv | sort)
ECO_ENV      := $(TOP_ENV) TOP_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) FROZEN_BUILD=$(TOP_BUILD)
ECO_OPENROAD := $(ECO_ENV) $(OPENROAD) -threads $(TOP_THREADS) -exit
ECO_PYTHON   := $(ECO_ENV) $(OPENROAD) -threads $(TOP_THREADS) -python -exit

.PHONY: eco_synth eco_diff eco_patch eco_route eco_final eco_gds eco eco_except

define eco_stage
	@start=$$(date +%s); echo "eco: $(1)"; mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports; \
	( $(2) ) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "eco: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/times.txt
endef

eco_synth: $(ECO_BUILD)/1_synth.v

# The patched copy is laid again on every call, so the key follows the content
# of its RTL and not its dates.
$(ECO_BUILD)/1_synth.key: eco_src FORCE
	@$(STAMP) $@ $(TOOLS) $(ECO_RTL) $(TOP_FLOW)/synth.tcl

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.key
	$(call eco_stage,1_synth,TOP_BUILD=$(ECO_BUILD) TOP_RTL="$(ECO_RTL)" $(YOSYS) -c $(TOP_FLOW)/synth.tcl)

# ---- metal-only patch ------------------------------------------------------------
# A patch that comes with a spare-cell netlist (eco/*.spares) is built in the
# metal layers alone: the spares of the frozen top are rewired, no cell is
# added, removed, moved or resized, and no other net's wiring may change.
ifneq ($(ECO_SPARES),)

.PHONY: eco_plan eco_rerouted

eco_plan: $(ECO_BUILD)/plan.json

$(ECO_BUILD)/plan.key: $(TOP_BUILD)/6_final.odb FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(TOOLS) $< $(ECO_SPARES) $(ECO_FLOW)/spare_plan.py

$(ECO_BUILD)/plan.json: $(ECO_BUILD)/plan.key
	$(call eco_stage,plan,ECO_SPARES="$(ECO_SPARES)" $(ECO_PYTHON) $(ECO_FLOW)/spare_plan.py)

eco_patch: $(ECO_BUILD)/5_1_grt.odb

$(ECO_BUILD)/5_1_grt.key: $(ECO_BUILD)/plan.json $(TOP_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(TOOLS) $^ $(TOP_SDC) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(TOP_FLOW)/corners.tcl \
	  $(TOP_FLOW)/wire_rc.tcl $(TOP_FLOW)/global_route.tcl $(ECO_FLOW)/metal.py \
	  $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef

$(ECO_BUILD)/5_1_grt.odb: $(ECO_BUILD)/5_1_grt.key
	$(call eco_stage,5_1_grt,$(ECO_PYTHON) $(ECO_FLOW)/metal.py)

# The router may move a neighbour to clear its own violations. Nets moved in
# one round are held in the next, up to ECO_ROUTE_ROUNDS rounds. Nets moved
# in the last round stay, are listed in reports/eco_route_moved.txt, and
# count against the sign-off goal nets_rerouted.
ECO_ROUTE_ROUNDS ?= 4

eco_route: $(ECO_BUILD)/5_route.odb

$(ECO_BUILD)/5_route.key: $(ECO_BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(ECO_FLOW)/metal_route.py $(ECO_FLOW)/rerouted.py $(TOP_FLOW)/htree_wires.py \
	  ROUNDS=$(ECO_ROUTE_ROUNDS)

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/5_route.key
	$(call eco_stage,5_route,rm -f $(ECO_BUILD)/hold.txt; \
	  for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	    ECO_LAST_ROUND=$$(test $$round -eq $(ECO_ROUTE_ROUNDS) && echo 1) $(ECO_PYTHON) $(ECO_FLOW)/metal_route.py; state=$$?; \
	    test $$state -eq 3 || break; \
	  done; test $$state -eq 0 && $(ECO_PYTHON) $(TOP_FLOW)/htree_wires.py)

# Nets and layers whose wiring changed, against the frozen top
eco_rerouted: $(ECO_BUILD)/6_final.odb
	@$(ECO_ENV) $(OPENROAD) -python -exit $(ECO_FLOW)/rerouted.py --start $(TOP_BUILD)/6_final.odb \
	  --final $(ECO_BUILD)/6_final.odb --patch $(ECO_BUILD)/patch.json --out $(ECO_BUILD)/rerouted.json

else

# ---- changed registers -------------------------------------------------------
eco_diff: $(ECO_BUILD)/diff.json

$(ECO_BUILD)/diff.key: $(ECO_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(TOOLS) $(ECO_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v $(TOP_SLOW_LIBS) \
	  $(ECO_FLOW)/netlist.py $(ECO_FLOW)/diff.py

$(ECO_BUILD)/diff.json: $(ECO_BUILD)/diff.key
	$(call eco_stage,diff,$(ECO_ENV) $(PYTHON) $(ECO_FLOW)/diff.py)

# ---- patch, placement, repair and global routing -----------------------------
eco_patch: $(ECO_BUILD)/5_1_grt.odb

$(ECO_BUILD)/5_1_grt.key: $(ECO_BUILD)/diff.json $(TOP_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(TOOLS) $^ $(TOP_SDC) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(TOP_FLOW)/corners.tcl \
	  $(TOP_FLOW)/wire_rc.tcl $(ECO_FLOW)/netlist.py $(ECO_FLOW)/patch.py $(TOP_FLOW)/global_route.tcl $(ECO_FLOW)/repair.tcl

$(ECO_BUILD)/5_1_grt.odb: $(ECO_BUILD)/5_1_grt.key
	$(call eco_stage,5_1_grt,$(ECO_PYTHON) $(ECO_FLOW)/patch.py)

# ---- detailed routing ----------------------------------------------------------
# The top's own routing scripts, on the ECO's folder. Routed nets keep their
# wires, the router completes the nets whose wires the patch removed, and the
# H-tree trunks, special while it runs, become routed wiring again.
eco_route: $(ECO_BUILD)/5_route.odb

$(ECO_BUILD)/5_route.key: $(ECO_BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/htree_wires.py

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/5_route.key
	$(call eco_stage,5_route,$(ECO_OPENROAD) $(TOP_FLOW)/detail_route.tcl && \
	  $(ECO_PYTHON) $(TOP_FLOW)/htree_wires.py)

endif

# ---- fill, final database, extraction and GDS --------------------------------
eco_final: $(ECO_BUILD)/6_final.odb
eco_gds:   $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.key: $(ECO_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(TOOLS) $< $(TOP_SDC) $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/wire_rc.tcl $(TOP_FLOW)/final.tcl \
	  flow/common/corner_timing.tcl

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.key
	$(call eco_stage,6_final,$(ECO_OPENROAD) $(TOP_FLOW)/final.tcl)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(wildcard $(PART_GDS))
	$(call eco_stage,6_gds,$(ECO_ENV) $(PYTHON_EXE) $(TOP_FLOW)/stream.py $(ECO_BUILD)/6_final.def $@)

# Without a patch, make eco builds only the partition's timing ECO stage. The
# patched copy's synthesis is the ECO's reference for equivalence, which the
# metal-only path does not otherwise build.
ifneq ($(ECO_PATCHES),)
eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v
else
eco:
	@echo "eco: $(ECO_NONE)"
endif

# ---- frozen exceptions ---------------------------------------------------------
# The removed cells and new registers of the current patch, written into the
# ECO's sign-off configuration, which is committed with them.
eco_except: $(ECO_BUILD)/5_1_grt.odb
	@$(ECO_ENV) $(PYTHON) $(ECO_FLOW)/frozen_except.py $(ECO_CONFIG)

# ---- checks of the patched copy run in CI -----------------------------------
# A patch comes with its own sign-off configuration, which names the frozen
# top, the ECO's goals and the patched copy's design file.
.PHONY: check_eco

ifneq ($(ECO_PATCHES),)
check_eco: eco_src
	@test -f $(ECO_CONFIG) || { echo "check_eco: the patches in eco/ have no sign-off configuration $(ECO_CONFIG)"; exit 1; }
	$(PYTHON) $(ECO_SRC)/model/test_model.py
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_dwe_top_eco
else
check_eco:
	@echo "check_eco: $(ECO_NONE)"
endif
