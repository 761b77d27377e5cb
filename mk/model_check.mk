# =============================================================================
# model_check.mk  Timing models against flat port timing
# =============================================================================

MODEL_CHECK_CORNERS ?= ss ff
MODEL_CHECK_THREADS ?= 4
MODEL_CHECK_DIR     := $(PTI_OUT)/model_check
MODEL_CHECK_CASES   := tests/cases/model_check

.PHONY: check-timing-model check-timing-model-negative port-timing

# Shift models are checked at the corners that have one
MODEL_CHECK_SHIFT   := $(filter $(HANDOFF_SHIFT),$(MODEL_CHECK_CORNERS))

# -----------------------------------------------------------------------------
# Flat port tables
# -----------------------------------------------------------------------------
# One session a corner and mode, from the hand-off views' parasitics. The
# model table reads the constraints that the model was written with, the
# driven table the mode's SDC with its driving cells. The views are not
# rebuilt here.
define port_table_rule
$(MODEL_CHECK_DIR)/ports_$(1)_$(2).txt: flow/port_timing.tcl flow/common.tcl flow/config.tcl flow/corners.tcl $(3) \
        $(HANDOFF_DIR)/pti_$(1).spef $(4)
	@mkdir -p $$(@D)
	@test -f $(PTI_OUT)/$(ROUTED)/pti.odb || { echo "port timing: no routed database in $(PTI_OUT)/$(ROUTED)"; exit 1; }
	@$$(LATE_ENV) PNR_THREADS=$(MODEL_CHECK_THREADS) PTI_ROUTED=$(ROUTED) PTI_HANDOFF_DIR=$(HANDOFF_DIR) PTI_CORNER=$(1) PTI_TIMING_SDC=$(3) PTI_PORT_TABLE=$$@ \
	    $$(PNR) flow/port_timing.tcl > $(MODEL_CHECK_DIR)/ports_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(MODEL_CHECK_DIR)/ports_$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep -h "^port timing" $(MODEL_CHECK_DIR)/ports_$(1)_$(2).log
endef

$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call port_table_rule,$(corner),model,$(HANDOFF_DIR)/model_$(corner).sdc,$(HANDOFF_DIR)/pti_$(corner).lib)))
$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call port_table_rule,$(corner),driven,$(FUNC_SDC),$(HANDOFF_DIR)/pti_$(corner).lib)))
$(foreach corner,$(MODEL_CHECK_SHIFT),$(eval $(call port_table_rule,$(corner),shift_model,$(HANDOFF_DIR)/model_shift_$(corner).sdc,$(HANDOFF_DIR)/pti_shift_$(corner).lib)))
$(foreach corner,$(MODEL_CHECK_SHIFT),$(eval $(call port_table_rule,$(corner),shift_driven,$(SHIFT_SDC),$(HANDOFF_DIR)/pti_shift_$(corner).lib)))

port-timing: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/ports_$(corner)_model.txt $(MODEL_CHECK_DIR)/ports_$(corner)_driven.txt) \
             $(foreach corner,$(MODEL_CHECK_SHIFT),$(MODEL_CHECK_DIR)/ports_$(corner)_shift_model.txt $(MODEL_CHECK_DIR)/ports_$(corner)_shift_driven.txt)

# -----------------------------------------------------------------------------
# Model check
# -----------------------------------------------------------------------------
# Each corner's model is compared with the flat table of its own constraints.
# The driven table only adds the difference that the driving cells make.
# The shift model must carry the chains' arcs on every bit and no arc on any
# other port but the clocks, and is compared on the chains' ports alone. Both
# models must leave scan_en and scan_mode, held by case analysis, without an
# arc.
MODEL_CHECK_TOLERANCE ?= --tolerance-ps 1 --tolerance-pct 1
SCAN_UNTIMED          := --untimed scan_en --untimed scan_mode
SCAN_TIMED            := --timed scan_in:8:setup_rising,hold_rising --timed scan_out:8:rising_edge \
                         --ports '^scan_(in|out)\['

check-timing-model: port-timing
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	    $(PYTHON) scripts/check_timing_model.py --corner $$corner --liberty $(HANDOFF_DIR)/pti_$$corner.lib \
	        --table $(MODEL_CHECK_DIR)/ports_$${corner}_model.txt --sdc $(HANDOFF_DIR)/model_$$corner.sdc \
	        --driven $(MODEL_CHECK_DIR)/ports_$${corner}_driven.txt --driven-sdc $(FUNC_SDC) \
	        $(SCAN_UNTIMED) $(MODEL_CHECK_TOLERANCE) > $(MODEL_CHECK_DIR)/check_$$corner.log 2>&1 || status=1; \
	    cat $(MODEL_CHECK_DIR)/check_$$corner.log; \
	done; \
	for corner in $(MODEL_CHECK_SHIFT); do \
	    $(PYTHON) scripts/check_timing_model.py --corner $$corner --label shift \
	        --liberty $(HANDOFF_DIR)/pti_shift_$$corner.lib \
	        --table $(MODEL_CHECK_DIR)/ports_$${corner}_shift_model.txt --sdc $(HANDOFF_DIR)/model_shift_$$corner.sdc \
	        --driven $(MODEL_CHECK_DIR)/ports_$${corner}_shift_driven.txt --driven-sdc $(SHIFT_SDC) \
	        $(SCAN_TIMED) $(SCAN_UNTIMED) $(MODEL_CHECK_TOLERANCE) > $(MODEL_CHECK_DIR)/check_shift_$$corner.log 2>&1 || status=1; \
	    cat $(MODEL_CHECK_DIR)/check_shift_$$corner.log; \
	done; \
	models="functional models at $(MODEL_CHECK_CORNERS)$(if $(MODEL_CHECK_SHIFT), and shift models at $(MODEL_CHECK_SHIFT))"; \
	if [ $$status -ne 0 ]; then echo "check-timing-model: FAIL, $$models, see $(MODEL_CHECK_DIR)"; exit 1; fi; \
	echo "check-timing-model: PASS, $$models"

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------
# The check must fail, with the expected line, on a model with one hold arc
# moved by 3 ps, on a truncated model, on a table that lost a port and on the
# slow model read as the fast one, which is what a fast view written with
# several corners loaded carries at its outputs. The shift model must fail
# without one chain's clock-to-output arcs, without one table of a hold arc,
# with one setup arc moved by 3 ps, with a timed pin in place of scan_en or
# of ann_valid, with a line that cannot be read, and when the functional model stands in
# for it.
MODEL_NEGATIVE_DIR := $(MODEL_CHECK_DIR)/negative
MODEL_SHIFT_CASES  := $(filter ff,$(MODEL_CHECK_SHIFT))

# $(1) case name, $(2) model, $(3) flat table, $(4) pattern that the log must
# show, $(5) shift for a case of the shift model
define expect_model_failure
	@if $(PYTHON) scripts/check_timing_model.py --corner ff --liberty $(2) --table $(3) \
	        $(if $(5),--label shift --sdc $(HANDOFF_DIR)/model_shift_ff.sdc $(SCAN_TIMED),--sdc $(HANDOFF_DIR)/model_ff.sdc) \
	        $(SCAN_UNTIMED) $(MODEL_CHECK_TOLERANCE) > $(MODEL_NEGATIVE_DIR)/$(1).log 2>&1; then \
	    tail -n 1 $(MODEL_NEGATIVE_DIR)/$(1).log; echo "check-timing-model-negative: FAIL, the check passed on $(1)"; exit 1; \
	elif ! grep -q -E "$(4)" $(MODEL_NEGATIVE_DIR)/$(1).log; then \
	    tail -n 5 $(MODEL_NEGATIVE_DIR)/$(1).log; echo "check-timing-model-negative: FAIL, $(1) failed without '$(4)'"; exit 1; \
	else \
	    echo "    $(1): $$(grep -E "$(4)" $(MODEL_NEGATIVE_DIR)/$(1).log | head -n 1 | sed 's/^ *//')"; \
	fi
endef

check-timing-model-negative: $(MODEL_CHECK_DIR)/ports_ff_model.txt $(if $(MODEL_SHIFT_CASES),$(MODEL_CHECK_DIR)/ports_ff_shift_model.txt)
	@mkdir -p $(MODEL_NEGATIVE_DIR)
	@awk -v port=ann_valid -v type=hold_rising -v table=fall_constraint -v delta=3 \
	    -f $(MODEL_CHECK_CASES)/shift_arc.awk $(HANDOFF_DIR)/pti_ff.lib > $(MODEL_NEGATIVE_DIR)/hold_shifted.lib
	@head -n 70000 $(HANDOFF_DIR)/pti_ff.lib > $(MODEL_NEGATIVE_DIR)/truncated.lib
	@grep -v "^output inj_valid " $(MODEL_CHECK_DIR)/ports_ff_model.txt > $(MODEL_NEGATIVE_DIR)/ports_no_inj_valid.txt
	$(call expect_model_failure,hold_shifted,$(MODEL_NEGATIVE_DIR)/hold_shifted.lib,$(MODEL_CHECK_DIR)/ports_ff_model.txt,FAIL ann_valid hold fall: model slack [0-9.]+ ps. flat [0-9.]+ ps. difference -3.00 ps)
	$(call expect_model_failure,truncated,$(MODEL_NEGATIVE_DIR)/truncated.lib,$(MODEL_CHECK_DIR)/ports_ff_model.txt,FAIL. .*the file ends inside a group)
	$(call expect_model_failure,lost_port,$(HANDOFF_DIR)/pti_ff.lib,$(MODEL_NEGATIVE_DIR)/ports_no_inj_valid.txt,FAIL inj_valid: in the model .* and not in the flat table)
	$(call expect_model_failure,slow_view,$(HANDOFF_DIR)/pti_ss.lib,$(MODEL_CHECK_DIR)/ports_ff_model.txt,inj_data +min +1024 +\+[0-9.]+)
	$(if $(MODEL_SHIFT_CASES),@$(MAKE) --no-print-directory check-shift-model-negative)
	@echo "check-timing-model-negative: PASS, the check failed on each faulty input"

# -----------------------------------------------------------------------------
# Negative cases of the shift model
# -----------------------------------------------------------------------------
SHIFT_FF_LIB   := $(HANDOFF_DIR)/pti_shift_ff.lib
SHIFT_FF_TABLE := $(MODEL_CHECK_DIR)/ports_ff_shift_model.txt
DROP_GROUP     := awk -f $(MODEL_CHECK_CASES)/drop_group.awk

.PHONY: check-shift-model-negative
check-shift-model-negative: $(SHIFT_FF_TABLE)
	@mkdir -p $(MODEL_NEGATIVE_DIR)
	@$(DROP_GROUP) -v port='scan_out[3]' -v type=rising_edge $(SHIFT_FF_LIB) > $(MODEL_NEGATIVE_DIR)/shift_no_scan_out_arc.lib
	@$(DROP_GROUP) -v port='scan_in[7]' -v type=hold_rising -v table=fall_constraint $(SHIFT_FF_LIB) \
	    > $(MODEL_NEGATIVE_DIR)/shift_no_hold_table.lib
	@awk -v port='scan_in[0]' -v type=setup_rising -v table=rise_constraint -v delta=3 \
	    -f $(MODEL_CHECK_CASES)/shift_arc.awk $(SHIFT_FF_LIB) > $(MODEL_NEGATIVE_DIR)/shift_setup_moved.lib
	@awk -v pin=scan_en -v from='scan_in[7]' -f $(MODEL_CHECK_CASES)/replace_pin.awk $(SHIFT_FF_LIB) \
	    > $(MODEL_NEGATIVE_DIR)/shift_timed_scan_en.lib
	@awk -v pin=ann_valid -v from='scan_in[7]' -f $(MODEL_CHECK_CASES)/replace_pin.awk $(SHIFT_FF_LIB) \
	    > $(MODEL_NEGATIVE_DIR)/shift_quiet_arc.lib
	@sed '/pin("scan_out\[0\]")/,/timing_type/s/timing_type : rising_edge;/timing_type rising_edge;/' $(SHIFT_FF_LIB) \
	    > $(MODEL_NEGATIVE_DIR)/shift_unparsed.lib
	$(call expect_model_failure,shift_no_scan_out_arc,$(MODEL_NEGATIVE_DIR)/shift_no_scan_out_arc.lib,$(SHIFT_FF_TABLE),FAIL scan_out\[3\] max rise: flat slack [-0-9.]+ ps. no matching arc in the model,shift)
	$(call expect_model_failure,shift_no_hold_table,$(MODEL_NEGATIVE_DIR)/shift_no_hold_table.lib,$(SHIFT_FF_TABLE),FAIL. .*scan_in\[7\]: hold_rising arc has no fall_constraint,shift)
	$(call expect_model_failure,shift_setup_moved,$(MODEL_NEGATIVE_DIR)/shift_setup_moved.lib,$(SHIFT_FF_TABLE),FAIL scan_in\[0\] setup rise: model slack [-0-9.]+ ps. flat [-0-9.]+ ps. difference -3.00 ps,shift)
	$(call expect_model_failure,shift_timed_scan_en,$(MODEL_NEGATIVE_DIR)/shift_timed_scan_en.lib,$(SHIFT_FF_TABLE),FAIL scan_en: model arcs hold_rising. setup_rising on a port that this mode leaves untimed,shift)
	$(call expect_model_failure,shift_quiet_arc,$(MODEL_NEGATIVE_DIR)/shift_quiet_arc.lib,$(SHIFT_FF_TABLE),FAIL ann_valid: model arcs hold_rising. setup_rising on a port that this mode does not time,shift)
	$(call expect_model_failure,shift_unparsed,$(MODEL_NEGATIVE_DIR)/shift_unparsed.lib,$(SHIFT_FF_TABLE),FAIL. .*'timing_type' is followed by 'rising_edge',shift)
	$(call expect_model_failure,functional_as_shift,$(HANDOFF_DIR)/pti_ff.lib,$(SHIFT_FF_TABLE),FAIL scan_in\[0\]: no setup_rising arc in the model,shift)
	@echo "check-shift-model-negative: PASS, the check failed on each faulty shift model"
