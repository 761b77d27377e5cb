# =============================================================================
# bridge_sweep_sim.mk  Simulator commands of the bridge reset sweep
# =============================================================================

# Two-state runs go on past a failed check, as the four-state runs do, so
# that a spoiled row is still logged after an earlier failure of the run
BRIDGE_SWEEP_TWO_STATE_OPTIONS := +verilator+error+limit+100

# Runs the bench top on the RTL list $(1) with the plusargs $(2), four-state,
# from random values of pti_top's registers when $(3) gives a seed. The build
# is held to one thread, like the run, because the sweep runs several at once.
bridge_sweep_four_state = $(call rtl_sim,pti_tb,-f $(1) $(SIM_MODELS) -f $(SIM_BENCH),$(2),$(3)) --build-threads 1
