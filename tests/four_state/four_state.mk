# ============================================================================
# four_state.mk: four-state traffic simulation of dwe_top
# ============================================================================

FOUR_STATE_RTL   ?= $(TOP_RTL)
FOUR_STATE_BUILD := $(SIM_BUILD)/four_state
FOUR_STATE_CASE  := tests/cases/four_state
FOUR_STATE_BENCH := tb/dwe_tb_pkg.sv tb/dwe_tb_command.sv tests/four_state/four_state_memory.sv \
                    tests/four_state/four_state_tb.sv

.PHONY: four_state_traffic

# Icarus warnings about timing checks, sensitivity lists and assertions in
# always_ff are expected and kept out of the output.
four_state_traffic:
	@mkdir -p $(FOUR_STATE_BUILD)
	@test -n "$(strip $(FOUR_STATE_RTL))" || { echo "four_state_traffic: FAIL: no RTL sources"; exit 1; }
	@test -f $(FOUR_STATE_CASE)/command.hex || { echo "four_state_traffic: FAIL: $(FOUR_STATE_CASE) not found"; exit 1; }
	@$(IVERILOG) -g2012 -DFUNCTIONAL -s four_state_tb -o $(FOUR_STATE_BUILD)/four_state_tb.vvp \
	  $(FOUR_STATE_BENCH) $(FOUR_STATE_RTL) $(SIM_SRAM_MODELS) $(SIM_KIT_CELLS) > $(FOUR_STATE_BUILD)/build.log 2>&1 \
	  || { grep -v -E "sorry: (ifnone|constant selects)|cannot be synthesized" $(FOUR_STATE_BUILD)/build.log | head -20; \
	       echo "four_state_traffic: FAIL: build (log $(FOUR_STATE_BUILD)/build.log)"; exit 1; }
	@$(VVP) -n $(FOUR_STATE_BUILD)/four_state_tb.vvp > $(FOUR_STATE_BUILD)/run.log 2>&1; status=$$?; \
	  grep -m 10 "^ERROR" $(FOUR_STATE_BUILD)/run.log; grep "^four_state_tb" $(FOUR_STATE_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q "^four_state_tb: PASS" $(FOUR_STATE_BUILD)/run.log \
	    && ! grep -q "^ERROR" $(FOUR_STATE_BUILD)/run.log \
	  || { echo "four_state_traffic: FAIL (exit $$status, log $(FOUR_STATE_BUILD)/run.log)"; exit 1; }
	@echo "four_state_traffic: PASS"
