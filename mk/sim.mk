# =============================================================================
# sim.mk  Testbench runs on the RTL
# =============================================================================

SIM_DIR      := $(BUILD)/sim
SIM_THREADS  ?= 3
SIM_RTL      ?= rtl/files.f
SIM_MODELS   := $(sort $(wildcard sim/models/*.sv))
SIM_BENCH    := tb/files.f
SIM_PERIOD   := +period_ns=0.909
SIM_RUNS     ?= workload linerate+latency capture+masks shadow ahb resets sweep control bridge-fast bridge-equal rearm earlyarm
SIM_SEED     ?= 7
SIM_DEPTHS   ?= 2 3 4
XCHECK_RTL   ?= $(SIM_RTL)

SIM_SOURCES   = $(shell cat $(SIM_RTL) $(SIM_BENCH)) $(SIM_MODELS) $(SIM_BENCH) $(SIM_RTL)

.PHONY: cases sim sim-4state sim-depths xcheck

# -----------------------------------------------------------------------------
# Run plusargs
# -----------------------------------------------------------------------------
# A run is named after its test, with a suffix where the clocks differ. A run
# of several tests joins their names with + in make and with commas in the
# plusarg. The sweep and bridge runs start from random register values.
SIM_RANDOM_RUNS         := sweep bridge-fast bridge-equal
FAB_PERIOD_bridge-fast  := 0.4
FAB_PERIOD_bridge-equal := 0.909
comma                   := ,

run_test = +test=$(subst +,$(comma),$(firstword $(subst -, ,$(1))))$(if $(FAB_PERIOD_$(1)), +fab_period_ns=$(FAB_PERIOD_$(1)))
run_seed = $(if $(filter $(1),$(SIM_RANDOM_RUNS)),$(SIM_SEED))

# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/gen_cases.py

# -----------------------------------------------------------------------------
# Two-state runs
# -----------------------------------------------------------------------------
VERILATOR     ?= verilator
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/simv

verilator_args = $(call run_test,$(1)) $(if $(call run_seed,$(1)),+verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) )$(SIM_PERIOD)

$(VERILATOR_BIN): $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --top-module pti_tb -j $(SIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(VERILATOR_DIR) -o simv \
	    -f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }

# A run passes when it exits 0, prints no BENCH FAIL, and its last line before
# the simulator's closing report is BENCH PASS. Arguments: binary, run name,
# plusargs and log folder.
define verilator_run
	log=$(4)/$(2).log; \
	start=$$(date +%s%N); \
	$(1) $(3) > $$log 2>&1; code=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-16s pass  %6d ms\n' $(2) $$milliseconds; \
	else \
	    printf '%-16s FAIL  %6d ms  %s\n' $(2) $$milliseconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed="$$failed $(2)"; \
	fi;
endef

sim: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs; failed=""; \
	$(foreach run,$(SIM_RUNS),$(call verilator_run,$(VERILATOR_BIN),$(run),$(call verilator_args,$(run)),$(SIM_DIR)/logs)) \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Four-state runs
# -----------------------------------------------------------------------------
# tools/ defines rtl_sim, which runs the bench top $(1) on the sources $(2)
# with the plusargs $(3), four-state from unknown values, or from random
# values of pti_top's registers when $(4) gives a seed.
define check_4state_log
	last=$$(tail -1 $(1)); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
	    printf '%-16s pass\n' $(2); \
	else \
	    printf '%-16s FAIL  %s\n' $(2) "$$(grep -m1 'BENCH FAIL' $(1))"; \
	    failed="$$failed $(2)"; \
	fi
endef

sim-4state:
	@test -n "$(rtl_sim)" || { echo "sim-4state: rtl_sim is not defined in tools/" >&2; exit 1; }
	@mkdir -p $(SIM_DIR)/logs_4state; failed=""; \
	$(foreach run,$(SIM_RUNS), \
	    $(call rtl_sim,pti_tb,-f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH),$(call run_test,$(run)) $(SIM_PERIOD),$(call run_seed,$(run))) \
	        > $(SIM_DIR)/logs_4state/$(run).log 2>&1; code=$$?; \
	    $(call check_4state_log,$(SIM_DIR)/logs_4state/$(run).log,$(run));) \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Capture runs at each buffer depth
# -----------------------------------------------------------------------------
# The sign-off bench keeps the design's own depth, so these builds set it
# through the bench define PTI_TB_CAPTURE_DEPTH, in both simulators.
DEPTH_BIN = $(SIM_DIR)/depth$(1)/simv

$(SIM_DIR)/depth%/simv: $(SIM_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --top-module pti_tb -j $(SIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(@D) -o simv +define+PTI_TB_CAPTURE_DEPTH=$* \
	    -f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

sim-depths: $(foreach depth,$(SIM_DEPTHS),$(call DEPTH_BIN,$(depth)))
	@test -n "$(rtl_sim)" || { echo "sim-depths: rtl_sim is not defined in tools/" >&2; exit 1; }
	@mkdir -p $(SIM_DIR)/logs_depths; failed=""; \
	$(foreach depth,$(SIM_DEPTHS), \
	    $(call verilator_run,$(call DEPTH_BIN,$(depth)),capture-d$(depth),+test=capture $(SIM_PERIOD),$(SIM_DIR)/logs_depths) \
	    $(call rtl_sim,pti_tb,+define+PTI_TB_CAPTURE_DEPTH=$(depth) -f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH),+test=capture $(SIM_PERIOD),) \
	        > $(SIM_DIR)/logs_depths/capture-d$(depth)-4state.log 2>&1; code=$$?; \
	    $(call check_4state_log,$(SIM_DIR)/logs_depths/capture-d$(depth)-4state.log,capture-d$(depth)-4state);) \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }

# No control output may be unknown once its reset has taken effect. The
# bench's monitor checks that in every run; this one is short and mixes
# traffic with each reset.
xcheck:
	@test -n "$(rtl_sim)" || { echo "xcheck: rtl_sim is not defined in tools/" >&2; exit 1; }
	@mkdir -p $(SIM_DIR)/logs_4state; failed=""; log=$(SIM_DIR)/logs_4state/xcheck.log; \
	$(call rtl_sim,pti_tb,-f $(XCHECK_RTL) $(SIM_MODELS) -f $(SIM_BENCH),+test=xcheck $(SIM_PERIOD),) \
	    > $$log 2>&1; code=$$?; \
	$(call check_4state_log,$$log,xcheck); \
	test -z "$$failed" || { grep -m5 'unknown' $$log; exit 1; }
