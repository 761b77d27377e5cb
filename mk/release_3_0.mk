# =============================================================================
# release_3_0.mk  Inputs and folders of release 3.0
# =============================================================================
# Included for RELEASE=3.0 ahead of every other make file. Release 3.0 is
# release 2.1 in a smaller slot: its RTL, constraints and tree step, with a
# floorplan of its own, laid out in a folder of its own. Each line overrides
# the release value, which the later make files keep.

GRADE := pti_1200

# Own build folder, once, since sub-makes inherit the exported BUILD
ifneq ($(notdir $(BUILD)),release_3_0)
override BUILD := $(BUILD)/release_3_0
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
# Release 2.1's settings and tree step, then the outline, channels and bands
# of the smaller slot. A floorplan candidate of the trial adds its own
# settings (TRIAL_SETTINGS) in a build folder of its own.
TRIAL_SETTINGS ?=
override ROUTED            := final
override GRADE_SETTINGS    := flow/release_2_1/config.tcl flow/release_3_0/config.tcl $(TRIAL_SETTINGS)
override MACROS_SCRIPT     := release_3_0/macros
override CTS_SCRIPT        := release_2_1/cts
override HANDOFF_COMMITTED := handoff/release_3_0
override SIGNOFF_CONFIG    := signoff/pti_3_0.toml
# The hold repair of the routed layout times on OpenRCX's parasitics: on the
# router's own, its 13 ps at ff read 9.7 ps at sign-off (Run 31: Hold on the
# Sign-off Extraction).
override HOLD_ON_RCX       := 1

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
override SIM_RTL                 := rtl/release_2_1/files.f
override SIM_RELEASE             := 1.1
override SIM_PERIOD              := +period_ns=0.833
override FAB_PERIOD_bridge-equal := 0.833

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
override FORMAL_RUNS := tests/cases/mutants/runs_2_1.txt

# -----------------------------------------------------------------------------
# Hand-off checks
# -----------------------------------------------------------------------------
# The pins keep release 1.0's edges and order at new positions, beside a
# deparser of the new notch's size
override PINS_KEPT_ORDER_ONLY := 1
override DEPARSER_LEF         := tests/cases/handoff/deparser_3_0.lef
