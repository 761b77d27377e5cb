# =============================================================================
# sim.mk  Testbench runs on the RTL
# =============================================================================

SIM_DIR      := $(BUILD)/sim
SIM_THREADS  ?= 3
SIM_RTL      ?= rtl/files.f
SIM_MODELS   := $(sort $(wildcard sim/models/*.sv))
SIM_BENCH    := tb/files.f
SIM_PERIOD   := +period_ns=0.909
SIM_RUNS     ?= workload latency linerate capture masks shadow ahb resets sweep control
SIM_SEED     ?= 7
XCHECK_RTL   ?= $(SIM_RTL)

SIM_SOURCES   = $(shell cat $(SIM_RTL) $(SIM_BENCH)) $(SIM_MODELS) $(SIM_BENCH) $(SIM_RTL)

.PHONY: cases sim sim-4state xcheck

# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/gen_cases.py

# -----------------------------------------------------------------------------
# Two-state runs
# -----------------------------------------------------------------------------
# The sweep run starts from random register values
VERILATOR     ?= verilator
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/simv
run_plusargs   = +test=$(1) $(if $(filter sweep,$(1)),+verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)) $(SIM_PERIOD)

$(VERILATOR_BIN): $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --top-module pti_tb -j $(SIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(VERILATOR_DIR) -o simv \
	    -f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }

# A run passes when it exits 0, prints no BENCH FAIL, and its last line before
# the simulator's closing report is BENCH PASS.
sim: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs; failed=""; \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/logs/$$run.log; \
	    start=$$(date +%s%N); \
	    $(VERILATOR_BIN) $(call run_plusargs,$$run) > $$log 2>&1; code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        printf '%-10s pass  %6d ms\n' $$run $$milliseconds; \
	    else \
	        printf '%-10s FAIL  %6d ms  %s\n' $$run $$milliseconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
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
	    printf '%-10s pass\n' $(2); \
	else \
	    printf '%-10s FAIL  %s\n' $(2) "$$(grep -m1 'BENCH FAIL' $(1))"; \
	    failed="$$failed $(2)"; \
	fi
endef

sim-4state:
	@test -n "$(rtl_sim)" || { echo "sim-4state: rtl_sim is not defined in tools/" >&2; exit 1; }
	@mkdir -p $(SIM_DIR)/logs_4state; failed=""; \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/logs_4state/$$run.log; \
	    if [ $$run = sweep ]; then \
	        $(call rtl_sim,pti_tb,-f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH),+test=$$run $(SIM_PERIOD),$(SIM_SEED)) \
	            > $$log 2>&1; code=$$?; \
	    else \
	        $(call rtl_sim,pti_tb,-f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH),+test=$$run $(SIM_PERIOD),) \
	            > $$log 2>&1; code=$$?; \
	    fi; \
	    $(call check_4state_log,$$log,$$run); \
	done; \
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
