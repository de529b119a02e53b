# ============================================================================
# release.mk: whole rebuild with sign-off, and the hand-off views
# ============================================================================

SIGNOFF_LOG   := build/release
HANDOFF       := build/handoff
TOP_VIEWS     ?= $(TOP_BUILD)/views

# The run that make signoff is, named on the command line (for example
# make signoff RELEASE_RUN=r17-release), and the commit that it builds. A
# commit with changes to committed files is marked as such.
RELEASE_RUN    ?=
RELEASE_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)$(shell \
  git diff --quiet HEAD 2>/dev/null || echo +changes)

# Sign-off's own extraction, maximum RC at slow, typical RC at typ and minimum RC at fast
PART_SIGNOFF_OUT ?= build/signoff/dwe_part
TOP_SIGNOFF_OUT  ?= build/signoff/dwe_top
SPEF_slow        := parasitics/slow_1p08V_125C.spef
SPEF_typ         := parasitics/typ_1p20V_25C.spef
SPEF_fast        := parasitics/fast_1p32V_m40C.spef

SIM_RESULTS     := scan_shift_part scan_shift_top reset_four_state
HANDOFF_RESULTS := part_power release_docs handoff
OUTLINE_RESULTS := part_outline top_check_outline
MEASURE_RESULTS := flat_timing hop_hold clock utilization hold_buffers current_density ir_total worst_paths spares views_check

.PHONY: signoff signoff_results handoff top_views budgets htree_image release_docs hop_hold_doc \
        part_power_doc htree_doc layout_images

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
SIGNOFF_RUNS  := dwe_part.record:PARTIAL dwe_part:PASS dwe_top.record:PARTIAL dwe_top:PASS

signoff:
	@test -n "$(RELEASE_RUN)" || { echo "signoff: name the run, for example make signoff RELEASE_RUN=r17-release"; exit 1; }
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	@echo "$(RELEASE_RUN) $(RELEASE_COMMIT)" > $(SIGNOFF_LOG)/run.txt
	$(MAKE) synth floorplan place cts route final gds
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
	-$(MAKE) part_power $(call step_log,part_power)
	-$(MAKE) -k release_docs RELEASE_COMMIT=$(RELEASE_COMMIT) $(call step_log,release_docs)
	-$(MAKE) handoff RELEASE_COMMIT=$(RELEASE_COMMIT) $(call step_log,handoff)
	$(MAKE) signoff_results

# The verdict lines and script results of the logs in SIGNOFF_LOG
signoff_results:
	@status=0; echo; echo "signoff: results (logs in $(SIGNOFF_LOG))"; \
	for run in $(SIGNOFF_RUNS); do \
	  log=$${run%%:*}; want=$${run#*:}; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOG)/$$log.log 2>/dev/null | tail -1); \
	  printf '  %-18s %s\n' $$log "$${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF $$want "*) ;; *) status=1;; esac; \
	done; \
	for script in $(SIM_RESULTS) $(OUTLINE_RESULTS) $(MEASURE_RESULTS) $(HANDOFF_RESULTS); do \
	  name=$$script; case " $(MEASURE_RESULTS) " in *" $$script "*) name=$${script//_/ };; esac; \
	  result=$$(grep -h "^$$name: " $(SIGNOFF_LOG)/sim_checks.log $(SIGNOFF_LOG)/measure.log \
	    $(SIGNOFF_LOG)/views_check.log $(SIGNOFF_LOG)/outline.log $(SIGNOFF_LOG)/part_power.log \
	    $(SIGNOFF_LOG)/release_docs.log $(SIGNOFF_LOG)/handoff.log 2>/dev/null | tail -1); \
	  outcome=$${result#*: }; printf '  %-18s %s\n' $$script "$${outcome:-no result}"; \
	  case "$$outcome" in PASS*|pass*) ;; *) status=1;; esac; \
	done; \
	for file in $(RELEASE_FILES); do \
	  if test ! -f $$file; then printf '  %-18s %s\n' missing $$file; status=1; \
	  elif test ! $$file -nt $(SIGNOFF_LOG)/run.txt; then printf '  %-18s %s\n' "not rebuilt" $$file; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "signoff: every level, script and hand-off item passes" || { echo "signoff: FAIL"; exit 1; }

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
	@mkdir -p $(TOP_VIEWS); echo "$(TOP): views of $(TOP_BUILD) in $(TOP_VIEWS)"
	@VIEW=abstract TOP_VIEWS=$(TOP_VIEWS) $(TOP_ENV) $(OPENROAD) -threads $(TOP_THREADS) \
	  -exit $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/abstract.log 2>&1 || { tail -30 $(TOP_VIEWS)/abstract.log; exit 1; }
	@$(foreach corner,slow typ fast,VIEW=$(corner) TOP_VIEWS=$(TOP_VIEWS) TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	  PART_NETLIST=$(PART_BUILD)/views/dwe_part.v TOP_SPEF=$(TOP_SIGNOFF_OUT)/$(SPEF_$(corner)) \
	  PART_SPEF=$(PART_SIGNOFF_OUT)/$(SPEF_$(corner)) \
	  $(STA) -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/$(corner).log 2>&1 \
	  || { tail -30 $(TOP_VIEWS)/$(corner).log; exit 1; };)

# ---- hand-off --------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF, SDC and spare list of both levels, as
# SOURCE:NAME, and the generated hand-off documents. The SPEF files are
# sign-off's own, one for each corner of the Liberty views, so each must be
# newer than its database. The spare lists are written by make spares.
HANDOFF_dwe_part := $(PART_BUILD)/6_final.gds:dwe_part.gds \
  $(foreach file,dwe_part.lef dwe_part_slow.lib dwe_part_typ.lib dwe_part_fast.lib dwe_part.v,$(PART_BUILD)/views/$(file):$(file)) \
  $(foreach corner,slow typ fast,$(PART_SIGNOFF_OUT)/$(SPEF_$(corner)):dwe_part_$(corner).spef) \
  constraints/dwe_part.func.sdc:dwe_part.func.sdc constraints/dwe_part.shift.sdc:dwe_part.shift.sdc \
  $(MEASURE_BUILD)/spares_dwe_part.csv:dwe_part_spares.csv
HANDOFF_doc = $(foreach file,$(RELEASE_DOCS) $(RELEASE_IMAGES),$(file):$(patsubst doc/%,%,$(file)))
HANDOFF_dwe_top := $(TOP_BUILD)/6_final.gds:dwe_top.gds \
  $(foreach file,dwe_top.lef dwe_top_slow.lib dwe_top_typ.lib dwe_top_fast.lib,$(TOP_VIEWS)/$(file):$(file)) \
  $(TOP_BUILD)/6_final.v:dwe_top.v \
  $(foreach corner,slow typ fast,$(TOP_SIGNOFF_OUT)/$(SPEF_$(corner)):dwe_top_$(corner).spef) \
  constraints/dwe_top.func.sdc:dwe_top.func.sdc constraints/dwe_top.shift.sdc:dwe_top.shift.sdc \
  $(MEASURE_BUILD)/spares_dwe_top.csv:dwe_top_spares.csv

handoff: $(PART_BUILD)/6_final.gds $(PART_BUILD)/views/dwe_part_fast.lib $(TOP_BUILD)/6_final.gds \
         $(TOP_VIEWS)/dwe_top_fast.lib
	@for spef in $(foreach corner,slow typ fast,$(PART_SIGNOFF_OUT)/$(SPEF_$(corner))); do \
	  test ! -f $$spef -o $$spef -nt $(PART_BUILD)/6_final.odb || \
	  { echo "handoff: $$spef is older than $(PART_BUILD)/6_final.odb; run signoff on dwe_part again"; exit 1; }; done
	@for spef in $(foreach corner,slow typ fast,$(TOP_SIGNOFF_OUT)/$(SPEF_$(corner))); do \
	  test ! -f $$spef -o $$spef -nt $(TOP_BUILD)/6_final.odb || \
	  { echo "handoff: $$spef is older than $(TOP_BUILD)/6_final.odb; run signoff on dwe_top again"; exit 1; }; done
	@rm -rf $(HANDOFF)
	@for level in dwe_part dwe_top doc; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  files="$(HANDOFF_dwe_part)"; test $$level = dwe_top && files="$(HANDOFF_dwe_top)"; \
	  test $$level = doc && files="$(HANDOFF_doc)"; \
	  for pair in $$files; do \
	    source=$${pair%%:*}; \
	    test -f $$source || { echo "handoff: missing $$source"; exit 1; }; \
	    mkdir -p $$(dirname $(HANDOFF)/$$level/$${pair#*:}); cp $$source $(HANDOFF)/$$level/$${pair#*:}; \
	  done; \
	done
	@echo "Alfreton-DWE hand-off of $(release_note)" > $(HANDOFF)/RELEASE.txt
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: PASS ($$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), $(release_note))"

# ---- generated documents ---------------------------------------------------
# Each reads the databases, logs and measurements of the build as they stand
# and starts no flow stage. RELEASE_RUN and RELEASE_COMMIT name the run and
# commit in every document and picture. The spare lists are checked at their
# source too, because the hand-off's copies are always new.
RELEASE_DOCS   := doc/handoff/budgets.rst doc/handoff/hop_hold.rst doc/handoff/part_power.rst doc/handoff/htree.rst
RELEASE_IMAGES := doc/images/dwe_top_final.png doc/images/dwe_part_final.png doc/images/dwe_top_htree.png
RELEASE_LISTS  := $(MEASURE_BUILD)/spares_dwe_part.csv $(MEASURE_BUILD)/spares_dwe_top.csv
RELEASE_FILES   = $(RELEASE_DOCS) $(RELEASE_IMAGES) $(RELEASE_LISTS) $(HANDOFF)/SHA256SUMS $(HANDOFF)/RELEASE.txt \
  $(foreach level,dwe_part dwe_top doc,$(foreach pair,$(HANDOFF_$(level)),$(HANDOFF)/$(level)/$(lastword $(subst :, ,$(pair)))))
release_note = run $(RELEASE_RUN), commit $(RELEASE_COMMIT)

release_docs: budgets hop_hold_doc part_power_doc htree_doc layout_images
	@echo "release_docs: PASS ($(words $(RELEASE_DOCS)) documents and $(words $(RELEASE_IMAGES)) pictures of $(release_note))"

require_run = @test -n "$(RELEASE_RUN)" || { echo "$(1): name the run with RELEASE_RUN=..."; exit 1; }

budgets:
	$(call require_run,budgets)
	$(call require,$(MEASURE_TOP_NETLIST) $(MEASURE_PART_NETLIST) $(MEASURE_TOP_SPEF_slow) $(MEASURE_TOP_SPEF_fast) \
	  $(MEASURE_PART_SPEF_slow) $(MEASURE_PART_SPEF_fast))
	$(MEASURE_PYTHON) measure/budgets.py --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) \
	  --work $(MEASURE_BUILD)/budgets --sta $(STA) \
	  --threads $(MEASURE_THREADS) --top-netlist $(MEASURE_TOP_NETLIST) --part-netlist $(MEASURE_PART_NETLIST) \
	  --top-spef slow=$(MEASURE_TOP_SPEF_slow) --top-spef fast=$(MEASURE_TOP_SPEF_fast) \
	  --part-spef slow=$(MEASURE_PART_SPEF_slow) --part-spef fast=$(MEASURE_PART_SPEF_fast) \
	  --out doc/handoff/budgets.rst

# The flat sessions of make measure, judged again with the run in the banner
hop_hold_doc:
	$(call require_run,hop_hold_doc)
	$(MEASURE_PYTHON) measure/hop_hold.py --require-extracted $(call corner_arguments,$(FLAT)) \
	  --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) --out doc/handoff/hop_hold.rst

part_power_doc:
	$(call require_run,part_power_doc)
	$(MEASURE_PYTHON) measure/part_power_doc.py --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) \
	  --power $(MEASURE_BUILD)/power --out doc/handoff/part_power.rst

htree_doc:
	$(call require_run,htree_doc)
	$(MEASURE_PYTHON) $(TOP_FLOW)/htree_doc.py --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) \
	  --report $(TOP_BUILD)/reports/htree.rpt --cts-log $(TOP_BUILD)/logs/4_cts.log --def $(TOP_BUILD)/6_final.def \
	  --clock $(MEASURE_BUILD)/clock.txt --template $(TOP_FLOW)/htree_doc.rst.in --out doc/handoff/htree.rst

htree_image:
	$(call require_run,htree_image)
	$(call require,$(MEASURE_TOP_ODB))
	$(TOP_PYTHON) $(TOP_FLOW)/htree_image.py $(MEASURE_TOP_ODB) doc/images/dwe_top_htree.png
	$(PYTHON) flow/common/png_note.py doc/images/dwe_top_htree.png "$(release_note), drawn by $(TOP_FLOW)/htree_image.py"

# The README's pictures of both routed levels and the H-tree
layout_images: htree_image top_image_final
	$(call require_run,layout_images)
	$(call require,$(PART_BUILD)/6_final.def)
	$(PYTHON_EXE) flow/common/layout_image.py $(PART_BUILD)/6_final.def doc/images/dwe_part_final.png
	$(PYTHON) flow/common/png_note.py doc/images/dwe_part_final.png "$(release_note), drawn by flow/common/layout_image.py"
	$(PYTHON) flow/common/png_note.py doc/images/dwe_top_final.png "$(release_note), drawn by $(TOP_FLOW)/final_image.py"
