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
# The hold repair of the routed layout times on OpenRCX's parasitics: on the
# router's own, two scan enable pins of the clock gates read 329 ps of slew
# at sign-off, over the 320 ps limit (Run 31: Hold on the Sign-off
# Extraction).
override HOLD_ON_RCX       := 1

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
