# =============================================================================
# release_2_1_checks.mk  Macro clock gates of the release 2.1 layout
# =============================================================================

.PHONY: check-macro-gates check-macro-gates-negative macro-clock-slew

MACRO_GATE_NETLIST ?= $(PTI_OUT)/$(ROUTED)/pti.v
MACRO_GATE_CHECK    = $(PYTHON) scripts/check_macro_gates.py
MACRO_GATE_BAD     := $(BUILD)/checks/macro_gates

# -----------------------------------------------------------------------------
# Each macro clock pin behind its own gate
# -----------------------------------------------------------------------------
check-macro-gates:
	@test -f $(MACRO_GATE_NETLIST) || { echo "check-macro-gates: FAIL, no netlist $(MACRO_GATE_NETLIST)"; exit 1; }
	$(MACRO_GATE_CHECK) --netlist $(MACRO_GATE_NETLIST)

# Three spoiled netlists must each fail for their own reason: T3's driver
# fed from its gate's tree net (the gate bypassed), T4's driver fed from
# T3's gate (a shared gate), and the mask macro's pin put on its gate's tree
# net with neither gate nor driver. Each passes only when the check fails
# with its message.
define expect_macro_gate_failure
	@if $(MACRO_GATE_CHECK) --netlist $(2) > $(MACRO_GATE_BAD)/$(1).log 2>&1; then \
	    echo "check-macro-gates-negative: FAIL, $(1) passed"; exit 1; \
	elif grep -q "$(3)" $(MACRO_GATE_BAD)/$(1).log; then \
	    echo "check-macro-gates-negative: $(1) fails as expected:"; grep -m 2 "^FAIL" $(MACRO_GATE_BAD)/$(1).log | sed 's/^/    /'; \
	else \
	    cat $(MACRO_GATE_BAD)/$(1).log; echo "check-macro-gates-negative: FAIL, $(1) failed for another reason"; exit 1; \
	fi
endef

check-macro-gates-negative:
	@test -f $(MACRO_GATE_NETLIST) || { echo "check-macro-gates-negative: FAIL, no netlist $(MACRO_GATE_NETLIST)"; exit 1; }
	@rm -rf $(MACRO_GATE_BAD) && mkdir -p $(MACRO_GATE_BAD)
	@$(PYTHON) tests/cases/release_2_1/spoil_macro_gates.py --netlist $(MACRO_GATE_NETLIST) \
	    --bypass u_slice_3.u_sram.u_macro --out $(MACRO_GATE_BAD)/bypassed.v
	@$(PYTHON) tests/cases/release_2_1/spoil_macro_gates.py --netlist $(MACRO_GATE_NETLIST) \
	    --share u_slice_4.u_sram.u_macro=u_slice_3.u_sram.u_macro --out $(MACRO_GATE_BAD)/shared.v
	@$(PYTHON) tests/cases/release_2_1/spoil_macro_gates.py --netlist $(MACRO_GATE_NETLIST) \
	    --direct u_check.u_mask.u_macro --out $(MACRO_GATE_BAD)/direct.v
	$(call expect_macro_gate_failure,bypassed,$(MACRO_GATE_BAD)/bypassed.v,u_slice_3.u_sram.u_macro: driver .* is not fed by a clock gate)
	$(call expect_macro_gate_failure,shared,$(MACRO_GATE_BAD)/shared.v,u_slice_4.u_sram.u_macro: gate u_slice_3.u_sram.u_clock_gate.u_icg also clocks)
	$(call expect_macro_gate_failure,direct,$(MACRO_GATE_BAD)/direct.v,u_check.u_mask.u_macro: driver .* also drives)
	@echo "check-macro-gates-negative: PASS, a bypassed gate, a shared gate and a macro pin on the tree each fail"

# -----------------------------------------------------------------------------
# Slew at the macro clock pins
# -----------------------------------------------------------------------------
# One session for each corner and mode, on the routed layout.
SLEW_CORNERS ?= ss tt ff
SLEW_DIR     := $(PTI_OUT)/$(ROUTED)/macro_clock_slew

macro-clock-slew:
	@test -f $(PTI_OUT)/$(ROUTED)/pti.odb || { echo "macro-clock-slew: no database $(PTI_OUT)/$(ROUTED)/pti.odb"; exit 1; }
	@mkdir -p $(SLEW_DIR)
	@for corner in $(SLEW_CORNERS); do for mode in func shift; do \
	    $(LATE_ENV) PTI_STAGE=$(ROUTED) PTI_CORNER=$$corner PTI_MODE=$$mode PTI_SLEWS=$(SLEW_DIR)/$${corner}_$$mode.tsv \
	        $(PNR) flow/release_2_1/macro_clock_slew.tcl > $(SLEW_DIR)/$${corner}_$$mode.log 2>&1 \
	        || { tail -n 20 $(SLEW_DIR)/$${corner}_$$mode.log; exit 1; }; \
	done; done
	@$(PYTHON) scripts/slew_table.py $(foreach corner,$(SLEW_CORNERS),$(SLEW_DIR)/$(corner)_func.tsv $(SLEW_DIR)/$(corner)_shift.tsv) \
	    | tee $(SLEW_DIR)/slew_table.txt
