# ============================================================================
# measure.mk: the project's own measurements of both levels
# ============================================================================

MEASURE_BUILD   := build/measure
MEASURE_THREADS ?= 4
STA             ?= sta
MEASURE_PYTHON  ?= python3
MEASURE_ODB_PY  = $(OPENROAD) -no_init -threads $(MEASURE_THREADS) -python -exit

# ---- inputs ----------------------------------------------------------------
# Final views by default. Each level's final stage writes its extraction
# once for each corner, with capacitance 1.12 times nominal at slow and 0.88
# times at fast, as sign-off reads it. Each can be pointed elsewhere on make's
# command line, for example at a sign-off run's layout/final.v and
# parasitics/CORNER.spef.
MEASURE_TOP_NETLIST    ?= $(TOP_BUILD)/6_final.v
MEASURE_TOP_SPEF_slow  ?= $(TOP_BUILD)/6_final_slow.spef
MEASURE_TOP_SPEF_fast  ?= $(TOP_BUILD)/6_final_fast.spef
MEASURE_PART_NETLIST   ?= build/dwe_part/views/dwe_part.v
MEASURE_PART_SPEF_slow ?= build/dwe_part/6_final_slow.spef
MEASURE_PART_SPEF_fast ?= build/dwe_part/6_final_fast.spef
MEASURE_PART_FLOORPLAN ?= build/dwe_part/2_floorplan.odb
MEASURE_PART_ODB       ?= build/dwe_part/6_final.odb
MEASURE_TOP_ODB        ?= $(TOP_BUILD)/6_final.odb
MEASURE_PART_CONFIG    ?= flow/dwe_part/config.tcl
MEASURE_PART_SIGNOFF   ?= build/signoff/dwe_part
MEASURE_TOP_SIGNOFF    ?= build/signoff/dwe_top
MEASURE_TECH_LEF       ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Placed databases, for runs before routing
MEASURE_PLACED_PART    ?= build/dwe_part/3_place.odb
MEASURE_PLACED_TOP     ?= build/dwe_top/3_place.odb
MEASURE_PLACED_LIB     ?= build/dwe_top/abstract/dwe_part_slow.lib

# Inputs are checked and never made, so no flow stage is started from here.
# A target fails when one of its files is missing.
require = @for file in $(1); do test -f $$file || { echo "missing input file: $$file"; exit 1; }; done

.PHONY: measure measure_placed flat_timing hop_hold clock_report utilization hold_buffers \
        current_density ir_total placed_timing views_check part_power worst_paths spares check_spares

measure: flat_timing hop_hold clock_report utilization hold_buffers current_density ir_total worst_paths spares

# ---- flat sessions ---------------------------------------------------------
# One sta session for each mode and corner.
# $(1) folder, $(2) mode, $(3) corner, $(4) top netlist, $(5) partition netlist,
# $(6) top SPEF, $(7) partition SPEF, $(8) kind of parasitics
define flat_session
$(1)/$(2)_$(3)/summary.txt: FORCE
	$$(call require,measure/flat_session.tcl constraints/dwe_top.$(2).sdc $(4) $(5) $(6) $(7))
	@mkdir -p $$(@D)
	@echo "flat session $(2) $(3): $$(@D)"
	@MEASURE_MODE=$(2) MEASURE_CORNER=$(3) MEASURE_OUT=$$(@D) TOP_NETLIST=$(strip $(4)) PART_NETLIST=$(strip $(5)) \
	  TOP_SPEF=$(strip $(6)) PART_SPEF=$(strip $(7)) PARASITICS_KIND=$(strip $(8)) \
	  $(STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/flat_session.tcl \
	  > $$(@D)/session.log 2>&1 || { tail -20 $$(@D)/session.log; rm -f $$@; exit 1; }
endef

FLAT := $(MEASURE_BUILD)/flat
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(FLAT),$(mode),$(corner),\
  $(MEASURE_TOP_NETLIST),$(MEASURE_PART_NETLIST),$(MEASURE_TOP_SPEF_$(corner)),$(MEASURE_PART_SPEF_$(corner)),extracted))))

flat_arguments = $(foreach session,$(2),--session $(session)=$(1)/$(session))
corner_arguments = $(foreach corner,slow fast,--session $(corner)=$(1)/func_$(corner))

flat_timing: $(foreach session,func_slow func_fast shift_slow shift_fast,$(FLAT)/$(session)/summary.txt)
	$(MEASURE_PYTHON) measure/flat_timing.py --require-extracted \
	  $(call flat_arguments,$(FLAT),func_slow func_fast shift_slow shift_fast) --out $(MEASURE_BUILD)/flat_timing.txt

hop_hold: $(FLAT)/func_slow/summary.txt $(FLAT)/func_fast/summary.txt
	$(MEASURE_PYTHON) measure/hop_hold.py --require-extracted $(call corner_arguments,$(FLAT)) \
	  --out $(MEASURE_BUILD)/hop_hold.rst

clock_report: $(FLAT)/func_slow/summary.txt $(FLAT)/func_fast/summary.txt
	$(MEASURE_PYTHON) measure/clock.py --require-extracted $(call corner_arguments,$(FLAT)) \
	  --out $(MEASURE_BUILD)/clock.txt

# ---- databases -------------------------------------------------------------
utilization:
	$(call require,$(MEASURE_PART_FLOORPLAN) $(MEASURE_PART_ODB) $(MEASURE_PART_CONFIG))
	@mkdir -p $(MEASURE_BUILD)
	$(MEASURE_ODB_PY) measure/utilization.py --netlist $(MEASURE_PART_FLOORPLAN) \
	  --final $(MEASURE_PART_ODB) --config $(MEASURE_PART_CONFIG) --out $(MEASURE_BUILD)/utilization.txt

hold_buffers:
	$(call require,$(MEASURE_PART_ODB) $(MEASURE_TOP_ODB))
	@mkdir -p $(MEASURE_BUILD)
	$(MEASURE_ODB_PY) measure/hold_buffers.py --level dwe_part=$(MEASURE_PART_ODB) \
	  --level dwe_top=$(MEASURE_TOP_ODB) --out $(MEASURE_BUILD)/hold_buffers.txt

# ---- spare cells -----------------------------------------------------------
# Every logic cell of a level must have a complete spare group within 150 um,
# Manhattan, counted from cell centres, and the spare cells, ties left out,
# must come to 1.5 to 3% of the logic cells. The lists of spare cells go into the
# hand-off.
SPARE_GROUPS   := flow/common/spare_group.txt
SPARE_LIMIT_UM := 150
SPARE_SHARE    := 1.5 3

# $(1) level, $(2) database, $(3) report and list, without extension
spare_reach = $(MEASURE_ODB_PY) measure/spare_reach.py --db $(2) --groups $(SPARE_GROUPS) --level $(1) \
  --limit $(SPARE_LIMIT_UM) --share $(SPARE_SHARE) --out $(3).txt --list $(3).csv

spares:
	$(call require,$(MEASURE_PART_ODB) $(MEASURE_TOP_ODB) $(SPARE_GROUPS))
	@mkdir -p $(MEASURE_BUILD)
	@status=0; \
	$(call spare_reach,dwe_part,$(MEASURE_PART_ODB),$(MEASURE_BUILD)/spares_dwe_part) || status=1; \
	$(call spare_reach,dwe_top,$(MEASURE_TOP_ODB),$(MEASURE_BUILD)/spares_dwe_top) || status=1; \
	test $$status -eq 0 && echo "spares: PASS" || { echo "spares: FAIL"; exit 1; }

# The same check on both placed databases in CI. Each level's check must
# also fail on two copies of its database, one without the group that is
# nearest to the most cells and one without the last cell of the list. A
# copy fails the test when the check passes it or fails it for another reason.
# A third copy has the busiest group's nand joined to logic by
# measure/spare_use.py. The check must fail it as it stands and, told that
# spares may be used, pass it, list that nand with the net it drives and count
# as many cells beyond the limit over the unused groups as without the group.
SPARES_CHECK := $(MEASURE_BUILD)/check_spares

check_spares: $(PART_BUILD)/3_place.odb $(TOP_BUILD)/3_place.odb
	$(call require,$(SPARE_GROUPS))
	@rm -rf $(SPARES_CHECK) && mkdir -p $(SPARES_CHECK)
	@status=0; \
	for level in dwe_part dwe_top; do \
	  placed=build/$$level/3_place.odb; work=$(SPARES_CHECK)/$$level; \
	  $(call spare_reach,$$level,$$placed,$$work) > $$work.log 2>&1 \
	    && echo "check_spares: $$level placed: pass" \
	    || { echo "check_spares: $$level placed: FAIL"; grep '^FAIL' $$work.log | head -5; status=1; }; \
	  group=$$(awk '/^Busiest group/ {print $$3}' $$work.txt 2>/dev/null); \
	  before=$$(awk '/^Cells beyond the limit/ {print $$NF}' $$work.txt 2>/dev/null); \
	  if test -z "$$group" || test -z "$$before"; then \
	    echo "check_spares: $$level: no busiest group or count in $$work.txt"; status=1; continue; fi; \
	  $(MEASURE_ODB_PY) measure/spare_remove.py --db $$placed --out $$work.no_group.odb "$${group}_*" \
	    > $$work.no_group.log 2>&1 || { echo "check_spares: $$level: removal of $$group failed"; status=1; }; \
	  if $(call spare_reach,$$level,$$work.no_group.odb,$$work.no_group) >> $$work.no_group.log 2>&1; then \
	    echo "check_spares: $$level without $$group: the check passed, FAIL"; status=1; \
	  else \
	    after=$$(awk '/^Cells beyond the limit/ {print $$NF}' $$work.no_group.txt 2>/dev/null); \
	    test -n "$$after" && test "$$after" -gt "$$before" \
	      && echo "check_spares: $$level without $$group: failed as it must ($$before cells beyond the limit, then $$after)" \
	      || { echo "check_spares: $$level without $$group: failed, but not on reach, FAIL"; status=1; }; \
	  fi; \
	  member=$$(tail -1 $$work.csv | cut -d, -f1,2); \
	  $(MEASURE_ODB_PY) measure/spare_remove.py --db $$placed --out $$work.no_member.odb "$${member#*,}" \
	    > $$work.no_member.log 2>&1 || { echo "check_spares: $$level: removal of $${member#*,} failed"; status=1; }; \
	  if $(call spare_reach,$$level,$$work.no_member.odb,$$work.no_member) >> $$work.no_member.log 2>&1; then \
	    echo "check_spares: $$level without $${member#*,}: the check passed, FAIL"; status=1; \
	  elif grep -q "^FAIL  $${member%%,*} incomplete" $$work.no_member.txt; then \
	    echo "check_spares: $$level without $${member#*,}: failed as it must ($${member%%,*} incomplete)"; \
	  else \
	    echo "check_spares: $$level without $${member#*,}: failed, but not as incomplete, FAIL"; status=1; \
	  fi; \
	  spare=$${group}_nand; \
	  $(MEASURE_ODB_PY) measure/spare_use.py --db $$placed --out $$work.used.odb --spare $$spare \
	    > $$work.used.log 2>&1 || { echo "check_spares: $$level: use of $$spare failed"; status=1; }; \
	  if $(call spare_reach,$$level,$$work.used.odb,$$work.used) >> $$work.used.log 2>&1; then \
	    echo "check_spares: $$level with $$spare used: the check passed, FAIL"; status=1; \
	  elif grep -q "^FAIL  $$group incomplete: nand/" $$work.used.txt; then \
	    echo "check_spares: $$level with $$spare used: failed as it must ($$group incomplete)"; \
	  else \
	    echo "check_spares: $$level with $$spare used: failed, but not as incomplete, FAIL"; status=1; \
	  fi; \
	  if ! $(call spare_reach,$$level,$$work.used.odb,$$work.used_listed) --used \
	    --used-list $$work.used_listed.names >> $$work.used.log 2>&1; then \
	    echo "check_spares: $$level with $$spare used: the check failed under --used, FAIL"; status=1; \
	  elif ! grep -q "^$$group,$$spare,.*,yes,eco_$$spare," $$work.used_listed.csv \
	    || test "$$(cat $$work.used_listed.names)" != "$$spare"; then \
	    echo "check_spares: $$level with $$spare used: not listed as the only used spare, FAIL"; status=1; \
	  else \
	    unused=$$(awk '/^Cells beyond the limit, unused/ {print $$NF}' $$work.used_listed.txt); \
	    test -n "$$unused" && test "$$unused" = "$$after" \
	      && echo "check_spares: $$level with $$spare used: listed as used, driving eco_$$spare, $$unused cells beyond the limit without $$group" \
	      || { echo "check_spares: $$level with $$spare used: '$$unused' cells beyond the limit over unused groups, $$after expected, FAIL"; status=1; }; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "check_spares: PASS" || { echo "check_spares: FAIL"; exit 1; }

# ---- power grid ------------------------------------------------------------
current_density:
	$(call require,$(MEASURE_PART_ODB) $(MEASURE_TOP_ODB) $(MEASURE_TECH_LEF))
	@mkdir -p $(MEASURE_BUILD)
	$(MEASURE_ODB_PY) measure/current_density.py --tech-lef $(MEASURE_TECH_LEF) \
	  --level dwe_part=$(MEASURE_PART_ODB),$(MEASURE_PART_SIGNOFF)/ir \
	  --level dwe_top=$(MEASURE_TOP_ODB),$(MEASURE_TOP_SIGNOFF)/ir --out $(MEASURE_BUILD)/current_density.txt

ir_total:
	@mkdir -p $(MEASURE_BUILD)
	$(MEASURE_PYTHON) measure/ir_total.py --level dwe_part=$(MEASURE_PART_SIGNOFF) \
	  --level dwe_top=$(MEASURE_TOP_SIGNOFF) --out $(MEASURE_BUILD)/ir_total.txt

# ---- placed databases ------------------------------------------------------
# The same measurements on the placed databases, with netlists written from
# them and wire parasitics estimated from placement. Their figures only show
# that the scripts run, because no clock tree is built and no extracted SPEF
# is read.
PLACED := $(MEASURE_BUILD)/placed

$(PLACED)/dwe_part.v $(PLACED)/dwe_part.spef &: FORCE
	$(call require,$(MEASURE_PLACED_PART))
	@mkdir -p $(PLACED)
	VIEW_DB=$(MEASURE_PLACED_PART) VIEW_PREFIX=$(PLACED)/dwe_part $(OPENROAD) -no_init -threads $(MEASURE_THREADS) \
	  -exit measure/placed_views.tcl > $(PLACED)/dwe_part_views.log 2>&1

$(PLACED)/dwe_top.v $(PLACED)/dwe_top.spef &: FORCE
	$(call require,$(MEASURE_PLACED_TOP) $(MEASURE_PLACED_LIB))
	@mkdir -p $(PLACED)
	VIEW_DB=$(MEASURE_PLACED_TOP) VIEW_PREFIX=$(PLACED)/dwe_top VIEW_LIBS=$(MEASURE_PLACED_LIB) $(OPENROAD) -no_init \
	  -threads $(MEASURE_THREADS) -exit measure/placed_views.tcl > $(PLACED)/dwe_top_views.log 2>&1

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(PLACED),$(mode),$(corner),\
  $(PLACED)/dwe_top.v,$(PLACED)/dwe_part.v,$(PLACED)/dwe_top.spef,$(PLACED)/dwe_part.spef,estimated))))

placed_timing: $(foreach session,func_slow func_fast shift_slow shift_fast,$(PLACED)/$(session)/summary.txt)

# Every step runs, and the target fails if any of them failed.
measure_placed: placed_timing
	$(call require,$(MEASURE_PART_FLOORPLAN) $(MEASURE_PLACED_PART) $(MEASURE_PLACED_TOP))
	@status=0; \
	$(MEASURE_PYTHON) measure/flat_timing.py $(call flat_arguments,$(PLACED),func_slow func_fast shift_slow shift_fast) \
	  --out $(PLACED)/flat_timing.txt || status=1; \
	$(MEASURE_PYTHON) measure/hop_hold.py $(call corner_arguments,$(PLACED)) --out $(PLACED)/hop_hold.rst || status=1; \
	$(MEASURE_PYTHON) measure/clock.py $(call corner_arguments,$(PLACED)) --out $(PLACED)/clock.txt || status=1; \
	$(MEASURE_ODB_PY) measure/utilization.py --netlist $(MEASURE_PART_FLOORPLAN) --final $(MEASURE_PLACED_PART) \
	  --config $(MEASURE_PART_CONFIG) --out $(PLACED)/utilization.txt || status=1; \
	$(MEASURE_ODB_PY) measure/hold_buffers.py --level dwe_part=$(MEASURE_PLACED_PART) \
	  --level dwe_top=$(MEASURE_PLACED_TOP) --out $(PLACED)/hold_buffers.txt || status=1; \
	exit $$status

# ---- timing views against the layout ---------------------------------------
# Each level's Liberty view of each corner is timed in a harness and held to
# its final netlist with the sign-off extraction of that corner. Point
# VIEWS_CHECK_PART and VIEWS_CHECK_TOP at another set of views to judge them.
VIEWS_CHECK_PART ?= build/dwe_part/views
VIEWS_CHECK_TOP  ?= $(TOP_BUILD)/views
VIEWS_CHECK_WORK ?= $(MEASURE_BUILD)/views
VIEWS_SPEF_slow  := slow_1p08V_125C.spef
VIEWS_SPEF_typ   := typ_1p20V_25C.spef
VIEWS_SPEF_fast  := fast_1p32V_m40C.spef

VIEWS_PART_INPUTS  := clk inner_fill[0] inner_fill[79] inner_res_credit outer_res_data[0] outer_res_data[31] \
                      outer_res_valid outer_res_last rst_n position scan_en scan_in[0] scan_in[3]
VIEWS_PART_OUTPUTS := outer_fill[0] outer_fill[79] outer_res_credit inner_res_data[0] inner_res_data[31] \
                      inner_res_valid inner_res_last scan_out[0] scan_out[3]
VIEWS_TOP_INPUTS   := clk axi_arready axi_rvalid axi_rdata[0] axi_rdata[63] axi_awready axi_wready axi_bvalid \
                      cmd_tdata[0] cmd_tdata[31] cmd_tvalid cmd_tlast sts_tready scan_en scan_in[0]
VIEWS_TOP_OUTPUTS  := axi_arvalid axi_araddr[31] axi_rready axi_awvalid axi_awaddr[31] axi_wdata[0] \
                      axi_wdata[63] axi_wvalid axi_bready cmd_tready sts_tvalid sts_tdata[0] sts_tlast \
                      scan_out[0] scan_out[7]

# The top's rst_n is asynchronous, bounded by a maximum delay that no Liberty
# arc can carry, so its view must have no arc on it.
VIEWS_PART_UNTIMED :=
VIEWS_TOP_UNTIMED  := rst_n

# $(1) level, $(2) corner, $(3) side, then the session's own variables
views_session = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_SIDE=$(3) CHECK_OUT=$(VIEWS_CHECK_WORK)/$(1)_$(2)_$(3).txt \
  CHECK_INPUTS="$(VIEWS_$(if $(filter dwe_top,$(1)),TOP,PART)_INPUTS)" \
  CHECK_OUTPUTS="$(VIEWS_$(if $(filter dwe_top,$(1)),TOP,PART)_OUTPUTS)" \
  CHECK_UNTIMED="$(VIEWS_$(if $(filter dwe_top,$(1)),TOP,PART)_UNTIMED)" $(4) \
  $(STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/views_check.tcl \
  > $(VIEWS_CHECK_WORK)/$(1)_$(2)_$(3).log 2>&1 || echo "views check: session $(1) $(2) $(3) failed"

views_layout = PART_NETLIST=$(MEASURE_PART_NETLIST) TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
  PART_SPEF=$(MEASURE_PART_SIGNOFF)/parasitics/$(VIEWS_SPEF_$(1)) TOP_SPEF=$(MEASURE_TOP_SIGNOFF)/parasitics/$(VIEWS_SPEF_$(1))

# Every session runs. A missing or failed session leaves no result, which the
# comparison counts as a failure.
VIEWS_CHECK_OUT  ?= $(MEASURE_BUILD)/views_check.txt

views_check:
	@rm -rf $(VIEWS_CHECK_WORK) && mkdir -p $(VIEWS_CHECK_WORK)
	@$(MEASURE_PYTHON) measure/views_check.py harness --netlist $(MEASURE_PART_NETLIST) --module dwe_part \
	  --out $(VIEWS_CHECK_WORK)/dwe_part_harness.v || echo "views check: no harness for dwe_part"
	@$(MEASURE_PYTHON) measure/views_check.py harness --netlist $(MEASURE_TOP_NETLIST) --module dwe_top \
	  --out $(VIEWS_CHECK_WORK)/dwe_top_harness.v || echo "views check: no harness for dwe_top"
	@$(foreach corner,slow typ fast,\
	  $(call views_session,dwe_part,$(corner),layout,$(call views_layout,$(corner))); \
	  $(call views_session,dwe_part,$(corner),view,VIEW_LIB=$(VIEWS_CHECK_PART)/dwe_part_$(corner).lib \
	    HARNESS=$(VIEWS_CHECK_WORK)/dwe_part_harness.v); \
	  $(call views_session,dwe_top,$(corner),layout,$(call views_layout,$(corner))); \
	  $(call views_session,dwe_top,$(corner),view,VIEW_LIB=$(VIEWS_CHECK_TOP)/dwe_top_$(corner).lib \
	    HARNESS=$(VIEWS_CHECK_WORK)/dwe_top_harness.v);)
	$(MEASURE_PYTHON) measure/views_check.py compare --notes doc/integration.rst --out $(VIEWS_CHECK_OUT) \
	  $(foreach level,dwe_part dwe_top,$(foreach corner,slow typ fast,\
	  --pair $(level)/$(corner)=$(VIEWS_CHECK_WORK)/$(level)_$(corner)_layout.txt,$(VIEWS_CHECK_WORK)/$(level)_$(corner)_view.txt))

# ---- partition power by corner ---------------------------------------------
# The partition's views carry no power, so its power at each corner is
# reported here for the integration notes, with the activity of its sign-off
# run's sustained workload and that run's extraction.
part_power:
	$(call require,$(MEASURE_PART_ODB) $(MEASURE_PART_SIGNOFF)/activity/activity.tcl \
	  $(foreach corner,slow typ fast,$(MEASURE_PART_SIGNOFF)/parasitics/$(VIEWS_SPEF_$(corner))))
	@mkdir -p $(MEASURE_BUILD)/power
	@$(foreach corner,slow typ fast,POWER_CORNER=$(corner) POWER_OUT=$(MEASURE_BUILD)/power/$(corner).txt \
	  PART_ODB=$(MEASURE_PART_ODB) PART_SPEF=$(MEASURE_PART_SIGNOFF)/parasitics/$(VIEWS_SPEF_$(corner)) \
	  PART_ACTIVITY=$(MEASURE_PART_SIGNOFF)/activity/activity.tcl \
	  $(OPENROAD) -no_init -threads $(MEASURE_THREADS) -exit measure/part_power.tcl \
	  > $(MEASURE_BUILD)/power/$(corner).log 2>&1 || { tail -20 $(MEASURE_BUILD)/power/$(corner).log; exit 1; };)
	cat $(foreach corner,slow typ fast,$(MEASURE_BUILD)/power/$(corner).txt) | tee $(MEASURE_BUILD)/part_power.txt
	@echo "part_power: PASS"

# ---- worst paths -----------------------------------------------------------
# The worst setup path at slow and the worst hold path at fast of each level,
# timed on its final database with the sign-off extraction of that corner and
# set beside the sign-off run's own slack. The top reads the partition's
# timing views, as its sign-off run does.
WORST              := $(MEASURE_BUILD)/worst_paths
MEASURE_PART_VIEWS ?= build/dwe_part/views
WORST_SESSIONS     := dwe_part_setup dwe_part_hold dwe_top_setup dwe_top_hold

# $(1) level, $(2) check, $(3) corner, $(4) database, $(5) sign-off folder, $(6) partition view
define worst_session
$(WORST)/$(1)_$(2)/summary.txt: FORCE
	$$(call require,measure/worst_paths.tcl constraints/$(1).func.sdc $(4) $(5)/parasitics/$(VIEWS_SPEF_$(3)) $(6))
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "worst paths $(1) $(2) $(3): $$(@D)"
	@PATHS_LEVEL=$(1) PATHS_CHECK=$(2) PATHS_CORNER=$(3) PATHS_OUT=$$(@D) PATHS_ODB=$(4) PATHS_VIEW=$(strip $(6)) \
	  PATHS_SPEF=$(5)/parasitics/$(VIEWS_SPEF_$(3)) PATHS_SDC=constraints/$(1).func.sdc \
	  $(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/worst_paths.tcl \
	  > $$(@D)/session.log 2>&1 || { tail -20 $$(@D)/session.log; rm -f $$@; exit 1; }
endef

$(eval $(call worst_session,dwe_part,setup,slow,$(MEASURE_PART_ODB),$(MEASURE_PART_SIGNOFF),))
$(eval $(call worst_session,dwe_part,hold,fast,$(MEASURE_PART_ODB),$(MEASURE_PART_SIGNOFF),))
$(eval $(call worst_session,dwe_top,setup,slow,$(MEASURE_TOP_ODB),$(MEASURE_TOP_SIGNOFF),\
  $(MEASURE_PART_VIEWS)/dwe_part_slow.lib))
$(eval $(call worst_session,dwe_top,hold,fast,$(MEASURE_TOP_ODB),$(MEASURE_TOP_SIGNOFF),\
  $(MEASURE_PART_VIEWS)/dwe_part_fast.lib))

worst_paths: $(foreach session,$(WORST_SESSIONS),$(WORST)/$(session)/summary.txt)
	$(MEASURE_PYTHON) measure/worst_paths.py \
	  $(foreach session,$(WORST_SESSIONS),--session $(WORST)/$(session)) \
	  --signoff dwe_part=$(MEASURE_PART_SIGNOFF) --signoff dwe_top=$(MEASURE_TOP_SIGNOFF) --out $(MEASURE_BUILD)/worst_paths.txt

# ---- path correlation ------------------------------------------------------
# One setup path of the top timed three times on the same database, view and
# SDC: from the flow's own extraction, from the sign-off run's, and from the
# flow's with the sign-off run's capacitance unit. Not part of make measure: a
# study, run by hand.
CORRELATION       := $(MEASURE_BUILD)/path_correlation
CORRELATION_FROM  ?= u_decoder.tile_column_register[6]$$_DFFE_PN0P_
CORRELATION_TO    ?= dst_base[24]$$_DFFE_PN0P_/D
CORRELATION_SPEF  := $(MEASURE_TOP_SIGNOFF)/parasitics/$(VIEWS_SPEF_slow)

# $(1) session, $(2) SPEF
define correlation_session
	@rm -rf $(CORRELATION)/$(1) && mkdir -p $(CORRELATION)/$(1)
	@echo "path correlation $(1): $(2)"
	@PATHS_CORNER=slow PATHS_OUT=$(CORRELATION)/$(1) PATHS_ODB=$(MEASURE_TOP_ODB) \
	  PATHS_VIEW=$(MEASURE_PART_VIEWS)/dwe_part_slow.lib PATHS_SPEF=$(2) PATHS_SDC=constraints/dwe_top.func.sdc \
	  PATHS_FROM='$(CORRELATION_FROM)' PATHS_TO='$(CORRELATION_TO)' \
	  $(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/path_correlation.tcl \
	  > $(CORRELATION)/$(1)/session.log 2>&1 || { tail -20 $(CORRELATION)/$(1)/session.log; exit 1; }
endef

.PHONY: path_correlation
path_correlation:
	$(call require,measure/path_correlation.tcl $(MEASURE_TOP_ODB) $(MEASURE_TOP_SPEF_slow) $(CORRELATION_SPEF) \
	  $(MEASURE_PART_VIEWS)/dwe_part_slow.lib $(MEASURE_TOP_SIGNOFF)/timing/func/slow_1p08V_125C/setup.rpt)
	@mkdir -p $(CORRELATION)
	@sed "s/^\*C_UNIT .*/$$(grep -m1 '^\*C_UNIT' $(CORRELATION_SPEF))/" $(MEASURE_TOP_SPEF_slow) > $(CORRELATION)/flow_scaled.spef
	$(call correlation_session,flow,$(MEASURE_TOP_SPEF_slow))
	$(call correlation_session,signoff,$(CORRELATION_SPEF))
	$(call correlation_session,scaled,$(CORRELATION)/flow_scaled.spef)
	$(MEASURE_PYTHON) measure/path_correlation.py --flow $(CORRELATION)/flow --signoff $(CORRELATION)/signoff \
	  --scaled $(CORRELATION)/scaled --flow-spef $(MEASURE_TOP_SPEF_slow) --signoff-spef $(CORRELATION_SPEF) \
	  --sdc constraints/dwe_top.func.sdc --reference $(MEASURE_TOP_SIGNOFF)/timing/func/slow_1p08V_125C/setup.rpt --out $(MEASURE_BUILD)/path_correlation.txt

# ---- wire parasitics per layer ---------------------------------------------
# The values behind flow/dwe_top/wire_rc.tcl and the partition's layer_rc
# setting: resistance and capacitance per layer fitted on each level's final
# database and its nominal extraction, which is sign-off's typical SPEF. Not
# part of make measure.
LAYER_RC_SPEF := parasitics/typ_1p20V_25C.spef

.PHONY: layer_rc
layer_rc:
	$(call require,$(MEASURE_PART_ODB) $(MEASURE_PART_SIGNOFF)/$(LAYER_RC_SPEF) $(TOP_BUILD)/6_final.odb \
	  build/signoff/dwe_top/$(LAYER_RC_SPEF))
	@mkdir -p $(MEASURE_BUILD)
	@for kind in SIGNAL CLOCK; do \
	  $(MEASURE_ODB_PY) measure/layer_rc.py --kind $$kind --db $(MEASURE_PART_ODB) \
	    --spef $(MEASURE_PART_SIGNOFF)/$(LAYER_RC_SPEF) --layers Metal2,Metal3,Metal4 \
	    --out $(MEASURE_BUILD)/layer_rc_dwe_part_$$kind.txt || exit 1; \
	  $(MEASURE_ODB_PY) measure/layer_rc.py --kind $$kind --db $(TOP_BUILD)/6_final.odb \
	    --spef build/signoff/dwe_top/$(LAYER_RC_SPEF) --out $(MEASURE_BUILD)/layer_rc_dwe_top_$$kind.txt || exit 1; \
	done

# ---- correlation -----------------------------------------------------------
# The worst setup endpoints at slow and hold endpoints at fast of each level's
# sign-off run, each with its slack from the flow's global-route estimate on
# 5_1_grt.odb, from the flow's final extraction and from sign-off.
CORRELATION_WORK   := $(MEASURE_BUILD)/correlation
CORRELATION_LEVELS := dwe_part dwe_top
CORRELATION_SIGNOFF_dwe_part ?= $(MEASURE_PART_SIGNOFF)
CORRELATION_SIGNOFF_dwe_top  ?= build/signoff/dwe_top

# $(1) name, $(2) level, $(3) build folder, $(4) environment of the flow's stages
define correlation_level
$(CORRELATION_WORK)/$(1)/grt/ends.tsv: FORCE
	$$(call require,measure/correlation.tcl $(3)/5_1_grt.odb)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "correlation $(1) global route: $$(@D)"
	@$(4) CORRELATION_SOURCE=grt CORRELATION_LEVEL=$(2) CORRELATION_OUT=$$(@D) \
	  $(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/correlation.tcl \
	  > $$(@D)/session.log 2>&1 || { tail -20 $$(@D)/session.log; exit 1; }

$(foreach corner,slow fast,$(CORRELATION_WORK)/$(1)/final_$(corner)/ends.tsv): $(CORRELATION_WORK)/$(1)/final_%/ends.tsv: FORCE
	$$(call require,measure/correlation.tcl measure/worst_paths.tcl $(3)/6_final.odb $(3)/6_final_$$*.spef)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "correlation $(1) final $$*: $$(@D)"
	@PATHS_CORNER=$$* PATHS_ODB=$(3)/6_final.odb PATHS_SPEF=$(3)/6_final_$$*.spef PATHS_SDC=constraints/$(2).func.sdc \
	  PATHS_VIEW=$(if $(filter dwe_top,$(2)),$(MEASURE_PART_VIEWS)/dwe_part_$$*.lib) \
	  CORRELATION_SOURCE=final CORRELATION_LEVEL=$(2) CORRELATION_OUT=$$(@D) \
	  $(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/correlation.tcl \
	  > $$(@D)/session.log 2>&1 || { tail -20 $$(@D)/session.log; exit 1; }
endef

$(eval $(call correlation_level,dwe_part,dwe_part,$(PART_BUILD),$(PART_ENV) THREADS=$(MEASURE_THREADS)))
$(eval $(call correlation_level,dwe_top,dwe_top,$(TOP_BUILD),$(TOP_ENV)))

.PHONY: correlation
correlation: $(foreach level,$(CORRELATION_LEVELS),$(foreach session,grt final_slow final_fast,\
  $(CORRELATION_WORK)/$(level)/$(session)/ends.tsv))
	$(MEASURE_PYTHON) measure/correlation.py --out $(MEASURE_BUILD)/correlation.txt $(foreach level,$(CORRELATION_LEVELS),\
	  --level $(level)=$(CORRELATION_WORK)/$(level)/grt,$(CORRELATION_WORK)/$(level)/final_slow,$(CORRELATION_WORK)/$(level)/final_fast,$(CORRELATION_SIGNOFF_$(level)))
