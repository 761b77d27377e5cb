# =============================================================================
# checks.mk  Continuous integration and sign-off targets
# =============================================================================

SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: ci signoff-function signoff-early

# Each step runs even when an earlier one fails, and the summary counts them
ci:
	@BUILD=$(BASE_BUILD) bash scripts/run_ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(LEVEL)/place/$(LEVEL).def

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------
# Rebuilds every stage from the RTL to the GDS and the hand-off views, then
# runs the sign-off command and the project's own checks. Every part runs,
# and the target fails if any of them failed. RECORD=1 writes the figures to
# runs/signoff.csv.
.PHONY: signoff
signoff:
	@bash scripts/run_signoff.sh $(if $(RECORD),--record)
