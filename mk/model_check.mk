# =============================================================================
# model_check.mk  Timing models against flat port timing
# =============================================================================

MODEL_CHECK_CORNERS ?= ss ff
MODEL_CHECK_THREADS ?= 4
MODEL_CHECK_DIR     := $(PTI_OUT)/model_check
MODEL_CHECK_CASES   := tests/cases/model_check

.PHONY: check-timing-model check-timing-model-negative port-timing

# -----------------------------------------------------------------------------
# Flat port tables
# -----------------------------------------------------------------------------
# One session a corner, from the hand-off views' parasitics. The model table
# reads the constraints that the model was written with, the driven table the
# functional SDC with its driving cells. The views are not rebuilt here.
define port_table_rule
$(MODEL_CHECK_DIR)/ports_$(1)_$(2).txt: flow/port_timing.tcl flow/common.tcl flow/config.tcl flow/corners.tcl $(3) \
        $(HANDOFF_DIR)/pti_$(1).spef $(HANDOFF_DIR)/pti_$(1).lib
	@mkdir -p $$(@D)
	@test -f $(PTI_OUT)/$(ROUTED)/pti.odb || { echo "port timing: no routed database in $(PTI_OUT)/$(ROUTED)"; exit 1; }
	@$$(LATE_ENV) PNR_THREADS=$(MODEL_CHECK_THREADS) PTI_ROUTED=$(ROUTED) PTI_HANDOFF_DIR=$(HANDOFF_DIR) PTI_CORNER=$(1) PTI_TIMING_SDC=$(3) PTI_PORT_TABLE=$$@ \
	    $$(PNR) flow/port_timing.tcl > $(MODEL_CHECK_DIR)/ports_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(MODEL_CHECK_DIR)/ports_$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep -h "^port timing" $(MODEL_CHECK_DIR)/ports_$(1)_$(2).log
endef

$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call port_table_rule,$(corner),model,$(HANDOFF_DIR)/model_$(corner).sdc)))
$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call port_table_rule,$(corner),driven,$(FUNC_SDC))))

port-timing: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/ports_$(corner)_model.txt $(MODEL_CHECK_DIR)/ports_$(corner)_driven.txt)

# -----------------------------------------------------------------------------
# Model check
# -----------------------------------------------------------------------------
# Each corner's model is compared with the flat table of its own constraints.
# The driven table only adds the difference that the driving cells make.
MODEL_CHECK_TOLERANCE ?= --tolerance-ps 1 --tolerance-pct 1

check-timing-model: port-timing
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	    $(PYTHON) scripts/check_timing_model.py --corner $$corner --liberty $(HANDOFF_DIR)/pti_$$corner.lib \
	        --table $(MODEL_CHECK_DIR)/ports_$${corner}_model.txt --sdc $(HANDOFF_DIR)/model_$$corner.sdc \
	        --driven $(MODEL_CHECK_DIR)/ports_$${corner}_driven.txt --driven-sdc $(FUNC_SDC) \
	        $(MODEL_CHECK_TOLERANCE) > $(MODEL_CHECK_DIR)/check_$$corner.log 2>&1 || status=1; \
	    cat $(MODEL_CHECK_DIR)/check_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-timing-model: FAIL at $(MODEL_CHECK_CORNERS), see $(MODEL_CHECK_DIR)"; exit 1; fi; \
	echo "check-timing-model: PASS at $(MODEL_CHECK_CORNERS)"

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------
# The check must fail, with the expected line, on a model with one hold arc
# moved by 3 ps, on a truncated model, on a table that lost a port and on the
# slow model read as the fast one, which is what a fast view written with
# several corners loaded carries at its outputs.
MODEL_NEGATIVE_DIR := $(MODEL_CHECK_DIR)/negative

# $(1) case name, $(2) model, $(3) flat table, $(4) pattern that the log must show
define expect_model_failure
	@if $(PYTHON) scripts/check_timing_model.py --corner ff --liberty $(2) --table $(3) \
	        --sdc $(HANDOFF_DIR)/model_ff.sdc $(MODEL_CHECK_TOLERANCE) > $(MODEL_NEGATIVE_DIR)/$(1).log 2>&1; then \
	    tail -n 1 $(MODEL_NEGATIVE_DIR)/$(1).log; echo "check-timing-model-negative: FAIL, the check passed on $(1)"; exit 1; \
	elif ! grep -q -E "$(4)" $(MODEL_NEGATIVE_DIR)/$(1).log; then \
	    tail -n 5 $(MODEL_NEGATIVE_DIR)/$(1).log; echo "check-timing-model-negative: FAIL, $(1) failed without '$(4)'"; exit 1; \
	else \
	    echo "    $(1): $$(grep -E "$(4)" $(MODEL_NEGATIVE_DIR)/$(1).log | head -n 1 | sed 's/^ *//')"; \
	fi
endef

check-timing-model-negative: $(MODEL_CHECK_DIR)/ports_ff_model.txt
	@mkdir -p $(MODEL_NEGATIVE_DIR)
	@awk -v port=ann_valid -v type=hold_rising -v table=fall_constraint -v delta=3 \
	    -f $(MODEL_CHECK_CASES)/shift_arc.awk $(HANDOFF_DIR)/pti_ff.lib > $(MODEL_NEGATIVE_DIR)/hold_shifted.lib
	@head -n 70000 $(HANDOFF_DIR)/pti_ff.lib > $(MODEL_NEGATIVE_DIR)/truncated.lib
	@grep -v "^output inj_valid " $(MODEL_CHECK_DIR)/ports_ff_model.txt > $(MODEL_NEGATIVE_DIR)/ports_no_inj_valid.txt
	$(call expect_model_failure,hold_shifted,$(MODEL_NEGATIVE_DIR)/hold_shifted.lib,$(MODEL_CHECK_DIR)/ports_ff_model.txt,FAIL ann_valid hold fall: model slack [0-9.]+ ps. flat [0-9.]+ ps. difference -3.00 ps)
	$(call expect_model_failure,truncated,$(MODEL_NEGATIVE_DIR)/truncated.lib,$(MODEL_CHECK_DIR)/ports_ff_model.txt,FAIL. .*the file ends inside a group)
	$(call expect_model_failure,lost_port,$(HANDOFF_DIR)/pti_ff.lib,$(MODEL_NEGATIVE_DIR)/ports_no_inj_valid.txt,FAIL inj_valid: in the model .* and not in the flat table)
	$(call expect_model_failure,slow_view,$(HANDOFF_DIR)/pti_ss.lib,$(MODEL_CHECK_DIR)/ports_ff_model.txt,inj_data +min +1024 +\+[0-9.]+)
	@echo "check-timing-model-negative: PASS, the check failed on each faulty input"
