# =============================================================================
# eco_checks.mk  Start of the ECO held to the release 1.0 layout
# =============================================================================

BUILD          ?= build
LEVEL          ?= pti
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH   ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE     ?= python3

BASE_DEF       ?= $(BUILD)/$(LEVEL)/final/$(LEVEL).def
BASE_GDS       ?= $(BUILD)/$(LEVEL)/final/$(LEVEL).gds
RELEASE_DIGEST := eco/release_1_0.digest
DIGEST_BAD     := $(BUILD)/checks/digest_negative

# The kit's cell LEFs when the kit is set up, else the platform's
DIGEST_LEFS    ?= $(or $(KIT_CELL_LEFS),$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef))

DIGEST_RUN = $(PYTHON_EXE) scripts/layout_digest.py --lyt $(KLAYOUT_TECH)

.PHONY: check-digest check-digest-negative

# -----------------------------------------------------------------------------
# Release 1.0 digest
# -----------------------------------------------------------------------------
# No stage is a prerequisite, so that the check never rebuilds the layout it
# is meant to hold. The digest itself is rewritten with --out in place of
# --check.
check-digest:
	$(DIGEST_RUN) --def $(BASE_DEF) --gds $(BASE_GDS) --check $(RELEASE_DIGEST)

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------
# Each spoiled copy must fail with its own FAIL line and no other.
check-digest-negative:
	@mkdir -p $(DIGEST_BAD)
	@python3 tests/cases/eco/spoil_def.py --case move $(BASE_DEF) $(DIGEST_BAD)/moved.def
	@python3 tests/cases/eco/spoil_def.py --case master $(foreach lef,$(DIGEST_LEFS),--lef $(lef)) \
	    $(BASE_DEF) $(DIGEST_BAD)/master.def
	@python3 tests/cases/eco/spoil_def.py --case fill $(BASE_DEF) $(DIGEST_BAD)/no_fill.def
	@python3 tests/cases/eco/spoil_def.py --case truncate $(BASE_DEF) $(DIGEST_BAD)/truncated.def
	@$(PYTHON_EXE) tests/cases/eco/spoil_gds.py --layer 11/0 $(BASE_GDS) $(DIGEST_BAD)/added_shape.gds
	@for entry in "moved.def:FAIL in components (count +0)" \
	             "master.def:FAIL in components (count +0)" \
	             "no_fill.def:FAIL in components (count -1)" \
	             "truncated.def:FAIL, cannot check: .* ends before END COMPONENTS" \
	             "added_shape.gds:FAIL in base layer Active drawing 11/0"; do \
	    file=$${entry%%:*}; expected="layout_digest: $${entry#*:}"; \
	    def=$(BASE_DEF); gds=$(BASE_GDS); \
	    case $$file in *.def) def=$(DIGEST_BAD)/$$file;; *.gds) gds=$(DIGEST_BAD)/$$file;; esac; \
	    if $(DIGEST_RUN) --def $$def --gds $$gds --check $(RELEASE_DIGEST) > $(DIGEST_BAD)/$$file.log 2>&1; then \
	        echo "check-digest-negative: FAIL, $$file passed"; exit 1; \
	    elif grep -qx -- "$$expected" $(DIGEST_BAD)/$$file.log; then \
	        echo "check-digest-negative: $$file fails as expected: $$(tail -n 1 $(DIGEST_BAD)/$$file.log)"; \
	    else \
	        cat $(DIGEST_BAD)/$$file.log; echo "check-digest-negative: FAIL, $$file failed for another reason"; exit 1; \
	    fi; \
	done
	@echo "check-digest-negative: PASS, 5 spoiled copies fail the check"
