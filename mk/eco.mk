# =============================================================================
# eco.mk  Release 1.1 change in metal on the release 1.0 layout
# =============================================================================

ECO_CONFIG    := flow/eco_config.tcl
ECO_FLAG_FLOP := $(shell sed -n 's/^set eco_flag_flop *//p' $(ECO_CONFIG))
SYNTH_1_1_DIR := $(BUILD)/$(LEVEL)/synth_1_1
ECO_COMMON    := $(LATE_COMMON) $(ECO_CONFIG)

.PHONY: eco synth-1.1

eco: $(PTI_OUT)/eco/pti.gds

# -----------------------------------------------------------------------------
# Release 1.1 netlist
# -----------------------------------------------------------------------------
# The resynthesized release 1.1 RTL, which the patched netlist must equal.
# The sub-make's own synthesis rule writes the netlist, so no rule here may
# name that file.
synth-1.1:
	@$(MAKE) --no-print-directory synth RTL_FILES=rtl/files_1_1.f SYNTH_DIR=$(SYNTH_1_1_DIR)

# -----------------------------------------------------------------------------
# Patch, route and final database
# -----------------------------------------------------------------------------
# The change starts only from the release 1.0 layout that the committed
# digest names (check-digest).
ECO_PATCH_IN  := flow/eco_patch.tcl $(ECO_COMMON) eco/release_1_0.digest $(PTI_OUT)/final/pti.odb $(PTI_OUT)/scan/chains.txt
ECO_ROUTE_IN  := flow/eco_route.tcl $(ECO_COMMON) scripts/eco_splice.py $(PTI_OUT)/eco_patch/pti.odb
ECO_FINISH_IN := flow/eco_finish.tcl $(ECO_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/eco_route/pti.def

$(PTI_OUT)/eco_patch/inputs.sha256: FORCE $(ECO_PATCH_IN)
	$(call late_stamp,$(ECO_PATCH_IN))
$(PTI_OUT)/eco_patch/pti.odb: $(PTI_OUT)/eco_patch/inputs.sha256 $(PTI_OUT)/final/pti.gds
	@$(MAKE) --no-print-directory check-digest || { rm -f $@; echo "eco: the base is not the release 1.0 layout"; exit 1; }
	$(call run_late_stage,eco_patch)

$(PTI_OUT)/eco_route/inputs.sha256: FORCE $(ECO_ROUTE_IN)
	$(call late_stamp,$(ECO_ROUTE_IN))
$(PTI_OUT)/eco_route/pti.def: $(PTI_OUT)/eco_route/inputs.sha256
	$(call run_late_stage,eco_route)
	$(PYTHON) scripts/eco_splice.py --base $(PTI_OUT)/final/pti.def --patched $(PTI_OUT)/eco_patch/pti.def \
	    --routed $(PTI_OUT)/eco_route/scratch.def --nets $(PTI_OUT)/eco_patch/touched_nets.txt \
	    --out $@.part --summary $(PTI_OUT)/eco_route/splice.txt || { rm -f $@.part; exit 1; }
	mv $@.part $@

# The final database is written again from the spliced DEF, so its nets
# outside the patch are compared with the base once more.
$(PTI_OUT)/eco/inputs.sha256: FORCE $(ECO_FINISH_IN)
	$(call late_stamp,$(ECO_FINISH_IN))
$(PTI_OUT)/eco/pti.odb: $(PTI_OUT)/eco/inputs.sha256
	$(call run_late_stage,eco_finish)
	$(PYTHON) scripts/eco_splice.py --base $(PTI_OUT)/final/pti.def --patched $(PTI_OUT)/eco/pti.def \
	    --routed $(PTI_OUT)/eco/pti.def --nets $(PTI_OUT)/eco_patch/touched_nets.txt \
	    --out /dev/null --summary $(PTI_OUT)/eco/change.txt || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Picture of the patch
# -----------------------------------------------------------------------------
.PHONY: picture-eco
picture-eco: $(PTI_OUT)/eco/pti.odb
	@mkdir -p $(PTI_OUT)/picture
	$(PYTHON_EXE) scripts/eco_picture.py --def $(PTI_OUT)/eco/pti.def \
	    $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef)) \
	    --spares $(PTI_OUT)/eco_patch/used_spares.txt --nets $(PTI_OUT)/eco_patch/touched_nets.txt \
	    --out $(PTI_OUT)/picture/pti_eco_region.png

# -----------------------------------------------------------------------------
# Failure cases of the patch stage
# -----------------------------------------------------------------------------
# Each runs the patch on the release 1.0 layout with faulty settings in a
# folder of its own, and must stop with its message.
ECO_BAD := $(BUILD)/checks/eco_negative

define expect_eco_failure
	@mkdir -p $(ECO_BAD)/$(1)
	@ln -sfn $(abspath $(PTI_OUT)/final) $(ECO_BAD)/$(1)/final
	@ln -sfn $(abspath $(PTI_OUT)/scan) $(ECO_BAD)/$(1)/scan
	@if $(LATE_ENV) PTI_OUT=$(ECO_BAD)/$(1) PTI_ECO_CASE=tests/cases/eco/$(1).tcl $(PNR) flow/eco_patch.tcl \
	        > $(ECO_BAD)/$(1).log 2>&1; then \
	    echo "check-eco-negative: FAIL, $(1) passed"; exit 1; \
	elif grep -q -E "$(2)" $(ECO_BAD)/$(1).log; then \
	    echo "check-eco-negative: $(1) stops as expected: $$(grep -E "$(2)" $(ECO_BAD)/$(1).log | head -n 1)"; \
	else \
	    tail -n 5 $(ECO_BAD)/$(1).log; echo "check-eco-negative: FAIL, $(1) stopped for another reason"; exit 1; \
	fi
endef

.PHONY: check-eco-negative
check-eco-negative: $(PTI_OUT)/final/pti.odb
	$(call expect_eco_failure,fab_flag,spare_bridge_077_sdfhx1 is clocked from 'fab_clk', not from pipe_clk)
	$(call expect_eco_failure,used_input,spare_check_029_nor2x1/A is not on a tie net)
	$(call expect_eco_failure,second_driver,spare_check_030_nor2x1/Y would drive _13639_)
	@echo "check-eco-negative: PASS, the patch stage stops on each faulty case"

# -----------------------------------------------------------------------------
# Masks that the change remakes
# -----------------------------------------------------------------------------
# Fails when a layer that the settings hold differs from release 1.0
.PHONY: eco-layers
eco-layers: $(PTI_OUT)/eco/layers.txt

$(PTI_OUT)/eco/layers.txt: $(PTI_OUT)/final/pti.gds $(PTI_OUT)/eco/pti.gds scripts/layer_changes.py
	$(PYTHON_EXE) scripts/layer_changes.py --before $(PTI_OUT)/final/pti.gds --after $(PTI_OUT)/eco/pti.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@.part \
	    --held "$$(sed -n 's/^set eco_held_layers *{\(.*\)}/\1/p' $(ECO_CONFIG))" || { rm -f $@.part; exit 1; }
	mv $@.part $@
