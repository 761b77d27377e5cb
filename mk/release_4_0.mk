# =============================================================================
# release_4_0.mk  Inputs and folders of release 4.0
# =============================================================================
# Included for RELEASE=4.0 ahead of every other make file. Release 4.0 is
# release 3.0 with pipe_clk at 769 ps: its outline, bumps and pins, with the
# capture gate split by slice, laid out anew in a folder of its own. Each
# line overrides the release value, which the later make files keep.

GRADE := pti_1200

# Own build folder, once, since sub-makes inherit the exported BUILD
ifneq ($(notdir $(BUILD)),release_4_0)
override BUILD := $(BUILD)/release_4_0
endif

# -----------------------------------------------------------------------------
# RTL and constraints
# -----------------------------------------------------------------------------
override RTL_FILES := rtl/release_4_0/files.f
override SYNTH_SDC := constraints/pti_4_0_func.sdc
override FUNC_SDC  := constraints/pti_4_0_func.sdc
override PLACE_SDC := constraints/pti_4_0_place.sdc

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# Release 3.0's outline, macros and channels, then the grade's own
# settings, its global placement with the debug input register by its pins
# and release 2.1's tree step with the delay cells kept for hold repair
override ROUTED              := final
override GRADE_SETTINGS      := flow/release_2_1/config.tcl flow/release_3_0/config.tcl flow/release_4_0/config.tcl
override MACROS_SCRIPT       := release_3_0/macros
override GLOBAL_PLACE_SCRIPT := release_4_0/global_place
override CTS_SCRIPT          := release_4_0/cts
override HANDOFF_COMMITTED   := handoff/release_4_0
override SIGNOFF_CONFIG      := signoff/pti_4_0.toml

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
override SIM_RTL                 := rtl/release_4_0/files.f
override SIM_RELEASE             := 1.1
override SIM_PERIOD              := +period_ns=0.769
override FAB_PERIOD_bridge-equal := 0.769

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
override FORMAL_RUNS := tests/cases/mutants/runs_2_1.txt

# -----------------------------------------------------------------------------
# Hand-off checks
# -----------------------------------------------------------------------------
# The pins keep release 1.0's edges and order at release 3.0's positions,
# beside a deparser of release 3.0's notch
override PINS_KEPT_ORDER_ONLY := 1
override DEPARSER_LEF         := tests/cases/handoff/deparser_3_0.lef
