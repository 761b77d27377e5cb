# =============================================================================
# inject_rules.mk  Directed cases of the injection rules
# =============================================================================

INJECT_RULES_DIR     ?= $(BUILD)/inject_rules
INJECT_RULES_BENCH   := tests/inject_rules/pti_inject_rules_tb.sv
INJECT_RULES_CHECK   := $(PYTHON) tests/inject_rules/check_cases.py
INJECT_RULES_CASES   ?= tests/cases/inject_rules/cases.txt
INJECT_RULES_PATCH   := tests/cases/inject_rules/pre_mend.patch
INJECT_RULES_FAB     := +fab_period_ns=2.5
INJECT_RULES_TIMEOUT ?= 600

# Each run is name:file list:pipe_clk period in ns. Release 1.2 has the
# release 1.1 RTL, and release 3.0 that of release 2.1.
INJECT_RULES_RUNS := release_1_0:rtl/files.f:0.909 \
                     release_1_1:rtl/files_1_1.f:0.909 \
                     release_2_0:rtl/grade_1200/files.f:0.833 \
                     release_2_1:rtl/release_2_1/files.f:0.833 \
                     release_4_0:rtl/release_4_0/files.f:0.769

.PHONY: inject-rules inject-rules-negative

# $(1) run name, $(2) file list, $(3) pipe_clk period, $(4) output folder,
# $(5) expectation
define inject_rules_run
	mkdir -p $(4)/$(1); log=$(4)/$(1)/sim.log; start=$$(date +%s%N); \
	timeout $(INJECT_RULES_TIMEOUT) \
	    $(call rtl_sim,pti_inject_rules_tb,-f $(2) $(SIM_MODELS) $(INJECT_RULES_BENCH),+cases=$(INJECT_RULES_CASES) +pipe_period_ns=$(3) $(INJECT_RULES_FAB),) \
	    > $$log 2>&1; code=$$?; \
	$(INJECT_RULES_CHECK) --log $$log --cases $(INJECT_RULES_CASES) --expect $(5) --code $$code \
	    --name "$(1) $(2)" --elapsed-ms $$(( ($$(date +%s%N) - start) / 1000000 )) \
	    || failed="$$failed $(1)";
endef

inject_rules_field = $(word $(2),$(subst :, ,$(1)))

# -----------------------------------------------------------------------------
# Every release
# -----------------------------------------------------------------------------
inject-rules:
	@test -n "$(rtl_sim)" || { echo "inject-rules: FAIL, rtl_sim is not defined in tools/" >&2; exit 1; }
	@failed=""; \
	$(foreach run,$(INJECT_RULES_RUNS),$(call inject_rules_run,$(call inject_rules_field,$(run),1),$(call inject_rules_field,$(run),2),$(call inject_rules_field,$(run),3),$(INJECT_RULES_DIR),pass)) \
	if [ -n "$$failed" ]; then echo "inject-rules: FAIL,$$failed"; exit 1; fi; \
	echo "inject-rules: PASS, every case on $(words $(INJECT_RULES_RUNS)) release file lists"

# -----------------------------------------------------------------------------
# RTL before the mend
# -----------------------------------------------------------------------------
# The patch turns copies of the scheduler and the inject output back into
# the RTL before the mend, and each file list is copied with those two files
# replaced. The run passes only when exactly the cases marked fault fail.
INJECT_RULES_OLD_DIR   := $(INJECT_RULES_DIR)/pre_mend
INJECT_RULES_OLD_FILES := rtl/pti_inject_sched.sv rtl/pti_inject_out.sv

inject-rules-negative:
	@test -n "$(rtl_sim)" || { echo "inject-rules-negative: FAIL, rtl_sim is not defined in tools/" >&2; exit 1; }
	@rm -rf $(INJECT_RULES_OLD_DIR); mkdir -p $(INJECT_RULES_OLD_DIR)/rtl; \
	cp $(INJECT_RULES_OLD_FILES) $(INJECT_RULES_OLD_DIR)/rtl/ \
	    || { echo "inject-rules-negative: FAIL, cannot copy $(INJECT_RULES_OLD_FILES)"; exit 1; }; \
	patch -p1 -F0 --batch --no-backup-if-mismatch -s -d $(INJECT_RULES_OLD_DIR) -i $(CURDIR)/$(INJECT_RULES_PATCH) \
	    || { echo "inject-rules-negative: FAIL, $(INJECT_RULES_PATCH) does not apply"; exit 1; }; \
	for file in $(INJECT_RULES_OLD_FILES); do \
	    if cmp -s $$file $(INJECT_RULES_OLD_DIR)/$$file; then echo "inject-rules-negative: FAIL, the patch left $$file unchanged"; exit 1; fi; \
	done; \
	$(foreach run,$(INJECT_RULES_RUNS),list=$(INJECT_RULES_OLD_DIR)/$(call inject_rules_field,$(run),1).f; \
	    sed $(foreach file,$(INJECT_RULES_OLD_FILES),-e 's@^$(file)$$@$(INJECT_RULES_OLD_DIR)/$(file)@') $(call inject_rules_field,$(run),2) > $$list; \
	    test "$$(grep -c '^$(INJECT_RULES_OLD_DIR)/' $$list)" = $(words $(INJECT_RULES_OLD_FILES)) \
	        || { echo "inject-rules-negative: FAIL, $$list does not take both patched files"; exit 1; };) \
	failed=""; \
	$(foreach run,$(INJECT_RULES_RUNS),$(call inject_rules_run,$(call inject_rules_field,$(run),1),$(INJECT_RULES_OLD_DIR)/$(call inject_rules_field,$(run),1).f,$(call inject_rules_field,$(run),3),$(INJECT_RULES_OLD_DIR),fault)) \
	if [ -n "$$failed" ]; then echo "inject-rules-negative: FAIL,$$failed"; exit 1; fi; \
	echo "inject-rules-negative: PASS, exactly the fault cases fail on $(words $(INJECT_RULES_RUNS)) file lists before the mend"
