# =============================================================================
# checks.mk  Continuous integration and sign-off targets
# =============================================================================

SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: ci signoff-function signoff-early

# Each step runs even when an earlier one fails, and the summary counts them
ci:
	@bash scripts/run_ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(LEVEL)/place/$(LEVEL).def
