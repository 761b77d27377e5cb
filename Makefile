# =============================================================================
# Makefile  Build, check and hand-off targets of the PTI
# =============================================================================

BUILD    ?= build
# The working folder before a release's own folder is added, for CI
BASE_BUILD := $(BUILD)
LEVEL    := pti
THREADS  ?= 8
RELEASE  ?= 1.1

# Release 2.0 is the 1.2 GHz grade, built in a folder of its own
ifeq ($(RELEASE),2.0)
include mk/grade_1200.mk
endif

# Release 2.1 is the grade with its macro clocks gated, in a folder of its own
ifeq ($(RELEASE),2.1)
include mk/release_2_1.mk
endif

# Release 3.0 is release 2.1 in a smaller slot, in a folder of its own
ifeq ($(RELEASE),3.0)
include mk/release_3_0.mk
endif

# Release 4.0 is release 3.0 at 1.3 GHz, in a folder of its own
ifeq ($(RELEASE),4.0)
include mk/release_4_0.mk
endif

# Releases 1.1 and 1.2 are one layout of the release 1.1 RTL, in a folder of
# its own
ifeq ($(RELEASE),1.1)
include mk/release_1_1.mk
endif
ifeq ($(RELEASE),1.2)
include mk/release_1_2.mk
endif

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
-include mk/eco_checks.mk
-include mk/checks.mk
-include mk/own_checks.mk
-include mk/formal.mk
-include mk/model_check.mk
-include mk/handoff.mk
-include mk/path_groups.mk
-include mk/grade_equiv.mk
-include mk/release_inputs.mk
-include mk/bridge_reset.mk
-include mk/inject_rules.mk
-include mk/bridge_sweep.mk
-include mk/release_2_1_proofs.mk
-include mk/power_light.mk
-include mk/floorplan_trial.mk

ifneq ($(filter 2.1 3.0 4.0,$(RELEASE)),)
include mk/release_2_1_checks.mk
endif
ifneq ($(filter 3.0 4.0,$(RELEASE)),)
-include mk/gate_leads.mk
endif
ifeq ($(RELEASE),3.0)
-include mk/measure_769.mk
endif
ifeq ($(RELEASE),4.0)
-include mk/release_4_0_proofs.mk
-include mk/release_4_0_checks.mk
endif
