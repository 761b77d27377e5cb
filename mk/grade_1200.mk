# =============================================================================
# grade_1200.mk  Inputs and folders of the 1.2 GHz grade
# =============================================================================
# Included for RELEASE=2.0 ahead of every other make file. Each line
# overrides the release value, which the later make files then keep.

GRADE := pti_1200

# Own build folder, once, since sub-makes inherit the exported BUILD
ifneq ($(notdir $(BUILD)),grade_1200)
override BUILD := $(BUILD)/grade_1200
endif

# -----------------------------------------------------------------------------
# RTL and constraints
# -----------------------------------------------------------------------------
override RTL_FILES := rtl/grade_1200/files.f
override SYNTH_SDC := constraints/pti_1200_func.sdc
override FUNC_SDC  := constraints/pti_1200_func.sdc
override PLACE_SDC := constraints/pti_1200_place.sdc

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# A new layout, handed off from its final stage with views of its own
override ROUTED            := final
override GRADE_SETTINGS    := flow/grade_1200/config.tcl
override HANDOFF_COMMITTED := handoff/grade_1200
override SIGNOFF_CONFIG    := signoff/pti_1200.toml

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# The release 1.1 function at the grade's period, with the bridge run at
# equal periods moved to it
override SIM_RTL                 := rtl/grade_1200/files.f
override SIM_RELEASE             := 1.1
override SIM_PERIOD              := +period_ns=0.833
override FAB_PERIOD_bridge-equal := 0.833

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
override FORMAL_RUNS := tests/cases/mutants/runs_1200.txt
