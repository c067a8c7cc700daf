# ============================================================================
# model.mk    Murphi models of the miss protocol and slice pipeline
# ============================================================================

# Runs outside CI, since the models take minutes. Needs the rumur package.
model:
	bash protocol/run_models.sh $(BUILD)/model $(THREADS)

.PHONY: model
