# =============================================================================
# release_1_1.mk  Inputs and folders of releases 1.1 and 1.2
# =============================================================================
# Included for RELEASE=1.1 and RELEASE=1.2 ahead of every other make file.
# Both releases are one layout of the release 1.1 RTL, built in a folder of
# its own with the settings of release 1.0. The RTL list gives way to one
# on the command line, as sub-makes of other targets pass, and the testbench
# takes the release 1.1 list from mk/sim.mk.

# Own build folder, once, since sub-makes inherit the exported BUILD
ifneq ($(notdir $(BUILD)),release_1_1)
override BUILD := $(BUILD)/release_1_1
endif

# -----------------------------------------------------------------------------
# RTL and layout
# -----------------------------------------------------------------------------
RTL_FILES                  := rtl/files_1_1.f
override ROUTED            := final
override HANDOFF_COMMITTED := handoff
override SIGNOFF_CONFIG    := signoff/pti.toml
