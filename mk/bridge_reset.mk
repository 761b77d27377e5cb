# =============================================================================
# bridge_reset.mk  Fabric reset across a row or register write
# =============================================================================

BRIDGE_RESET_DIR             := $(BUILD)/bridge_reset
BRIDGE_RESET_BENCH           := tests/bridge_reset/pti_bridge_reset_tb.sv
BRIDGE_RESET_CHECK           := $(PYTHON) tests/bridge_reset/check_table.py
BRIDGE_RESET_STEPS           ?= tests/cases/bridge_reset/steps.txt
BRIDGE_RESET_REGISTER_STEPS  ?= tests/cases/bridge_reset/steps_register.txt
BRIDGE_RESET_NETLIST_STEPS   ?= tests/cases/bridge_reset/steps_netlist.txt
BRIDGE_RESET_CLOCKS          := +pipe_period_ns=0.909 +fab_period_ns=2.5
BRIDGE_RESET_TIMEOUT         ?= 600
BRIDGE_RESET_NETLIST_TIMEOUT ?= 3600

.PHONY: bridge-reset bridge-reset-netlist bridge-reset-final

# -----------------------------------------------------------------------------
# Bridge before the mend
# -----------------------------------------------------------------------------
# The patch turns a copy of the bridge back into the one that releases 1.0
# and 1.1 carried before the SETTLE state, and the release 1.1 file list is
# copied with that bridge in place. The reset run of the locked testbench at
# 2.727 ns and the bridge sweep read the same copy.
BRIDGE_OLD_PATCH := tests/cases/bridge_reset/pre_mend.patch
BRIDGE_OLD_DIR   := $(BUILD)/bridge_pre_mend
BRIDGE_OLD_FILE  := rtl/pti_bridge_fab.sv
BRIDGE_OLD_1_1   := $(BRIDGE_OLD_DIR)/files_1_1.f

$(BRIDGE_OLD_1_1): $(BRIDGE_OLD_PATCH) $(BRIDGE_OLD_FILE) rtl/files_1_1.f
	@rm -rf $(BRIDGE_OLD_DIR) && mkdir -p $(BRIDGE_OLD_DIR)/rtl
	@cp $(BRIDGE_OLD_FILE) $(BRIDGE_OLD_DIR)/rtl/
	@patch -p1 -F0 --batch --no-backup-if-mismatch -s -d $(BRIDGE_OLD_DIR) -i $(CURDIR)/$(BRIDGE_OLD_PATCH) \
	    || { echo "bridge pre-mend copy: FAIL, $(BRIDGE_OLD_PATCH) does not apply"; exit 1; }
	@! cmp -s $(BRIDGE_OLD_FILE) $(BRIDGE_OLD_DIR)/$(BRIDGE_OLD_FILE) \
	    || { echo "bridge pre-mend copy: FAIL, the patch left $(BRIDGE_OLD_FILE) unchanged"; exit 1; }
	@! grep -q SETTLE $(BRIDGE_OLD_DIR)/$(BRIDGE_OLD_FILE) \
	    || { echo "bridge pre-mend copy: FAIL, the patched bridge still has a SETTLE state"; exit 1; }
	@sed 's@^$(BRIDGE_OLD_FILE)$$@$(BRIDGE_OLD_DIR)/$(BRIDGE_OLD_FILE)@' rtl/files_1_1.f > $@.part
	@test "$$(grep -c '^$(BRIDGE_OLD_DIR)/' $@.part)" = 1 \
	    || { rm -f $@.part; echo "bridge pre-mend copy: FAIL, rtl/files_1_1.f does not list $(BRIDGE_OLD_FILE)"; exit 1; }
	@mv $@.part $@

# -----------------------------------------------------------------------------
# RTL runs
# -----------------------------------------------------------------------------
# Each run is name:file list:expectation, and each runs the row steps and
# then the TESTS register steps, the latter in the folder NAME_register.
# Every release must keep the old or the new row or value at every step. The
# release 1.1 RTL with the bridge before the mend must spoil the row and the
# register at exactly the steps inside the window, which shows that the bench
# catches the fault in both forms.
BRIDGE_RESET_RUNS := release_1_0:rtl/files.f:pass \
                     release_1_1:rtl/files_1_1.f:pass \
                     release_2_0:rtl/grade_1200/files.f:pass \
                     pre_mend_1_1:$(BRIDGE_OLD_1_1):window

bridge_reset_field = $(word $(1),$(subst :, ,$(2)))

# $(1) run folder and name, $(2) file list, $(3) expectation, $(4) step file
define bridge_reset_rtl_run
	mkdir -p $(BRIDGE_RESET_DIR)/$(1); log=$(BRIDGE_RESET_DIR)/$(1)/sim.log; start=$$(date +%s%N); \
	timeout $(BRIDGE_RESET_TIMEOUT) \
	    $(call rtl_sim,pti_bridge_reset_tb,-f $(2) $(SIM_MODELS) $(BRIDGE_RESET_BENCH),+steps=$(4) $(BRIDGE_RESET_CLOCKS),) \
	    > $$log 2>&1; code=$$?; \
	$(BRIDGE_RESET_CHECK) --log $$log --steps $(4) --expect $(3) --code $$code \
	    --name "$(1) $(2)" --elapsed-ms $$(( ($$(date +%s%N) - start) / 1000000 )) --table $(BRIDGE_RESET_DIR)/$(1)/table.txt \
	    || failed="$$failed $(1)";
endef

bridge-reset: $(BRIDGE_OLD_1_1)
	@test -n "$(rtl_sim)" || { echo "bridge-reset: FAIL, rtl_sim is not defined in tools/" >&2; exit 1; }
	@failed=""; \
	$(foreach run,$(BRIDGE_RESET_RUNS),$(call bridge_reset_rtl_run,$(call bridge_reset_field,1,$(run)),$(call bridge_reset_field,2,$(run)),$(call bridge_reset_field,3,$(run)),$(BRIDGE_RESET_STEPS))) \
	$(foreach run,$(BRIDGE_RESET_RUNS),$(call bridge_reset_rtl_run,$(call bridge_reset_field,1,$(run))_register,$(call bridge_reset_field,2,$(run)),$(call bridge_reset_field,3,$(run)),$(BRIDGE_RESET_REGISTER_STEPS))) \
	if [ -n "$$failed" ]; then echo "bridge-reset: FAIL,$$failed"; exit 1; fi; \
	echo "bridge-reset: PASS, tables in $(BRIDGE_RESET_DIR)/*/table.txt"

# -----------------------------------------------------------------------------
# Netlist run
# -----------------------------------------------------------------------------
# The same bench on a netlist of pti_top, four-state from unknown values, with
# the kit's cell models and the macro models. EXPECT=pass asks for the old or
# the new row at every step, EXPECT=fail for a spoiled row at every step in
# the window and an intact one outside it. BRIDGE_RESET_NETLIST_STEPS may name
# the register steps instead, with the same expectations for the TESTS value.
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

# The netlist run on the release's own final netlist, which must keep the old
# or the new row at every step
bridge-reset-final: $(PTI_OUT)/final/pti.v
	@$(MAKE) --no-print-directory bridge-reset-netlist NETLIST=$(PTI_OUT)/final/pti.v EXPECT=pass
