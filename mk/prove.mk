# ============================================================================
# prove.mk    Equivalence proofs of surviving mutants
# ============================================================================

PROVE_DIR   ?= $(BUILD)/prove
PROVE_NAMES ?=

# Outside CI. Each proof takes one core, THREADS of them at a time, and the
# control mutants must fail for the target to pass.
prove-survivors:
	@mkdir -p $(PROVE_DIR)
	python3 scripts/prove_survivors.py -j $(THREADS) $(PROVE_DIR) $(PROVE_NAMES) \
	    | tee $(PROVE_DIR)/summary.txt; exit $${PIPESTATUS[0]}

.PHONY: prove-survivors
