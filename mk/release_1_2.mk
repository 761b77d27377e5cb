# =============================================================================
# release_1_2.mk  Configuration of release 1.2
# =============================================================================
# Included for RELEASE=1.2 ahead of every other make file. Release 1.2 is
# the release 1.1 layout and views, signed off with its own configuration.

include mk/release_1_1.mk

override SIGNOFF_CONFIG := signoff/pti_1_2.toml

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
override SIM_RTL     := rtl/files_1_1.f
override SIM_RELEASE := 1.1

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
override FORMAL_RUNS := tests/cases/mutants/runs_1_2.txt
FORMAL_DIR           ?= $(BUILD)/formal_1_2
