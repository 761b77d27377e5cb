# =============================================================================
# sim.mk  Testbench runs on the RTL
# =============================================================================

SIM_DIR      := $(BUILD)/sim
SIM_THREADS  ?= 3
RELEASE      ?= 1.1
SIM_RELEASE  ?= $(RELEASE)
SIM_RTL      ?= $(if $(filter 1.0,$(SIM_RELEASE)),rtl/files.f,rtl/files_1_1.f)
SIM_MODELS   := $(sort $(wildcard sim/models/*.sv))
SIM_BENCH    := tb/files.f
SIM_PERIOD   := +period_ns=0.909
SIM_RUNS     ?= workload linerate+latency capture+masks shadow ahb resets sweep control+stageerr bridge-fast bridge-equal rearm earlyarm
SIM_SEED     ?= 7
SIM_DEPTHS   ?= 2 3 4
XCHECK_RTL   ?= $(SIM_RTL)

# Builds are kept per RTL list and logs per RTL list and release, so that a
# change of either never reuses the other's binary or overwrites its logs
SIM_RTL_NAME := $(basename $(notdir $(SIM_RTL)))
SIM_OUT      := $(SIM_DIR)/$(SIM_RTL_NAME)
SIM_LOGS     := $(SIM_OUT)/release_$(SIM_RELEASE)

SIM_SOURCES   = $(shell cat $(SIM_RTL) $(SIM_BENCH)) $(SIM_MODELS) $(SIM_BENCH) $(SIM_RTL)

.PHONY: cases sim sim-4state sim-depths xcheck sim-stageerr-negative sim-netlist-stageerr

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

run_test = +test=$(subst +,$(comma),$(firstword $(subst -, ,$(1)))) +release=$(SIM_RELEASE)$(if $(FAB_PERIOD_$(1)), +fab_period_ns=$(FAB_PERIOD_$(1)))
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
VERILATOR_DIR := $(SIM_OUT)/verilator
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
	@mkdir -p $(SIM_LOGS)/logs; failed=""; \
	$(foreach run,$(SIM_RUNS),$(call verilator_run,$(VERILATOR_BIN),$(run),$(call verilator_args,$(run)),$(SIM_LOGS)/logs)) \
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
	@mkdir -p $(SIM_LOGS)/logs_4state; failed=""; \
	$(foreach run,$(SIM_RUNS), \
	    $(call rtl_sim,pti_tb,-f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH),$(call run_test,$(run)) $(SIM_PERIOD),$(call run_seed,$(run))) \
	        > $(SIM_LOGS)/logs_4state/$(run).log 2>&1; code=$$?; \
	    $(call check_4state_log,$(SIM_LOGS)/logs_4state/$(run).log,$(run));) \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Capture runs at each buffer depth
# -----------------------------------------------------------------------------
# The sign-off bench keeps the design's own depth, so these builds set it
# through the bench define PTI_TB_CAPTURE_DEPTH, in both simulators.
DEPTH_BIN = $(SIM_OUT)/depth$(1)/simv

$(SIM_OUT)/depth%/simv: $(SIM_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --top-module pti_tb -j $(SIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(@D) -o simv +define+PTI_TB_CAPTURE_DEPTH=$* \
	    -f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

sim-depths: $(foreach depth,$(SIM_DEPTHS),$(call DEPTH_BIN,$(depth)))
	@test -n "$(rtl_sim)" || { echo "sim-depths: rtl_sim is not defined in tools/" >&2; exit 1; }
	@mkdir -p $(SIM_LOGS)/logs_depths; failed=""; \
	$(foreach depth,$(SIM_DEPTHS), \
	    $(call verilator_run,$(call DEPTH_BIN,$(depth)),capture-d$(depth),$(call run_test,capture) $(SIM_PERIOD),$(SIM_LOGS)/logs_depths) \
	    $(call rtl_sim,pti_tb,+define+PTI_TB_CAPTURE_DEPTH=$(depth) -f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH),$(call run_test,capture) $(SIM_PERIOD),) \
	        > $(SIM_LOGS)/logs_depths/capture-d$(depth)-4state.log 2>&1; code=$$?; \
	    $(call check_4state_log,$(SIM_LOGS)/logs_depths/capture-d$(depth)-4state.log,capture-d$(depth)-4state);) \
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

# -----------------------------------------------------------------------------
# Stage error flag on release 1.0
# -----------------------------------------------------------------------------
# The release 1.1 bench on the release 1.0 RTL, four-state. Passes only when
# the stageerr test fails because STAGE_ERROR stays 0.
NEGATIVE_RTL := rtl/files.f

sim-stageerr-negative:
	@test -n "$(rtl_sim)" || { echo "sim-stageerr-negative: rtl_sim is not defined in tools/" >&2; exit 1; }
	@mkdir -p $(SIM_DIR)/negative; log=$(SIM_DIR)/negative/stageerr.log; \
	$(call rtl_sim,pti_tb,-f $(NEGATIVE_RTL) $(SIM_MODELS) -f $(SIM_BENCH),+test=stageerr +release=1.1 $(SIM_PERIOD),) \
	    > $$log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "sim-stageerr-negative: FAIL, the release 1.1 bench passed on $(NEGATIVE_RTL)"; exit 1; \
	elif ! grep -q 'BENCH FAIL stageerr .*STAGE_ERROR read 0, expected 1' $$log; then \
	    grep -m3 'BENCH FAIL' $$log; echo "sim-stageerr-negative: FAIL, the run failed without the stage error message"; exit 1; \
	else \
	    echo "sim-stageerr-negative: PASS, $$(grep -c 'BENCH FAIL.*STAGE_ERROR read 0, expected 1' $$log) stage error checks failed on $(NEGATIVE_RTL)"; \
	    grep -m1 'STAGE_ERROR read 0, expected 1' $$log | sed 's/^/    /'; \
	fi

# -----------------------------------------------------------------------------
# Stage error flag on a netlist
# -----------------------------------------------------------------------------
# The bench top on a netlist of pti_top, four-state from unknown values, with
# the kit's cell models and the macro models. tools/ defines netlist_tb_sim.
SIM_NETLIST         ?= $(BUILD)/$(LEVEL)/final/$(LEVEL).v
SIM_NETLIST_TESTS   ?= stageerr
SIM_NETLIST_TIMEOUT ?= 1800
SIM_MACRO_MODELS    := $(sort $(wildcard sim/models/fakeram_*.sv))
SIM_NETLIST_LOG     := $(SIM_DIR)/netlist/release_$(SIM_RELEASE)/$(subst $(comma),+,$(SIM_NETLIST_TESTS)).log

sim-netlist-stageerr:
	@test -n "$(netlist_tb_sim)" || { echo "sim-netlist-stageerr: netlist_tb_sim is not defined in tools/" >&2; exit 1; }
	@test -f $(SIM_NETLIST) || { echo "sim-netlist-stageerr: FAIL, no netlist $(SIM_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -s -f $(OWN_CHECKS_MK) $(CELL_MODELS)
	@mkdir -p $(dir $(SIM_NETLIST_LOG)); failed=""; \
	timeout $(SIM_NETLIST_TIMEOUT) \
	    $(call netlist_tb_sim,pti_tb,$(CELL_MODELS) $(SIM_NETLIST) $(SIM_MACRO_MODELS) -f $(SIM_BENCH),+test=$(SIM_NETLIST_TESTS) +release=$(SIM_RELEASE) +netlist $(SIM_PERIOD)) \
	    > $(SIM_NETLIST_LOG) 2>&1; code=$$?; \
	$(call check_4state_log,$(SIM_NETLIST_LOG),netlist-$(SIM_NETLIST_TESTS)); \
	echo "    $(SIM_NETLIST), release $(SIM_RELEASE) bench, log $(SIM_NETLIST_LOG)"; \
	test -z "$$failed"

# -----------------------------------------------------------------------------
# Faults of the release 1.1 logic
# -----------------------------------------------------------------------------
# Each patch of tests/cases/mutants/stage_error puts one fault into a copy of
# the release 1.1 RTL, and the stageerr test in the four-state simulator must
# fail on every copy. The sign-off draw of mutants reaches the new logic only
# by chance, so these stand beside it.
STAGE_ERROR_MUTANTS := $(sort $(wildcard tests/cases/mutants/stage_error/*.diff))
MUTANT_DIR          := $(SIM_DIR)/mutants_stage_error

.PHONY: mutants-stage-error
mutants-stage-error:
	@test -n "$(rtl_sim)" || { echo "mutants-stage-error: rtl_sim is not defined in tools/" >&2; exit 1; }
	@test -n "$(STAGE_ERROR_MUTANTS)" || { echo "mutants-stage-error: FAIL, no patch in tests/cases/mutants/stage_error"; exit 1; }
	@rm -rf $(MUTANT_DIR); survived=""; caught=0; \
	for patch in $(STAGE_ERROR_MUTANTS); do \
	    name=$$(basename $$patch .diff); copy=$(MUTANT_DIR)/$$name; \
	    mkdir -p $$copy/rtl && cp -r rtl/release_1_1 $$copy/rtl/; \
	    patch -s -d $$copy -p1 < $$patch || { echo "mutants-stage-error: FAIL, $$name does not apply"; exit 1; }; \
	    sed "s@^rtl/release_1_1/@$$copy/rtl/release_1_1/@" rtl/files_1_1.f > $$copy/files.f; \
	    $(call rtl_sim,pti_tb,-f $$copy/files.f $(SIM_MODELS) -f $(SIM_BENCH),+test=stageerr +release=1.1 $(SIM_PERIOD),) \
	        > $$copy/sim.log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && grep -q 'BENCH FAIL stageerr' $$copy/sim.log; then \
	        caught=$$((caught + 1)); printf '    %-22s caught: %s\n' $$name "$$(grep -m1 'BENCH FAIL' $$copy/sim.log | cut -c1-110)"; \
	    else \
	        survived="$$survived $$name"; printf '    %-22s SURVIVED (exit %s)\n' $$name $$code; \
	    fi; \
	done; \
	if [ -n "$$survived" ]; then echo "mutants-stage-error: FAIL, survivors:$$survived"; exit 1; fi; \
	echo "mutants-stage-error: PASS, $$caught of $(words $(STAGE_ERROR_MUTANTS)) faults of the release 1.1 logic caught by +test=stageerr"
