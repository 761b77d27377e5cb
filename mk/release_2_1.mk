# =============================================================================
# release_2_1.mk  Inputs and folders of release 2.1
# =============================================================================
# Included for RELEASE=2.1 ahead of every other make file. Release 2.1 is the
# 1.2 GHz grade with each macro clock gated, laid out anew in a folder of its
# own. Each line overrides the release value, which the later make files keep.

GRADE := pti_1200

# Own build folder, once, since sub-makes inherit the exported BUILD
ifneq ($(notdir $(BUILD)),release_2_1)
override BUILD := $(BUILD)/release_2_1
endif

# -----------------------------------------------------------------------------
# RTL and constraints
# -----------------------------------------------------------------------------
override RTL_FILES := rtl/release_2_1/files.f
override SYNTH_SDC := constraints/pti_1200_func.sdc
override FUNC_SDC  := constraints/pti_1200_func.sdc
override PLACE_SDC := constraints/pti_2_1_place.sdc

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# A new layout with its own tree step, handed off from its final stage
override ROUTED            := final
override GRADE_SETTINGS    := flow/release_2_1/config.tcl
override CTS_SCRIPT        := release_2_1/cts
override HANDOFF_COMMITTED := handoff/release_2_1
override SIGNOFF_CONFIG    := signoff/pti_2_1.toml

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# The grade's function at its period, with the bridge run at equal periods
# moved to it
override SIM_RTL                 := rtl/release_2_1/files.f
override SIM_RELEASE             := 1.1
override SIM_PERIOD              := +period_ns=0.833
override FAB_PERIOD_bridge-equal := 0.833

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
override FORMAL_RUNS := tests/cases/mutants/runs_2_1.txt
