# =============================================================================
# eco_checks.mk  Digests of the release 1.0 and 1.1 layouts
# =============================================================================

BUILD          ?= build
LEVEL          ?= pti
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH   ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_MAP    ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
PYTHON_EXE     ?= python3

BASE_DEF       ?= $(BUILD)/$(LEVEL)/final/$(LEVEL).def
BASE_GDS       ?= $(BUILD)/$(LEVEL)/final/$(LEVEL).gds
RELEASE_DIGEST := eco/release_1_0.digest
DIGEST_BAD     := $(BUILD)/checks/digest_negative

ECO_DEF            ?= $(BUILD)/$(LEVEL)/eco/$(LEVEL).def
ECO_GDS            ?= $(BUILD)/$(LEVEL)/eco/$(LEVEL).gds
RELEASE_1_1_DIGEST := eco/release_1_1.digest
DIGEST_1_1_BAD     := $(BUILD)/checks/digest_1_1_negative

# The kit's cell LEFs when the kit is set up, else the platform's
DIGEST_LEFS    ?= $(or $(KIT_CELL_LEFS),$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef))

DIGEST_RUN = $(PYTHON_EXE) scripts/layout_digest.py --lyt $(KLAYOUT_TECH)

.PHONY: check-digest check-digest-negative check-digest-1.1 check-digest-1.1-negative \
        eco-1.2-masks check-eco-1.2-masks

# -----------------------------------------------------------------------------
# Release 1.0 digest
# -----------------------------------------------------------------------------
# No stage is a prerequisite, so that the check never rebuilds the layout it
# is meant to hold. The digest itself is rewritten with --out in place of
# --check.
check-digest:
	$(DIGEST_RUN) --def $(BASE_DEF) --gds $(BASE_GDS) --check $(RELEASE_DIGEST)

# -----------------------------------------------------------------------------
# Release 1.1 digest
# -----------------------------------------------------------------------------
# Every layer of the GDS, so that the patch wiring on M2 to M6 is held too.
# The digest was written with --out $(RELEASE_1_1_DIGEST) --layers all
# --release 1.1, and --check reads the layer set from its [layout] section.
check-digest-1.1:
	$(DIGEST_RUN) --def $(ECO_DEF) --gds $(ECO_GDS) --check $(RELEASE_1_1_DIGEST)

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------
# Runs the check against the digest $(2) on each spoiled copy in $(5), with
# the other file of the pair read from $(3) or $(4). Passes only when each
# copy fails and its sole FAIL line is the expected one.
# Arguments: target, digest, DEF, GDS, folder, cases as "file:line".
define expect_digest_failures
	@for entry in $(6); do \
	    file=$${entry%%:*}; expected="layout_digest: $${entry#*:}"; \
	    def=$(3); gds=$(4); \
	    case $$file in *.def) def=$(5)/$$file;; *.gds) gds=$(5)/$$file;; esac; \
	    if $(DIGEST_RUN) --def $$def --gds $$gds --check $(2) > $(5)/$$file.log 2>&1; then \
	        echo "$(1): FAIL, $$file passed"; exit 1; \
	    fi; \
	    grep '^layout_digest: FAIL' $(5)/$$file.log > $(5)/$$file.fail; \
	    if [ "$$(wc -l < $(5)/$$file.fail)" = 1 ] && grep -qx -- "$$expected" $(5)/$$file.fail; then \
	        echo "$(1): $$file fails as expected: $$(cat $(5)/$$file.fail)"; \
	    else \
	        cat $(5)/$$file.log; echo "$(1): FAIL, $$file failed with other lines than '$$expected'"; exit 1; \
	    fi; \
	done
endef

DIGEST_1_0_CASES := "moved.def:FAIL in components (count +0)" \
                    "master.def:FAIL in components (count +0)" \
                    "no_fill.def:FAIL in components (count -1)" \
                    "truncated.def:FAIL, cannot check: .* ends before END COMPONENTS" \
                    "added_shape.gds:FAIL in base layer Active drawing 11/0"

check-digest-negative:
	@mkdir -p $(DIGEST_BAD)
	@python3 tests/cases/eco/spoil_def.py --case move $(BASE_DEF) $(DIGEST_BAD)/moved.def
	@python3 tests/cases/eco/spoil_def.py --case master $(foreach lef,$(DIGEST_LEFS),--lef $(lef)) \
	    $(BASE_DEF) $(DIGEST_BAD)/master.def
	@python3 tests/cases/eco/spoil_def.py --case fill $(BASE_DEF) $(DIGEST_BAD)/no_fill.def
	@python3 tests/cases/eco/spoil_def.py --case truncate $(BASE_DEF) $(DIGEST_BAD)/truncated.def
	@$(PYTHON_EXE) tests/cases/eco/spoil_gds.py --layer 11/0 $(BASE_GDS) $(DIGEST_BAD)/added_shape.gds
	$(call expect_digest_failures,check-digest-negative,$(RELEASE_DIGEST),$(BASE_DEF),$(BASE_GDS),$(DIGEST_BAD),$(DIGEST_1_0_CASES))
	@echo "check-digest-negative: PASS, 5 spoiled copies fail the check"

# The moved wire is the longest M3 or M4 wire of a patch net in the release
# 1.1 DEF, shifted by one track of its layer. The removed via leaves its
# metal in place, so the cut layer alone changes. 200/0 is a layer that the
# layer map does not name.
PATCH_NET        ?= eco_stage_error_set_n
DIGEST_1_1_CASES := "moved_wire.gds:FAIL in mask layer M4 drawing 40/0" \
                    "removed_via.gds:FAIL in mask layer V3 drawing 35/0" \
                    "added_metal.gds:FAIL in mask layer M7 drawing 70/0" \
                    "added_unmapped.gds:FAIL in mask layer - unmapped 200/0 (new)" \
                    "moved.def:FAIL in components (count +0)" \
                    "master.def:FAIL in components (count +0)" \
                    "no_fill.def:FAIL in components (count -1)" \
                    "truncated.def:FAIL, cannot check: .* ends before END COMPONENTS"

check-digest-1.1-negative:
	@rm -rf $(DIGEST_1_1_BAD) && mkdir -p $(DIGEST_1_1_BAD)
	@$(PYTHON_EXE) tests/cases/eco/spoil_gds.py --case move-wire --def $(ECO_DEF) --lyp $(KLAYOUT_MAP) \
	    --net $(PATCH_NET) --wire-layers "M3 M4" $(ECO_GDS) $(DIGEST_1_1_BAD)/moved_wire.gds
	@$(PYTHON_EXE) tests/cases/eco/spoil_gds.py --case remove-via --def $(ECO_DEF) --lyp $(KLAYOUT_MAP) \
	    --net $(PATCH_NET) --via VIA34 $(ECO_GDS) $(DIGEST_1_1_BAD)/removed_via.gds
	@$(PYTHON_EXE) tests/cases/eco/spoil_gds.py --layer 70/0 $(ECO_GDS) $(DIGEST_1_1_BAD)/added_metal.gds
	@$(PYTHON_EXE) tests/cases/eco/spoil_gds.py --layer 200/0 $(ECO_GDS) $(DIGEST_1_1_BAD)/added_unmapped.gds
	@python3 tests/cases/eco/spoil_def.py --case move $(ECO_DEF) $(DIGEST_1_1_BAD)/moved.def
	@python3 tests/cases/eco/spoil_def.py --case master $(foreach lef,$(DIGEST_LEFS),--lef $(lef)) \
	    $(ECO_DEF) $(DIGEST_1_1_BAD)/master.def
	@python3 tests/cases/eco/spoil_def.py --case fill $(ECO_DEF) $(DIGEST_1_1_BAD)/no_fill.def
	@python3 tests/cases/eco/spoil_def.py --case truncate $(ECO_DEF) $(DIGEST_1_1_BAD)/truncated.def
	$(call expect_digest_failures,check-digest-1.1-negative,$(RELEASE_1_1_DIGEST),$(ECO_DEF),$(ECO_GDS),$(DIGEST_1_1_BAD),$(DIGEST_1_1_CASES))
	@echo "check-digest-1.1-negative: PASS, 8 spoiled copies fail the check"

# -----------------------------------------------------------------------------
# Masks remade against release 1.1
# -----------------------------------------------------------------------------
# Lists every layer of a later layout, by default the release 1.2 stage,
# that differs from the release 1.1 digest, with the table in MASKS_REPORT.
# Like the digest checks it has no stage as a prerequisite. Layers that
# differ do not fail the target. A layer that cannot be compared does.
MASKS_DEF    ?= $(BUILD)/$(LEVEL)/eco_1_2/$(LEVEL).def
MASKS_GDS    ?= $(BUILD)/$(LEVEL)/eco_1_2/$(LEVEL).gds
MASKS_REPORT ?= $(BUILD)/checks/masks_1_2/layers.txt

eco-1.2-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(DIGEST_RUN) --def $(MASKS_DEF) --gds $(MASKS_GDS) --remade $(RELEASE_1_1_DIGEST) --report $(MASKS_REPORT)

# The release 1.0 layout must show the ten layers that release 1.1 remade.
# The release 1.0 digest, of the base layers alone, and a copy of the 1.1
# digest without the M4 label row must each stop the comparison.
MASKS_BAD         := $(BUILD)/checks/masks_1_2_negative
MASKS_OF_1_0      := M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, \
                     M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0
MASKS_RUN          = $(DIGEST_RUN) --def $(BASE_DEF) --gds $(BASE_GDS)

check-eco-1.2-masks:
	@rm -rf $(MASKS_BAD) && mkdir -p $(MASKS_BAD)
	@$(MAKE) --no-print-directory eco-1.2-masks MASKS_DEF=$(BASE_DEF) MASKS_GDS=$(BASE_GDS) \
	    MASKS_REPORT=$(MASKS_BAD)/release_1_0.txt > $(MASKS_BAD)/release_1_0.log 2>&1 \
	    || { cat $(MASKS_BAD)/release_1_0.log; echo "check-eco-1.2-masks: FAIL, release 1.0 was not compared"; exit 1; }
	@grep -qx -- "layout_digest: 10 of 109 layers differ from $(RELEASE_1_1_DIGEST), masks remade: $(strip $(MASKS_OF_1_0))" \
	    $(MASKS_BAD)/release_1_0.log \
	    || { cat $(MASKS_BAD)/release_1_0.log; echo "check-eco-1.2-masks: FAIL, release 1.0 lists other layers"; exit 1; }
	@echo "check-eco-1.2-masks: release 1.0 lists as expected: $$(tail -n 1 $(MASKS_BAD)/release_1_0.log)"

	@sed '/^M4  *label  *40\/2 /d' $(RELEASE_1_1_DIGEST) > $(MASKS_BAD)/no_m4_label.digest
	@for entry in "$(RELEASE_DIGEST):holds the base layers alone" \
	              "$(MASKS_BAD)/no_m4_label.digest:layer M4 label 40/2 of the layer map has no row in"; do \
	    digest=$${entry%%:*}; expected="layout_digest: FAIL, cannot compare: .*$${entry#*:}"; \
	    if $(MASKS_RUN) --remade $$digest > $(MASKS_BAD)/$$(basename $$digest).log 2>&1; then \
	        echo "check-eco-1.2-masks: FAIL, the comparison with $$digest passed"; exit 1; \
	    elif grep -q -- "^$$expected" $(MASKS_BAD)/$$(basename $$digest).log; then \
	        echo "check-eco-1.2-masks: $$digest stops as expected: $$(grep FAIL $(MASKS_BAD)/$$(basename $$digest).log)"; \
	    else \
	        cat $(MASKS_BAD)/$$(basename $$digest).log; echo "check-eco-1.2-masks: FAIL, $$digest stopped for another reason"; exit 1; \
	    fi; \
	done
	@echo "check-eco-1.2-masks: PASS, the remade layers are listed and a layer that cannot be compared fails"
