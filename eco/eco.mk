# ============================================================================
# eco.mk: mesh-format ECO of the top
# ============================================================================

ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco_src

# ---- patched copy ----------------------------------------------------------
# The frozen sources stay as they are. The copy is laid anew on every call and
# the patches are applied to it in name order, so a patch that no longer
# applies fails here. The test cases are then written again by the patched
# generator.
eco_src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(ECO_BUILD))/gen_cases.log 2>&1 \
	  || { tail -20 $(abspath $(ECO_BUILD))/gen_cases.log; exit 1; }
	@echo "eco: patched copy in $(ECO_SRC) ($(words $(ECO_PATCHES)) patches)"

# ---- checks of the patched copy run in CI -----------------------------------
.PHONY: check_eco

check_eco: eco_src
	$(PYTHON) $(ECO_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/dwe_top_eco.toml --only lock,design,bench,mutants --out build/signoff/ci_dwe_top_eco
