# =============================================================================
# bridge_sweep.mk  Bridge reset sweep and the release 1.1 failure case
# =============================================================================

-include tools/bridge_sweep_sim.mk

BRIDGE_SWEEP_DIR        := $(BUILD)/bridge_sweep
BRIDGE_SWEEP_JOBS       ?= 4
BRIDGE_SWEEP_POINTS     ?=
BRIDGE_SWEEP_PREDICTION := runs/bridge_sweep_prediction.txt
BRIDGE_SWEEP_TABLE      := runs/bridge_sweep.txt
BRIDGE_SWEEP_RELEASES   := 1.1 1.2 2.0
BRIDGE_SWEEP_RTL_1.1    := $(BRIDGE_OLD_1_1)
BRIDGE_SWEEP_RTL_1.2    := rtl/files_1_1.f
BRIDGE_SWEEP_RTL_2.0    := rtl/grade_1200/files.f

bridge_sweep_binary = $(BRIDGE_SWEEP_DIR)/release_$(1)/$(basename $(notdir $(BRIDGE_SWEEP_RTL_$(1))))/verilator/simv

.PHONY: bridge-sweep bridge-sweep-prediction bridge-sweep-build resets-2727-negative
.PHONY: $(addprefix bridge-sweep-build-,$(BRIDGE_SWEEP_RELEASES))

# -----------------------------------------------------------------------------
# Prediction
# -----------------------------------------------------------------------------
# Written before the sweep runs and committed with it. The sweep fails when
# the committed file is not the one that the script gives.
bridge-sweep-prediction:
	$(PYTHON) scripts/bridge_sweep.py predict --out $(BRIDGE_SWEEP_PREDICTION)

# -----------------------------------------------------------------------------
# Two-state builds
# -----------------------------------------------------------------------------
# The testbench's own build rule, in one folder per release. Each build takes
# one thread, and the three go side by side.
$(addprefix bridge-sweep-build-,$(BRIDGE_SWEEP_RELEASES)): bridge-sweep-build-%:
	@$(MAKE) --no-print-directory RELEASE=1.1 SIM_DIR=$(BRIDGE_SWEEP_DIR)/release_$* \
	    SIM_RTL=$(BRIDGE_SWEEP_RTL_$*) SIM_THREADS=1 $(call bridge_sweep_binary,$*)

bridge-sweep-build:
	@$(MAKE) --no-print-directory -j 3 $(addprefix bridge-sweep-build-,$(BRIDGE_SWEEP_RELEASES))

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# The resets and bridge runs at every point, with the test plusargs and the
# random start of the testbench's bridge runs, on each release's RTL in both
# simulators. The release plusarg is 1.1 for all three, as for their own runs.
# BRIDGE_SWEEP_POINTS selects points by name (p0.909_f2.727_ph0.37) for a
# rerun, and the table then holds only those.
bridge-sweep: SIM_THREADS := 1
bridge-sweep: bridge-sweep-build
	@test -n "$(if $(value rtl_sim),$(if $(value bridge_sweep_four_state),$(BRIDGE_SWEEP_TWO_STATE_OPTIONS)))" \
	    || { echo "bridge-sweep: the sweep's simulator commands are not defined in tools/" >&2; exit 1; }
	@test "$(SIM_RELEASE)" = 1.1 || { echo "bridge-sweep: run it without RELEASE, it sets each release's RTL" >&2; exit 1; }
	@start=$$(date +%s); \
	$(PYTHON) scripts/bridge_sweep.py run --prediction $(BRIDGE_SWEEP_PREDICTION) --out $(BRIDGE_SWEEP_TABLE) \
	    --logs $(BRIDGE_SWEEP_DIR)/logs --jobs $(BRIDGE_SWEEP_JOBS) --points '$(BRIDGE_SWEEP_POINTS)' \
	    $(foreach release,$(BRIDGE_SWEEP_RELEASES),--rtl $(release)=$(BRIDGE_SWEEP_RTL_$(release)) \
	        --binary $(release)=$(call bridge_sweep_binary,$(release))) \
	    --test resets="$(call run_test,resets)" --test bridge="$(call run_test,bridge)" --random bridge \
	    --two-state '{binary} {plusargs} $(BRIDGE_SWEEP_TWO_STATE_OPTIONS)' \
	    --two-state-random '{binary} {plusargs} $(filter +verilator+%,$(call verilator_args,bridge-fast)) $(BRIDGE_SWEEP_TWO_STATE_OPTIONS)' \
	    --four-state '$(call bridge_sweep_four_state,{rtl},{plusargs},)' \
	    --four-state-random '$(call bridge_sweep_four_state,{rtl},{plusargs},$(call run_seed,bridge-fast))'; \
	code=$$?; echo "bridge-sweep: $$(( $$(date +%s) - start )) s of runs"; exit $$code

# -----------------------------------------------------------------------------
# Failure case of the reset run at 2.727 ns
# -----------------------------------------------------------------------------
# The sign-off bench's reset run at a 2.727 ns fab_clk, four-state. It must
# fail on the release 1.1 RTL with the bridge before the mend, with a spoiled
# row as its first failure, and pass on release 1.1. The sweep's release 1.1
# is that copy too, and its release 1.2 the release 1.1 RTL.
NEGATIVE_2727_DIR  := $(BRIDGE_SWEEP_DIR)/negative
NEGATIVE_2727_ARGS  = $(call run_test,resets) +fab_period_ns=2.727 +period_ns=0.909
SPOILED_ROW        := BENCH FAIL resets at [0-9.]+ ns: entry [0-9]+ is neither the old nor the new vector after a reset during its load

resets-2727-negative: $(BRIDGE_OLD_1_1)
	@test -n "$(if $(value rtl_sim),defined)" || { echo "resets-2727-negative: rtl_sim is not defined in tools/" >&2; exit 1; }
	@test "$(SIM_RELEASE)" = 1.1 || { echo "resets-2727-negative: run it without RELEASE" >&2; exit 1; }
	@mkdir -p $(NEGATIVE_2727_DIR); failed=""; log=$(NEGATIVE_2727_DIR)/pre_mend_1.1.log; \
	$(call rtl_sim,pti_tb,-f $(BRIDGE_SWEEP_RTL_1.1) $(SIM_MODELS) -f $(SIM_BENCH),$(NEGATIVE_2727_ARGS),) \
	    > $$log 2>&1; code=$$?; \
	first=$$(grep -m1 'BENCH FAIL' $$log); \
	if [ $$code -eq 0 ]; then \
	    echo "resets-2727-negative: FAIL, the pre-mend copy exited 0 ($$(grep -m1 '^BENCH' $$log)), log $$log"; exit 1; \
	elif ! printf '%s\n' "$$first" | grep -Eqx '$(SPOILED_ROW)'; then \
	    echo "resets-2727-negative: FAIL, the pre-mend copy did not fail first on a spoiled row: $${first:-no BENCH FAIL line}, log $$log"; exit 1; \
	fi; \
	printf '%-16s fails as it must: %s\n' resets-2727-pre-mend "$$first"; \
	log=$(NEGATIVE_2727_DIR)/release_1.1.log; \
	$(call rtl_sim,pti_tb,-f $(BRIDGE_SWEEP_RTL_1.2) $(SIM_MODELS) -f $(SIM_BENCH),$(NEGATIVE_2727_ARGS),) \
	    > $$log 2>&1; code=$$?; \
	$(call check_4state_log,$$log,resets-2727-1.1); \
	test -z "$$failed" || { echo "resets-2727-negative: FAIL, release 1.1 failed, log $$log"; exit 1; }; \
	echo "resets-2727-negative: PASS, the bridge before the mend spoils a row at 2.727 ns and release 1.1 passes"
