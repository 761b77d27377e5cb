# =============================================================================
# release_1_2.mk  Inputs and stages of release 1.2
# =============================================================================
# Included for RELEASE=1.2 ahead of every other make file. The release is
# built in the release folder, on the release 1.1 layout.

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
override SIM_RTL     := rtl/release_1_2/files_1_2.f
override SIM_RELEASE := 1.1

# -----------------------------------------------------------------------------
# Layout and views
# -----------------------------------------------------------------------------
# The routed stage is the patched release 1.1 layout, with views of its own
override ROUTED            := eco_1_2
override HANDOFF_DIR       := $(BUILD)/$(LEVEL)/handoff_1_2
override HANDOFF_COMMITTED := handoff/release_1_2
override SIGNOFF_CONFIG    := signoff/pti_1_2.toml

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
# The release folder is that of release 1.1, so the proofs get a folder of
# their own
override FORMAL_RUNS := tests/cases/mutants/runs_1_2.txt
FORMAL_DIR           ?= $(BUILD)/equiv_1_2/formal
