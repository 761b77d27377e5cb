# =============================================================================
# sim_rtl.mk  Simulator command of the RTL testbench runs
# =============================================================================

RTL_SIMULATOR ?= poppy
SIM_THREADS   ?= 3

# Runs the bench top $(1) on the sources $(2) with the plusargs $(3), four
# states from unknown values, or from random values of pti_top's registers
# when $(4) gives a seed
rtl_sim = $(RTL_SIMULATOR) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) \
          $(if $(4),--two-state=random:$(4) --two-state-module pti_top) $(2) $(3)

.PHONY: sim-poppy
sim-poppy: sim-4state
