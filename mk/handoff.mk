# =============================================================================
# handoff.mk  Committed hand-off views and their checks
# =============================================================================

HANDOFF_COMMITTED := handoff$(if $(filter 1.0,$(RELEASE)),/release_1_0)
HANDOFF_VIEWS     := pti.lef pti_ss.lib pti_tt.lib pti_ff.lib $(addsuffix .lib,$(addprefix pti_shift_,$(HANDOFF_SHIFT))) \
                     pti_func.sdc pti_shift.sdc pti_pins.txt
HANDOFF_CHECKS    := $(PTI_OUT)/handoff_checks
HANDOFF_CASES     := tests/cases/handoff

ABSTRACT_LEF  ?= $(HANDOFF_COMMITTED)/pti.lef
ABSTRACT_DEF  ?= $(PTI_OUT)/$(ROUTED)/pti.def
ABSTRACT_GDS  ?= $(PTI_OUT)/$(ROUTED)/pti.gds
PIN_ORDER     ?= $(HANDOFF_COMMITTED)/pti_pins.txt
NOTCH_LOG     ?= $(HANDOFF_CHECKS)/notch_top.log
DEPARSER_LEF  ?= $(HANDOFF_CASES)/deparser.lef

.PHONY: handoff-update check-abstract check-pin-order check-notch check-handoff check-handoff-negative

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
handoff-update: $(HANDOFF_DIR)/pti.lef
	@mkdir -p $(HANDOFF_COMMITTED)
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff-update: $(HANDOFF_DIR)/$$view is missing"; exit 1; }; \
	done
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_COMMITTED)/

# -----------------------------------------------------------------------------
# Abstract and pin order
# -----------------------------------------------------------------------------
check-abstract:
	@$(PYTHON_EXE) scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --gds $(ABSTRACT_GDS) \
	    --lyt "$(KLAYOUT_TECH)" --tech-lef "$(KIT_TECH_LEF)"

check-pin-order:
	@$(PYTHON_EXE) scripts/check_pin_order.py --lef $(ABSTRACT_LEF) --pins $(PIN_ORDER)

# -----------------------------------------------------------------------------
# Test top with the deparser in the notch
# -----------------------------------------------------------------------------
# The kit's technology LEF has its OVERLAP layer commented out, and without
# it the abstract's OVERLAP shapes are dropped on reading. The test top reads
# a copy with that layer enabled.
NOTCH_TECH_LEF ?= $(HANDOFF_CHECKS)/tech_overlap.lef

$(HANDOFF_CHECKS)/tech_overlap.lef: $(KIT_TECH_LEF)
	@test -f "$<" || { echo "check-notch: FAIL, no technology LEF in the kit, run make kit"; exit 1; }
	@mkdir -p $(@D)
	@sed 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)$$/\1/' $< > $@.part
	@grep -q '^  TYPE OVERLAP ;' $@.part || { rm -f $@.part; echo "check-notch: FAIL, no OVERLAP layer in $<"; exit 1; }
	@mv $@.part $@

check-notch: $(NOTCH_TECH_LEF)
	@mkdir -p $(dir $(NOTCH_LOG))
	@status=0; \
	$(LATE_ENV) PTI_TECH_LEF=$(NOTCH_TECH_LEF) PTI_ABSTRACT=$(ABSTRACT_LEF) PTI_DEPARSER_LEF=$(DEPARSER_LEF) \
	    $(PNR) flow/notch_top.tcl > $(NOTCH_LOG) 2>&1 || status=$$?; \
	sed -n '/^check-notch: /,$$p' $(NOTCH_LOG) | grep -E '^(check-notch: |  )'; \
	if [ $$status -ne 0 ] || ! grep -q '^check-notch: PASS' $(NOTCH_LOG); then \
	    grep -q '^check-notch: FAIL' $(NOTCH_LOG) || { tail -n 5 $(NOTCH_LOG); echo "check-notch: FAIL, the test top ended with exit $$status"; }; \
	    exit 1; \
	fi

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
HANDOFF_CHECK_TARGETS := check-abstract check-pin-order check-notch check-timing-model \
                         $(if $(filter 1.0,$(RELEASE)),,check-pins-kept)

# A metal-only release keeps the abstract's pins and the pin order of
# release 1.0. A release in another slot keeps the pins and their order on
# each edge, and PINS_KEPT_ORDER_ONLY leaves their positions free.
EARLIER_VIEWS        ?= handoff/release_1_0
PINS_KEPT_ORDER_ONLY ?=

.PHONY: check-pins-kept
check-pins-kept:
	@$(PYTHON) scripts/check_pins_kept.py --lef $(ABSTRACT_LEF) --pins $(PIN_ORDER) \
	    --earlier-lef $(EARLIER_VIEWS)/pti.lef --earlier-pins $(EARLIER_VIEWS)/pti_pins.txt \
	    $(if $(PINS_KEPT_ORDER_ONLY),--order-only)

# Every check runs, also after a failure
check-handoff:
	@failed=""; \
	for check in $(HANDOFF_CHECK_TARGETS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -z "$$failed" ]; then echo "check-handoff: PASS"; else echo "check-handoff: FAIL:$$failed"; exit 1; fi

# -----------------------------------------------------------------------------
# Checks on faulty inputs
# -----------------------------------------------------------------------------
# The faulty views are copies of the delivered ones under the build folder,
# spoiled by tests/cases/handoff/spoil_views.py, and the router's own
# abstract, which obstructs the whole bounding box.
HANDOFF_NEGATIVE := $(HANDOFF_CHECKS)/negative
SPOIL            := $(PYTHON_EXE) $(HANDOFF_CASES)/spoil_views.py
BOX_LEF          := $(HANDOFF_DIR)/abstract_box.lef

# $(1) make target and settings, $(2) case name, $(3) pattern that the log
# must show, so that the check failed for the fault and not for another reason
define expect_handoff_failure
	@if $(MAKE) --no-print-directory $(1) > $(HANDOFF_NEGATIVE)/$(2).log 2>&1; then \
	    tail -n 1 $(HANDOFF_NEGATIVE)/$(2).log; echo "check-handoff-negative: FAIL, the check passed on $(2)"; exit 1; \
	elif ! grep -q -E "$(3)" $(HANDOFF_NEGATIVE)/$(2).log; then \
	    tail -n 5 $(HANDOFF_NEGATIVE)/$(2).log; echo "check-handoff-negative: FAIL, $(2) failed without '$(3)'"; exit 1; \
	else \
	    echo "    $(2): $$(grep -E "$(3)" $(HANDOFF_NEGATIVE)/$(2).log | head -n 1 | sed 's/^ *//')"; \
	fi
endef

check-handoff-negative: $(NOTCH_TECH_LEF)
	@mkdir -p $(HANDOFF_NEGATIVE)
	@test -s $(BOX_LEF) || { echo "check-handoff-negative: FAIL, no $(BOX_LEF), run make handoff"; exit 1; }
	@$(SPOIL) move-pin --pin pipe_clk --dy 0.128 $(ABSTRACT_LEF) $(HANDOFF_NEGATIVE)/moved_pin.lef
	@$(SPOIL) move-pin --pin fab_clk --notch $(ABSTRACT_LEF) $(HANDOFF_NEGATIVE)/pin_in_notch.lef
	@$(SPOIL) box-layer --layer OVERLAP $(ABSTRACT_LEF) $(HANDOFF_NEGATIVE)/overlap_box.lef
	@head -c 100000 $(ABSTRACT_LEF) > $(HANDOFF_NEGATIVE)/truncated.lef
	@$(SPOIL) move-gds-pin --pin pipe_clk --dy 0.128 $(ABSTRACT_GDS) $(HANDOFF_NEGATIVE)/moved_pin.gds
	@$(SPOIL) swap-pins --edge west --first 0 --second 1 $(PIN_ORDER) $(HANDOFF_NEGATIVE)/swapped_pins.txt
	@$(SPOIL) drop-pin --edge north --position 0 $(PIN_ORDER) $(HANDOFF_NEGATIVE)/dropped_pin.txt
	$(call expect_handoff_failure,check-abstract ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/moved_pin.lef,abstract_moved_pin,pipe_clk: LEF M[0-9])
	$(call expect_handoff_failure,check-abstract ABSTRACT_GDS=$(HANDOFF_NEGATIVE)/moved_pin.gds,abstract_moved_gds_pin,pipe_clk: GDS M[0-9])
	$(call expect_handoff_failure,check-abstract ABSTRACT_LEF=$(BOX_LEF),abstract_box,OBS .* enters the notch)
	$(call expect_handoff_failure,check-abstract ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/pin_in_notch.lef,abstract_pin_in_notch,PIN fab_clk .* enters the notch)
	$(call expect_handoff_failure,check-abstract ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/overlap_box.lef,abstract_overlap_box,OVERLAP differs from the DEF)
	$(call expect_handoff_failure,check-abstract ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/truncated.lef,abstract_truncated,check-abstract: FAIL. .*ends inside a statement)
	$(call expect_handoff_failure,check-abstract ABSTRACT_GDS=$(HANDOFF_NEGATIVE)/missing.gds,abstract_no_gds,check-abstract: FAIL. cannot read)
	$(call expect_handoff_failure,check-pin-order PIN_ORDER=$(HANDOFF_NEGATIVE)/swapped_pins.txt,pin_order_swapped,west edge out of order)
	$(call expect_handoff_failure,check-pin-order PIN_ORDER=$(HANDOFF_NEGATIVE)/dropped_pin.txt,pin_order_dropped,is in the abstract only)
	$(call expect_handoff_failure,check-pin-order ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/truncated.lef,pin_order_truncated_lef,check-pin-order: FAIL. .*ends inside a statement)
	$(call expect_handoff_failure,check-notch ABSTRACT_LEF=$(BOX_LEF) NOTCH_LOG=$(HANDOFF_NEGATIVE)/notch_box_top.log,notch_box,OBS .* intersects the deparser)
	$(call expect_handoff_failure,check-notch ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/overlap_box.lef NOTCH_LOG=$(HANDOFF_NEGATIVE)/notch_overlap_top.log,notch_overlap_box,check_placement +FAIL)
	$(call expect_handoff_failure,check-notch ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/pin_in_notch.lef NOTCH_LOG=$(HANDOFF_NEGATIVE)/notch_pin_top.log,notch_pin_in_notch,PIN fab_clk .* intersects the deparser)
	$(call expect_handoff_failure,check-notch ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/missing.lef NOTCH_LOG=$(HANDOFF_NEGATIVE)/notch_missing_top.log,notch_missing_lef,check-notch: FAIL. the test top ended)
	$(call expect_handoff_failure,check-notch NOTCH_TECH_LEF=$(KIT_TECH_LEF) NOTCH_LOG=$(HANDOFF_NEGATIVE)/notch_plain_tech_top.log,notch_plain_tech,no OVERLAP shape)
	$(if $(filter 1.0,$(RELEASE))$(PINS_KEPT_ORDER_ONLY),,$(call expect_handoff_failure,check-pins-kept ABSTRACT_LEF=$(HANDOFF_NEGATIVE)/moved_pin.lef,pins_kept_moved_pin,abstract pins differ: 0 added .* 1 changed .*pipe_clk))
	$(if $(PINS_KEPT_ORDER_ONLY),$(call expect_handoff_failure,check-pins-kept PIN_ORDER=$(HANDOFF_NEGATIVE)/dropped_pin.txt,pins_kept_dropped,pin order differs from row))
	$(if $(filter 1.0,$(RELEASE)),,$(call expect_handoff_failure,check-pins-kept PIN_ORDER=$(HANDOFF_NEGATIVE)/swapped_pins.txt,pins_kept_swapped,pin order differs from row))
	@echo "check-handoff-negative: PASS, every check failed on its faulty input"
