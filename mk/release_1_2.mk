# =============================================================================
# release_1_2.mk  Configuration and views of release 1.2
# =============================================================================
# Included for RELEASE=1.2 ahead of every other make file. Release 1.2 is
# the release 1.1 layout, signed off with its own configuration against its
# own committed views.

include mk/release_1_1.mk

override HANDOFF_COMMITTED := handoff/release_1_2
override SIGNOFF_CONFIG    := signoff/pti_1_2.toml

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
override FORMAL_RUNS := tests/cases/mutants/runs_1_2.txt
FORMAL_DIR           ?= $(BUILD)/formal_1_2
