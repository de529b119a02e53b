# ============================================================================
# release.mk: whole rebuild with sign-off, and the hand-off views
# ============================================================================

SIGNOFF_LOG   := build/release
HANDOFF       := build/handoff
TOP_VIEWS     ?= $(TOP_BUILD)/views
RELEASE_RUN   ?= r10-first-pass

# Sign-off's own extraction, maximum RC at slow, typical RC at typ and minimum RC at fast
PART_SIGNOFF_OUT ?= build/signoff/dwe_part
TOP_SIGNOFF_OUT  ?= build/signoff/dwe_top
SPEF_slow        := parasitics/slow_1p08V_125C.spef
SPEF_typ         := parasitics/typ_1p20V_25C.spef
SPEF_fast        := parasitics/fast_1p32V_m40C.spef

SIM_RESULTS     := scan_shift_part scan_shift_top reset_four_state
OUTLINE_RESULTS := part_outline top_check_outline
MEASURE_RESULTS := flat_timing hop_hold clock utilization hold_buffers current_density ir_total views_check

.PHONY: signoff signoff_results handoff top_views budgets htree_image

# Under make -n the sub-makes only list their steps, and nothing is logged.
dry_run  = $(findstring n,$(firstword -$(MAKEFLAGS)))
step_log = $(if $(dry_run),,2>&1 | tee $(SIGNOFF_LOG)/$(1).log)

# ---- whole rebuild and sign-off --------------------------------------------
# Each level is built by a make of its own, because the top reads the
# partition's views only when they exist as its makefile is read. A release
# run compares its figures with runs/signoff.csv and cannot write it, so a run
# of the recorded checks alone writes the record first. The release run then
# fills build/signoff/NAME, which the views, the top's levels check and the
# hand-off read. After the partition's build every step runs whatever the
# others gave, and signoff_results fails unless each verdict and script is as
# expected. OPEN exits 0 from signoff, so the verdict line itself is tested.
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions

signoff:
	$(MAKE) synth floorplan place cts route final gds
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	-$(SIGNOFF) run signoff/dwe_part.toml --record --only $(RECORD_CHECKS) --out build/signoff/dwe_part.record \
	  2>&1 | tee $(SIGNOFF_LOG)/dwe_part.record.log
	-$(SIGNOFF) run signoff/dwe_part.toml --release 2>&1 | tee $(SIGNOFF_LOG)/dwe_part.log
	$(MAKE) views
	$(MAKE) top_synth top_floorplan top_place top_cts top_route top_final top_gds
	-$(SIGNOFF) run signoff/dwe_top.toml --record --only $(RECORD_CHECKS) --out build/signoff/dwe_top.record \
	  2>&1 | tee $(SIGNOFF_LOG)/dwe_top.record.log
	-$(SIGNOFF) run signoff/dwe_top.toml --release 2>&1 | tee $(SIGNOFF_LOG)/dwe_top.log
	-$(MAKE) top_views $(call step_log,top_views)
	-$(MAKE) -k check_outline top_check_outline $(call step_log,outline)
	-$(MAKE) -k sim_checks $(call step_log,sim_checks)
	-$(MAKE) -k measure $(call step_log,measure)
	-$(MAKE) views_check $(call step_log,views_check)
	$(MAKE) signoff_results

# The verdict lines and script results of the logs in SIGNOFF_LOG
signoff_results:
	@status=0; echo; echo "signoff: results (logs in $(SIGNOFF_LOG))"; \
	for run in dwe_part.record:PARTIAL dwe_part:PASS dwe_top.record:PARTIAL dwe_top:PASS; do \
	  log=$${run%%:*}; want=$${run#*:}; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOG)/$$log.log 2>/dev/null | tail -1); \
	  printf '  %-18s %s\n' $$log "$${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF $$want "*) ;; *) status=1;; esac; \
	done; \
	for script in $(SIM_RESULTS) $(OUTLINE_RESULTS) $(MEASURE_RESULTS); do \
	  name=$$script; case " $(MEASURE_RESULTS) " in *" $$script "*) name=$${script//_/ };; esac; \
	  result=$$(grep -h "^$$name: " $(SIGNOFF_LOG)/sim_checks.log $(SIGNOFF_LOG)/measure.log \
	    $(SIGNOFF_LOG)/views_check.log $(SIGNOFF_LOG)/outline.log 2>/dev/null | tail -1); \
	  outcome=$${result#*: }; printf '  %-18s %s\n' $$script "$${outcome:-no result}"; \
	  case "$$outcome" in PASS*|pass*) ;; *) status=1;; esac; \
	done; \
	test $$status -eq 0 && echo "signoff: every level and script passes" || { echo "signoff: FAIL"; exit 1; }

# ---- top views -------------------------------------------------------------
# The assembled top as one block for the SoC. The abstract is written from the
# database. Each corner's timing model is written by sta in a session of its
# own, from the netlists of both levels and the sign-off extraction of both at
# that corner, which are the netlists and SPEF files handed off.
TOP_VIEW_SPEFS := $(foreach level,$(PART_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT),\
  $(foreach corner,slow typ fast,$(level)/$(SPEF_$(corner))))

$(TOP_SIGNOFF_OUT)/parasitics/%.spef:
	@echo "$(TOP): $@ is missing. It is written by the top's sign-off run" \
	  "(signoff run signoff/dwe_top.toml), which make signoff runs before the views."; exit 1

top_views: $(TOP_VIEWS)/dwe_top_fast.lib

$(TOP_VIEWS)/dwe_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/dwe_top_$(corner).lib) &: \
  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v $(PART_BUILD)/views/dwe_part.v $(TOP_FLOW)/views.tcl $(TOP_VIEW_SPEFS)
	@for spef in $(filter $(TOP_SIGNOFF_OUT)/%,$(TOP_VIEW_SPEFS)); do test $$spef -nt $(TOP_BUILD)/6_final.odb || \
	  { echo "$(TOP): $$spef is older than $(TOP_BUILD)/6_final.odb; run the top's sign-off again"; exit 1; }; done
	@mkdir -p $(TOP_VIEWS); echo "$(TOP): views in $(TOP_VIEWS)"
	@VIEW=abstract TOP_VIEWS=$(TOP_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/abstract.log 2>&1 \
	  || { tail -30 $(TOP_VIEWS)/abstract.log; exit 1; }
	@$(foreach corner,slow typ fast,VIEW=$(corner) TOP_VIEWS=$(TOP_VIEWS) TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	  PART_NETLIST=$(PART_BUILD)/views/dwe_part.v TOP_SPEF=$(TOP_SIGNOFF_OUT)/$(SPEF_$(corner)) \
	  PART_SPEF=$(PART_SIGNOFF_OUT)/$(SPEF_$(corner)) \
	  $(STA) -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/$(corner).log 2>&1 \
	  || { tail -30 $(TOP_VIEWS)/$(corner).log; exit 1; };)

# ---- hand-off --------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, as SOURCE:NAME. The
# SPEF files are sign-off's own, so each must be newer than its database.
HANDOFF_dwe_part := $(PART_BUILD)/6_final.gds:dwe_part.gds \
  $(foreach file,dwe_part.lef dwe_part_slow.lib dwe_part_typ.lib dwe_part_fast.lib dwe_part.v,$(PART_BUILD)/views/$(file):$(file)) \
  $(PART_SIGNOFF_OUT)/$(SPEF_slow):dwe_part_slow.spef $(PART_SIGNOFF_OUT)/$(SPEF_fast):dwe_part_fast.spef \
  constraints/dwe_part.func.sdc:dwe_part.func.sdc constraints/dwe_part.shift.sdc:dwe_part.shift.sdc
HANDOFF_dwe_top := $(TOP_BUILD)/6_final.gds:dwe_top.gds \
  $(foreach file,dwe_top.lef dwe_top_slow.lib dwe_top_typ.lib dwe_top_fast.lib,$(TOP_VIEWS)/$(file):$(file)) \
  $(TOP_BUILD)/6_final.v:dwe_top.v \
  $(TOP_SIGNOFF_OUT)/$(SPEF_slow):dwe_top_slow.spef $(TOP_SIGNOFF_OUT)/$(SPEF_fast):dwe_top_fast.spef \
  constraints/dwe_top.func.sdc:dwe_top.func.sdc constraints/dwe_top.shift.sdc:dwe_top.shift.sdc

handoff: $(PART_BUILD)/6_final.gds $(PART_BUILD)/views/dwe_part_fast.lib $(TOP_BUILD)/6_final.gds \
         $(TOP_VIEWS)/dwe_top_fast.lib
	@for spef in $(PART_SIGNOFF_OUT)/$(SPEF_slow) $(PART_SIGNOFF_OUT)/$(SPEF_fast); do \
	  test ! -f $$spef -o $$spef -nt $(PART_BUILD)/6_final.odb || \
	  { echo "handoff: $$spef is older than $(PART_BUILD)/6_final.odb; run signoff on dwe_part again"; exit 1; }; done
	@for spef in $(TOP_SIGNOFF_OUT)/$(SPEF_slow) $(TOP_SIGNOFF_OUT)/$(SPEF_fast); do \
	  test ! -f $$spef -o $$spef -nt $(TOP_BUILD)/6_final.odb || \
	  { echo "handoff: $$spef is older than $(TOP_BUILD)/6_final.odb; run signoff on dwe_top again"; exit 1; }; done
	@rm -rf $(HANDOFF)
	@for level in dwe_part dwe_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  files="$(HANDOFF_dwe_part)"; test $$level = dwe_top && files="$(HANDOFF_dwe_top)"; \
	  for pair in $$files; do \
	    source=$${pair%%:*}; \
	    test -f $$source || { echo "handoff: missing $$source"; exit 1; }; \
	    cp $$source $(HANDOFF)/$$level/$${pair#*:}; \
	  done; \
	done
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# ---- generated documents ---------------------------------------------------
# Both read the routed databases as they stand and start no flow stage. Name
# the run whose databases they read with RELEASE_RUN.
budgets:
	$(call require,$(MEASURE_TOP_NETLIST) $(MEASURE_PART_NETLIST) $(MEASURE_TOP_SPEF_slow) $(MEASURE_TOP_SPEF_fast) \
	  $(MEASURE_PART_SPEF_slow) $(MEASURE_PART_SPEF_fast))
	$(MEASURE_PYTHON) measure/budgets.py --run $(RELEASE_RUN) --work $(MEASURE_BUILD)/budgets --sta $(STA) \
	  --threads $(MEASURE_THREADS) --top-netlist $(MEASURE_TOP_NETLIST) --part-netlist $(MEASURE_PART_NETLIST) \
	  --top-spef slow=$(MEASURE_TOP_SPEF_slow) --top-spef fast=$(MEASURE_TOP_SPEF_fast) \
	  --part-spef slow=$(MEASURE_PART_SPEF_slow) --part-spef fast=$(MEASURE_PART_SPEF_fast) \
	  --out doc/handoff/budgets.rst

htree_image:
	$(call require,$(MEASURE_TOP_ODB))
	$(TOP_PYTHON) $(TOP_FLOW)/htree_image.py $(MEASURE_TOP_ODB) doc/images/dwe_top_htree.png
