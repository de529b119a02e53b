# ============================================================================
# sim.mk: scan shift and capture, four-state reset simulations
# ============================================================================

# ---- inputs ----------------------------------------------------------------
# The databases default to the routed ones. While the flow ends at placement,
# pass PART_DB=build/dwe_part/3_place.odb TOP_DB=build/dwe_top/3_place.odb.
PART_DB          ?= build/dwe_part/6_final.odb
TOP_DB           ?= $(TOP_BUILD)/6_final.odb
SIM_BUILD        ?= build/sim
SIM_PART_NETLIST ?= $(SIM_BUILD)/dwe_part.v
SIM_TOP_NETLIST  ?= $(SIM_BUILD)/dwe_top.v
SIM_SEED         ?= 1
SIM_THREADS      ?= 4
OPENROAD         ?= openroad
YOSYS            ?= yosys
PYTHON           ?= python3
VERILATOR        ?= verilator
IVERILOG         ?= iverilog
VVP              ?= vvp

# ---- kit models ------------------------------------------------------------
SIM_KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_LIBERTY     := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_KIT_CELLS   := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAM        := $(SIM_KIT)/sg13g2_sram/verilog
SIM_SRAM_MODELS := $(SIM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_CELLS       := $(SIM_BUILD)/sg13g2_cells.v
SIM_GATE_MODEL  := tests/scan/clock_gate_model.v

.PHONY: sim_checks scan_shift_part scan_shift_top reset_four_state reset_four_state_rtl \
        reset_four_state_gates sim_always

sim_checks: scan_shift_part scan_shift_top reset_four_state
	@echo "sim_checks: every simulation passed"

sim_always:

# ============================================================================
# Netlists and cell models
# ============================================================================
# Netlists are written on every run, and replaced only when they differ, so
# that a change of database is never hidden by an older netlist.
define netlist_rule
$(SIM_BUILD)/$(1).v: sim_always
	@mkdir -p $(SIM_BUILD)
	@test -f $(2) || { echo "sim: FAIL: database $(2) not found"; exit 1; }
	@NETLIST_DB=$(2) NETLIST_OUT=$$@.new $(OPENROAD) -threads $(SIM_THREADS) -no_init -exit \
	  tests/scan/write_netlist.tcl > $(SIM_BUILD)/$(1).netlist.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/$(1).netlist.log; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
	@echo "sim: $(1) netlist from $(2)"
endef

$(eval $(call netlist_rule,dwe_part,$(PART_DB)))
$(eval $(call netlist_rule,dwe_top,$(TOP_DB)))

# Yosys builds every cell from its Liberty function except the clock gates,
# whose statetable it does not read.
$(SIM_CELLS): $(SIM_LIBERTY)
	@mkdir -p $(SIM_BUILD)
	$(YOSYS) -q -l $(SIM_BUILD)/sg13g2_cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# ============================================================================
# Scan shift and capture (Verilator, two-state, random start)
# ============================================================================
SCAN_MODELS := $(SIM_CELLS) $(SIM_GATE_MODEL) $(SIM_SRAM_MODELS)
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                   -DFUNCTIONAL --x-assign unique --x-initial unique --top-module scan_tb

define scan_level
# $(1) level, $(2) netlists, $(3) extra defines
$(SIM_BUILD)/scan_$(1)/chains.plusargs $(SIM_BUILD)/scan_$(1)/scan_probes.svh &: $(2) $(SIM_CELLS) tests/scan/trace_chains.py sim_always
	@mkdir -p $(SIM_BUILD)/scan_$(1)
	@$(PYTHON) tests/scan/trace_chains.py --top dwe_$(1) $(foreach netlist,$(2),--netlist $(netlist)) \
	  $(foreach model,$(SCAN_MODELS),--models $(model)) --json $(SIM_BUILD)/scan_$(1)/chains.json \
	  --plusargs $(SIM_BUILD)/scan_$(1)/chains.plusargs --probes $(SIM_BUILD)/scan_$(1)/scan_probes.svh

# The simulator is rebuilt when the content or the choice of any source
# changes, since a netlist or model given on the command line may be older.
$(SIM_BUILD)/scan_$(1)/sources.md5: $(2) $(SCAN_MODELS) tests/scan/scan_tb.sv $(SIM_BUILD)/scan_$(1)/scan_probes.svh sim_always
	@{ echo "$(VERILATOR) $(VERILATOR_FLAGS) $(3)"; md5sum $(SCAN_MODELS) $(2) tests/scan/scan_tb.sv \
	  $(SIM_BUILD)/scan_$(1)/scan_probes.svh; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(SIM_BUILD)/scan_$(1)/scan_tb: $(SIM_BUILD)/scan_$(1)/sources.md5
	@echo "sim: building the dwe_$(1) scan simulator"
	@$(VERILATOR) $(VERILATOR_FLAGS) $(3) -I$(SIM_BUILD)/scan_$(1) --Mdir $(SIM_BUILD)/scan_$(1)/obj -o ../scan_tb \
	  $(SCAN_MODELS) $(2) tests/scan/scan_tb.sv > $(SIM_BUILD)/scan_$(1)/build.log 2>&1 \
	  || { grep -m 20 -E "%Error" $(SIM_BUILD)/scan_$(1)/build.log; tail -5 $(SIM_BUILD)/scan_$(1)/build.log; exit 1; }

scan_shift_$(1): $(SIM_BUILD)/scan_$(1)/scan_tb $(SIM_BUILD)/scan_$(1)/chains.plusargs
	@$(SIM_BUILD)/scan_$(1)/scan_tb $$$$(cat $(SIM_BUILD)/scan_$(1)/chains.plusargs) +verilator+seed+$(SIM_SEED) \
	  +verilator+rand+reset+2 > $(SIM_BUILD)/scan_$(1)/run.log 2>&1; status=$$$$?; \
	  grep "^scan_tb" $(SIM_BUILD)/scan_$(1)/run.log; \
	  test $$$$status -eq 0 && grep -q "^scan_tb: PASS" $(SIM_BUILD)/scan_$(1)/run.log \
	  || { echo "scan_shift_$(1): FAIL (exit $$$$status, log $(SIM_BUILD)/scan_$(1)/run.log)"; exit 1; }
	@echo "scan_shift_$(1): PASS"
endef

$(eval $(call scan_level,part,$(SIM_PART_NETLIST),))
$(eval $(call scan_level,top,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST),-DLEVEL_TOP))

# ============================================================================
# Four-state reset (Icarus)
# ============================================================================
RESET_PART_RTL ?= $(PART_RTL)
RESET_TOP_RTL  ?= $(TOP_RTL)
RESET_MODELS   := $(SIM_SRAM_MODELS) $(SIM_KIT_CELLS)

# $(1) name, $(2) sources, $(3) defines, $(4) runs as plusargs, with ',' for a space
define reset_run
	@mkdir -p $(SIM_BUILD)/reset
	@test -n "$(strip $(2))" || { echo "reset_four_state: FAIL: no sources for $(1)"; exit 1; }
	@$(IVERILOG) -g2012 -DFUNCTIONAL $(3) -s reset_tb -o $(SIM_BUILD)/reset/$(1).vvp \
	  tests/reset/reset_tb.sv $(2) $(RESET_MODELS) > $(SIM_BUILD)/reset/$(1).build.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(SIM_BUILD)/reset/$(1).build.log | head -20; exit 1; }
	@for run in $(4); do \
	  log=$(SIM_BUILD)/reset/$(1)$${run//[+=,]/_}.log; \
	  $(VVP) -n $(SIM_BUILD)/reset/$(1).vvp $${run//,/ } > $$log 2>&1; status=$$?; \
	  grep -E "^reset_tb|^ERROR" $$log | sed "s/^/$(1): /"; \
	  test $$status -eq 0 && grep -q "^reset_tb: PASS" $$log && ! grep -q "^ERROR" $$log \
	  || { echo "reset_four_state: FAIL: $(1) $$run (log $$log)"; exit 1; }; \
	done
endef

reset_four_state: reset_four_state_rtl reset_four_state_gates
	@echo "reset_four_state: PASS"

reset_four_state_rtl:
	$(call reset_run,rtl_part,$(RESET_PART_RTL),,+position=0 +position=1)
	$(call reset_run,rtl_top,$(RESET_TOP_RTL),-DLEVEL_TOP,+ready=0 +ready=1)

reset_four_state_gates: $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST)
	$(call reset_run,gates_part,$(SIM_PART_NETLIST),,+position=0 +position=1)
	$(call reset_run,gates_top,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST),-DLEVEL_TOP,+ready=0 +ready=1)
