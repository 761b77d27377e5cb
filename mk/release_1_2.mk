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
