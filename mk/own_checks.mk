# =============================================================================
# own_checks.mk  Scan shift, netlist four-state, Vt mix and utilization
# =============================================================================

OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tools/sim_netlist.mk

BUILD          ?= build
LEVEL          ?= pti
FLOW_HOME      ?= /opt/orfs/flow
CHECK_THREADS  ?= 3
CHECKS_OUT     ?= $(BUILD)/checks
CHECK_RUN      ?= main
CHECK_TIMEOUT  ?= 900
CHECK_DIR       = $(CHECKS_OUT)/$(CHECK_RUN)

# The routed design once it exists, else the placed one. NETLIST from the
# command line wins, while the default that synthesis gives it does not.
RELEASE        ?= 1.1
ROUTED         := final
LAYOUT_STAGE   := $(if $(wildcard $(BUILD)/$(LEVEL)/$(ROUTED)/$(LEVEL).v),$(ROUTED),place)
ifneq ($(filter command line environment,$(origin NETLIST)),)
CHECK_NETLIST  ?= $(NETLIST)
else
CHECK_NETLIST  ?= $(BUILD)/$(LEVEL)/$(LAYOUT_STAGE)/$(LEVEL).v
endif
CHECK_DEF      ?= $(BUILD)/$(LEVEL)/$(LAYOUT_STAGE)/$(LEVEL).def
CHAIN_LIST     ?= $(BUILD)/$(LEVEL)/scan/chains.txt
CHECK_KIT      ?= $(BUILD)/kit/kit.json

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(CHECKS_OUT)/cells/asap7_cells.v
MACRO_MODELS    := sim/models/fakeram_256x128.sv sim/models/fakeram_256x64.sv
NETLIST_BENCH   := tests/scan/pti_netlist_tb.sv

.PHONY: own-checks own-checks-negative scan-sim netlist-xcheck check-slvt check-utilization

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
$(CELL_MODELS): tests/scan/cell_models.py $(wildcard $(KIT_CELL_MODELS)/*.v)
	@python3 tests/scan/cell_models.py --kit $(KIT_CELL_MODELS) --out $@ > /dev/null \
	    || { echo "cell models: FAIL, none written from $(KIT_CELL_MODELS)"; exit 1; }

# -----------------------------------------------------------------------------
# Netlist benches
# -----------------------------------------------------------------------------
# $(1) check name, $(2) bench mode, $(3) folder. The bench's last line reads
# RESULT mode PASS only when every check in it passed.
define run_netlist_bench
	@start=$$(date +%s); \
	if timeout $(CHECK_TIMEOUT) $(call netlist_sim,$(3),$(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) $(NETLIST_BENCH),+mode=$(2)) \
	        > $(3)/sim.log 2>&1 && grep -q "^RESULT $(2) PASS" $(3)/sim.log; then \
	    echo "$(1): PASS, $(CHECK_NETLIST), $$(( $$(date +%s) - start )) s, log $(3)/sim.log"; \
	else \
	    grep -E "^(FAIL|FATAL|chain)|[Ee]rror:" $(3)/sim.log | head -n 16 | sed 's/^/    /'; \
	    grep "^RESULT" $(3)/sim.log | sed 's/^/    /'; \
	    echo "$(1): FAIL, $(CHECK_NETLIST), $$(( $$(date +%s) - start )) s, log $(3)/sim.log"; exit 1; \
	fi
endef

scan-sim: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_sim
	@python3 tests/scan/gen_chains.py --chains $(CHAIN_LIST) --netlist $(CHECK_NETLIST) \
	    --out $(CHECK_DIR)/scan_sim/chains.svh > $(CHECK_DIR)/scan_sim/chains.log 2>&1 \
	    || { cat $(CHECK_DIR)/scan_sim/chains.log; echo "scan-sim: FAIL, chain list $(CHAIN_LIST) does not fit $(CHECK_NETLIST)"; exit 1; }
	$(call run_netlist_bench,scan-sim,scan,$(CHECK_DIR)/scan_sim)

netlist-xcheck: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/xcheck
	@python3 tests/scan/gen_chains.py --none --out $(CHECK_DIR)/xcheck/chains.svh
	$(call run_netlist_bench,netlist-xcheck,xcheck,$(CHECK_DIR)/xcheck)

# -----------------------------------------------------------------------------
# Vt mix and utilization
# -----------------------------------------------------------------------------
check-slvt:
	@mkdir -p $(CHECK_DIR)
	@status=0; python3 scripts/check_slvt.py $(CHECK_NETLIST) > $(CHECK_DIR)/slvt.log 2>&1 || status=$$?; \
	tail -n 1 $(CHECK_DIR)/slvt.log; exit $$status

check-utilization:
	@mkdir -p $(CHECK_DIR)
	@status=0; python3 scripts/check_utilization.py $(CHECK_DEF) --kit $(CHECK_KIT) > $(CHECK_DIR)/utilization.log 2>&1 || status=$$?; \
	tail -n 1 $(CHECK_DIR)/utilization.log; exit $$status

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
OWN_CHECKS := scan-sim netlist-xcheck check-slvt check-utilization

# Every check runs, also after a failure. The checks run in sub-makes of
# this file alone, so that they need nothing else from the top Makefile.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) $$check || failed="$$failed $$check"; done; \
	if [ -z "$$failed" ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL:$$failed"; exit 1; fi

# -----------------------------------------------------------------------------
# Checks on faulty inputs
# -----------------------------------------------------------------------------
# Passes only when every check fails on its faulty input, and the
# utilization of a small L gives the figure worked out by hand.
NEGATIVE_DIR := $(CHECKS_OUT)/negative
OWN_CASES    := tests/cases/own_checks

# $(1) make target and settings, $(2) case name, $(3) pattern that the log
# must show, so that the check failed for the fault and not for another reason
define expect_failure
	@if $(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) $(1) > $(NEGATIVE_DIR)/$(2).log 2>&1; then \
	    tail -n 1 $(NEGATIVE_DIR)/$(2).log; echo "own-checks-negative: FAIL, the check passed on $(2)"; exit 1; \
	elif ! grep -q -E "$(3)" $(NEGATIVE_DIR)/$(2).log; then \
	    tail -n 5 $(NEGATIVE_DIR)/$(2).log; echo "own-checks-negative: FAIL, $(2) failed without '$(3)'"; exit 1; \
	else \
	    echo "    $(2): $$(grep -E "$(3)" $(NEGATIVE_DIR)/$(2).log | head -n 1 | sed 's/^ *//')"; \
	fi
endef

own-checks-negative: $(CELL_MODELS)
	@mkdir -p $(NEGATIVE_DIR)
	@python3 tests/scan/mutate_netlist.py --netlist $(CHECK_NETLIST) --out $(NEGATIVE_DIR)/swap_scan_in.v --swap-scan-in 2 5
	@python3 tests/scan/mutate_netlist.py --netlist $(CHECK_NETLIST) --out $(NEGATIVE_DIR)/skip_link.v \
	    --chains $(CHAIN_LIST) --skip-link 3 600
	@python3 tests/scan/mutate_netlist.py --netlist $(CHECK_NETLIST) --out $(NEGATIVE_DIR)/pipe_reset_open.v \
	    --tie 'u_pipe_reset.meta$$_DFF_P_' D "1'b1"
	@head -c 200000 $(CHECK_NETLIST) > $(NEGATIVE_DIR)/truncated.v
	$(call expect_failure,scan-sim CHECK_NETLIST=$(NEGATIVE_DIR)/swap_scan_in.v CHECK_RUN=negative/swap_scan_in,swap_scan_in,RESULT scan FAIL)
	$(call expect_failure,scan-sim CHECK_NETLIST=$(NEGATIVE_DIR)/skip_link.v CHECK_RUN=negative/skip_link,skip_link,RESULT scan FAIL)
	$(call expect_failure,netlist-xcheck CHECK_NETLIST=$(NEGATIVE_DIR)/pipe_reset_open.v CHECK_RUN=negative/pipe_reset_open,pipe_reset_open,RESULT xcheck FAIL)
	$(call expect_failure,check-slvt CHECK_NETLIST=$(OWN_CASES)/slvt_over.v CHECK_RUN=negative,slvt_over,check-slvt: FAIL. SLVT 40.00%)
	$(call expect_failure,check-slvt CHECK_NETLIST=$(NEGATIVE_DIR)/truncated.v CHECK_RUN=negative,slvt_truncated_netlist,check-slvt: FAIL. .*(not understood|no module))
	$(call expect_failure,check-slvt CHECK_NETLIST=$(OWN_CASES)/truncated.def CHECK_RUN=negative,slvt_truncated_def,check-slvt: FAIL. .*never ends)
	$(call expect_failure,check-utilization CHECK_DEF=$(OWN_CASES)/truncated.def CHECK_RUN=negative,utilization_truncated_def,check-utilization: FAIL. .*declares 4 and lists 2)
	@python3 scripts/check_utilization.py $(OWN_CASES)/utilization_l.def --kit $(CHECK_KIT) > $(NEGATIVE_DIR)/utilization_l.log 2>&1; \
	if grep -q "PASS, 10.9% of the L core of 15.2 um2, bounding box 6.000 x 6.000 um" $(NEGATIVE_DIR)/utilization_l.log; then \
	    echo "    utilization_l: $$(tail -n 1 $(NEGATIVE_DIR)/utilization_l.log)"; \
	else \
	    cat $(NEGATIVE_DIR)/utilization_l.log; echo "own-checks-negative: FAIL, utilization of the small L is not 10.9%"; exit 1; \
	fi
	@echo "own-checks-negative: PASS, every check failed on its faulty input"
