# =============================================================================
# bridge_reset.mk  Fabric reset across a last-word row write
# =============================================================================

BRIDGE_RESET_DIR             := $(BUILD)/bridge_reset
BRIDGE_RESET_BENCH           := tests/bridge_reset/pti_bridge_reset_tb.sv
BRIDGE_RESET_CHECK           := $(PYTHON) tests/bridge_reset/check_table.py
BRIDGE_RESET_STEPS           ?= tests/cases/bridge_reset/steps.txt
BRIDGE_RESET_NETLIST_STEPS   ?= tests/cases/bridge_reset/steps_netlist.txt
BRIDGE_RESET_CLOCKS          := +pipe_period_ns=0.909 +fab_period_ns=2.5
BRIDGE_RESET_TIMEOUT         ?= 600
BRIDGE_RESET_NETLIST_TIMEOUT ?= 3600

.PHONY: bridge-reset bridge-reset-netlist

# -----------------------------------------------------------------------------
# RTL runs
# -----------------------------------------------------------------------------
# Each run is name:file list:expectation. Releases 1.2 and 2.0 must keep the
# old or the new row at every step. Release 1.1 must spoil the row at exactly
# the steps inside the window, which shows that the bench catches the fault.
BRIDGE_RESET_RUNS := release_1_2:rtl/release_1_2/files_1_2.f:pass \
                     release_2_0:rtl/grade_1200/files.f:pass \
                     release_1_1:rtl/files_1_1.f:window

# $(1) run name, $(2) file list, $(3) expectation
define bridge_reset_rtl_run
	mkdir -p $(BRIDGE_RESET_DIR)/$(1); log=$(BRIDGE_RESET_DIR)/$(1)/sim.log; start=$$(date +%s%N); \
	timeout $(BRIDGE_RESET_TIMEOUT) \
	    $(call rtl_sim,pti_bridge_reset_tb,-f $(2) $(SIM_MODELS) $(BRIDGE_RESET_BENCH),+steps=$(BRIDGE_RESET_STEPS) $(BRIDGE_RESET_CLOCKS),) \
	    > $$log 2>&1; code=$$?; \
	$(BRIDGE_RESET_CHECK) --log $$log --steps $(BRIDGE_RESET_STEPS) --expect $(3) --code $$code \
	    --name "$(1) $(2)" --elapsed-ms $$(( ($$(date +%s%N) - start) / 1000000 )) --table $(BRIDGE_RESET_DIR)/$(1)/table.txt \
	    || failed="$$failed $(1)";
endef

bridge-reset:
	@test -n "$(rtl_sim)" || { echo "bridge-reset: FAIL, rtl_sim is not defined in tools/" >&2; exit 1; }
	@failed=""; \
	$(foreach run,$(BRIDGE_RESET_RUNS),$(call bridge_reset_rtl_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))) \
	if [ -n "$$failed" ]; then echo "bridge-reset: FAIL,$$failed"; exit 1; fi; \
	echo "bridge-reset: PASS, tables in $(BRIDGE_RESET_DIR)/*/table.txt"

# -----------------------------------------------------------------------------
# Netlist run
# -----------------------------------------------------------------------------
# The same bench on a netlist of pti_top, four-state from unknown values, with
# the kit's cell models and the macro models. EXPECT=pass asks for the old or
# the new row at every step, EXPECT=fail for a spoiled row at every step in
# the window and an intact one outside it.
BRIDGE_RESET_NETLIST_EXPECT = $(if $(filter pass,$(EXPECT)),pass,$(if $(filter fail,$(EXPECT)),window))
BRIDGE_RESET_NETLIST_NAME   = $(basename $(subst /,_,$(NETLIST)))_$(basename $(notdir $(BRIDGE_RESET_NETLIST_STEPS)))_$(EXPECT)

bridge-reset-netlist:
	@test -n "$(netlist_tb_sim)" || { echo "bridge-reset-netlist: FAIL, netlist_tb_sim is not defined in tools/" >&2; exit 1; }
	@case "$(origin NETLIST)" in "command line"|environment) ;; \
	    *) echo "bridge-reset-netlist: FAIL, give NETLIST=<netlist of pti_top>"; exit 1;; esac
	@test -f "$(NETLIST)" || { echo "bridge-reset-netlist: FAIL, no netlist $(NETLIST)"; exit 1; }
	@test -n "$(BRIDGE_RESET_NETLIST_EXPECT)" || { echo "bridge-reset-netlist: FAIL, give EXPECT=pass or EXPECT=fail"; exit 1; }
	@$(MAKE) --no-print-directory -s -f $(OWN_CHECKS_MK) $(CELL_MODELS)
	@dir=$(BRIDGE_RESET_DIR)/netlist/$(BRIDGE_RESET_NETLIST_NAME); mkdir -p $$dir; log=$$dir/sim.log; start=$$(date +%s%N); \
	timeout $(BRIDGE_RESET_NETLIST_TIMEOUT) \
	    $(call netlist_tb_sim,pti_bridge_reset_tb,$(CELL_MODELS) $(NETLIST) $(SIM_MACRO_MODELS) $(BRIDGE_RESET_BENCH),+steps=$(BRIDGE_RESET_NETLIST_STEPS) $(BRIDGE_RESET_CLOCKS)) \
	    > $$log 2>&1; code=$$?; \
	$(BRIDGE_RESET_CHECK) --log $$log --steps $(BRIDGE_RESET_NETLIST_STEPS) --expect $(BRIDGE_RESET_NETLIST_EXPECT) --code $$code \
	    --name "netlist $(NETLIST) EXPECT=$(EXPECT)" --elapsed-ms $$(( ($$(date +%s%N) - start) / 1000000 )) --table $$dir/table.txt
