# =============================================================================
# Makefile  Build, check and hand-off targets of the PTI
# =============================================================================

BUILD    ?= build
LEVEL    := pti
THREADS  ?= 8

export BUILD LEVEL THREADS

.PHONY: all help
all: place

help:
	@echo "make ci | model | sim | synth | place | final | gds | handoff | signoff"

# -----------------------------------------------------------------------------
# Stage fragments
# -----------------------------------------------------------------------------
-include tools/tools.mk
-include tools/sim_rtl.mk
-include mk/model.mk
-include mk/sim.mk
-include mk/flow.mk
-include mk/eco.mk
-include mk/eco_checks.mk
-include mk/checks.mk
-include mk/own_checks.mk
-include mk/formal.mk
-include mk/model_check.mk
-include mk/handoff.mk
