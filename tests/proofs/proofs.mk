# ============================================================================
# proofs.mk: formal proofs of mutants that no output can show
# ============================================================================

SBY         ?= sby
PROOF_BUILD ?= build/proofs
PROOFS      := output_tags window_flags return_packing filter_gate descriptor_count

.PHONY: proofs

proofs: $(addprefix $(PROOF_BUILD)/,$(addsuffix .done,$(PROOFS)))
	@echo "proofs: $(words $(PROOFS)) proofs passed, and each control mutant failed"

# Task proof must pass by k-induction. Task control puts in a mutant that
# does change an output, and must end in a failed assertion with a trace.
# A time-out, an error or an undecided induction fails the target.
$(PROOF_BUILD)/%.done: tests/proofs/%.sby tests/proofs/%.sv FORCE
	@rm -rf $(PROOF_BUILD)/$*_proof $(PROOF_BUILD)/$*_control $@
	@mkdir -p $(PROOF_BUILD)
	@$(SBY) -f -d $(PROOF_BUILD)/$*_proof $< proof > $(PROOF_BUILD)/$*_proof.log 2>&1; \
	  status=$$(cut -d' ' -f1 $(PROOF_BUILD)/$*_proof/status 2>/dev/null); \
	  if [ "$$status" != PASS ]; then \
	    echo "proof $*: $${status:-no status}, see $(PROOF_BUILD)/$*_proof.log"; exit 1; fi
	@$(SBY) -f -d $(PROOF_BUILD)/$*_control $< control > $(PROOF_BUILD)/$*_control.log 2>&1; \
	  status=$$(cut -d' ' -f1 $(PROOF_BUILD)/$*_control/status 2>/dev/null); \
	  if [ "$$status" != FAIL ]; then \
	    echo "proof $*: control mutant gave $${status:-no status}, not FAIL, see $(PROOF_BUILD)/$*_control.log"; exit 1; fi
	@echo "proof $*: PASS by k-induction, control mutant FAIL"
	@touch $@

