# =============================================================================
# eco_1_2.mk  Release 1.2 change in metal on the release 1.1 layout
# =============================================================================

ECO_1_2_CONFIG     := flow/eco_1_2_config.tcl
ECO_1_2_COMMON     := $(LATE_COMMON) $(ECO_1_2_CONFIG)
SYNTH_1_2_DIR      := $(BUILD)/$(LEVEL)/synth_1_2
ECO_1_2_BASE_CHECK ?= check-digest-1.1
ECO_1_2_DIGEST     ?= eco/release_1_1.digest

.PHONY: synth-1.2 eco-1.2

eco-1.2: $(PTI_OUT)/eco_1_2/pti.gds

# -----------------------------------------------------------------------------
# Release 1.2 netlist
# -----------------------------------------------------------------------------
# The resynthesized release 1.2 RTL, which the patched netlist must equal
synth-1.2:
	@$(MAKE) --no-print-directory synth RTL_FILES=rtl/release_1_2/files_1_2.f SYNTH_DIR=$(SYNTH_1_2_DIR)

# -----------------------------------------------------------------------------
# Release 1.2 netlist along the layout's own synthesis
# -----------------------------------------------------------------------------
# The netlist that sign-off's equiv compares with the patched layout. The
# layout carries the release 1.0 synthesis with two changes in metal, so the
# reference is that synthesis with the same two changes taken from the
# synthesis of their RTL: the next-state logic of the registers that release
# 1.1 adds or changes from the release 1.1 synthesis, then that of every
# bridge register from the release 1.2 synthesis. Against the full release
# 1.2 synthesis, whose shadow index XOR cells synthesis draws anew, equiv
# leaves the index undecided.
SYNTH_1_2_INCREMENTAL := $(BUILD)/$(LEVEL)/synth_1_2_incremental
SPLICE_CONES           = $(PYTHON) scripts/splice_cones.py $(foreach lib,$(KIT_LIBS_TT_LVT) $(KIT_LIBS_TT_SLVT) $(KIT_MACRO_LIBS),--lib $(lib))

.PHONY: synth-1.2-incremental check-splice-negative
synth-1.2-incremental:
	@$(MAKE) --no-print-directory synth synth-1.1 synth-1.2
	@$(MAKE) --no-print-directory $(SYNTH_1_2_INCREMENTAL)/pti.v

$(SYNTH_1_2_INCREMENTAL)/pti.v: scripts/splice_cones.py $(SYNTH_NETLIST) $(SYNTH_1_1_DIR)/pti.v $(SYNTH_1_2_DIR)/pti.v
	@mkdir -p $(@D)
	@$(SPLICE_CONES) --base $(SYNTH_NETLIST) --donor $(SYNTH_1_1_DIR)/pti.v --registers 'u_regs.stage_error' \
	    --prefix release_1_1_ --out $(@D)/release_1_1.v --summary $(@D)/release_1_1.txt
	@$(SPLICE_CONES) --base $(@D)/release_1_1.v --donor $(SYNTH_1_2_DIR)/pti.v --registers 'u_bridge_fab.*' \
	    --prefix release_1_2_ --out $@.part --summary $(@D)/release_1_2.txt
	mv $@.part $@

# The splice stops on a register pattern that matches nothing, and on a
# base that holds a register which the donor lacks.
SPLICE_BAD := $(BUILD)/checks/splice
check-splice-negative:
	@mkdir -p $(SPLICE_BAD)
	@for case in "no_match|$(SYNTH_NETLIST)|$(SYNTH_1_1_DIR)/pti.v|u_regs.stage_flag|no register of the donor matches u_regs.stage_flag" \
	             "donor_lacks|$(SYNTH_1_1_DIR)/pti.v|$(SYNTH_NETLIST)|u_regs.*|names registers of the base that the donor lacks: ['u_regs.stage_error']"; do \
	    name=$${case%%|*}; rest=$${case#*|}; base=$${rest%%|*}; rest=$${rest#*|}; \
	    donor=$${rest%%|*}; rest=$${rest#*|}; pattern=$${rest%%|*}; expected=$${rest#*|}; \
	    if $(SPLICE_CONES) --base $$base --donor $$donor --registers "$$pattern" --out $(SPLICE_BAD)/$$name.v \
	            --summary $(SPLICE_BAD)/$$name.txt > $(SPLICE_BAD)/$$name.log 2>&1; then \
	        echo "check-splice-negative: FAIL, $$name passed"; exit 1; \
	    elif grep -q -F "$$expected" $(SPLICE_BAD)/$$name.log; then \
	        echo "check-splice-negative: $$name fails as expected: $$expected"; \
	    else \
	        cat $(SPLICE_BAD)/$$name.log; echo "check-splice-negative: FAIL, $$name failed for another reason"; exit 1; \
	    fi; \
	done
	@echo "check-splice-negative: PASS"

# -----------------------------------------------------------------------------
# Patch, route and final database
# -----------------------------------------------------------------------------
# The change starts only from the release 1.1 layout that its committed
# digest names, every mask layer included.
ECO_1_2_PATCH_IN  := flow/eco_1_2_patch.tcl $(ECO_1_2_COMMON) $(ECO_1_2_DIGEST) $(PTI_OUT)/eco/pti.odb \
                     $(PTI_OUT)/eco_patch/chains.txt
ECO_1_2_ROUTE_IN  := flow/eco_1_2_route.tcl $(ECO_1_2_COMMON) scripts/eco_splice.py $(PTI_OUT)/eco_1_2_patch/pti.odb
ECO_1_2_FINISH_IN := flow/eco_1_2_finish.tcl $(ECO_1_2_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/eco_1_2_route/pti.def

$(PTI_OUT)/eco_1_2_patch/inputs.sha256: FORCE $(ECO_1_2_PATCH_IN)
	$(call late_stamp,$(ECO_1_2_PATCH_IN))
$(PTI_OUT)/eco_1_2_patch/pti.odb: $(PTI_OUT)/eco_1_2_patch/inputs.sha256 $(PTI_OUT)/eco/pti.gds
	@$(MAKE) --no-print-directory $(ECO_1_2_BASE_CHECK) || { rm -f $@; echo "eco-1.2: the base is not the release 1.1 layout"; exit 1; }
	$(call run_late_stage,eco_1_2_patch)

$(PTI_OUT)/eco_1_2_route/inputs.sha256: FORCE $(ECO_1_2_ROUTE_IN)
	$(call late_stamp,$(ECO_1_2_ROUTE_IN))
$(PTI_OUT)/eco_1_2_route/pti.def: $(PTI_OUT)/eco_1_2_route/inputs.sha256
	$(call run_late_stage,eco_1_2_route)
	$(PYTHON) scripts/eco_splice.py --base $(PTI_OUT)/eco/pti.def --patched $(PTI_OUT)/eco_1_2_patch/pti.def \
	    --routed $(PTI_OUT)/eco_1_2_route/scratch.def --nets $(PTI_OUT)/eco_1_2_patch/touched_nets.txt \
	    --out $@.part --summary $(PTI_OUT)/eco_1_2_route/splice.txt || { rm -f $@.part; exit 1; }
	mv $@.part $@

# The final database is written again from the spliced DEF, so its nets
# outside the patch are compared with the base once more.
$(PTI_OUT)/eco_1_2/inputs.sha256: FORCE $(ECO_1_2_FINISH_IN)
	$(call late_stamp,$(ECO_1_2_FINISH_IN))
$(PTI_OUT)/eco_1_2/pti.odb: $(PTI_OUT)/eco_1_2/inputs.sha256
	$(call run_late_stage,eco_1_2_finish)
	$(PYTHON) scripts/eco_splice.py --base $(PTI_OUT)/eco/pti.def --patched $(PTI_OUT)/eco_1_2/pti.def \
	    --routed $(PTI_OUT)/eco_1_2/pti.def --nets $(PTI_OUT)/eco_1_2_patch/touched_nets.txt \
	    --out /dev/null --summary $(PTI_OUT)/eco_1_2/change.txt || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Picture of the patch
# -----------------------------------------------------------------------------
.PHONY: picture-eco-1.2
picture-eco-1.2: $(PTI_OUT)/eco_1_2/pti.odb
	@mkdir -p $(PTI_OUT)/picture
	$(PYTHON_EXE) scripts/eco_picture.py --def $(PTI_OUT)/eco_1_2/pti.def \
	    $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef)) \
	    --spares $(PTI_OUT)/eco_1_2_patch/used_spares.txt --nets $(PTI_OUT)/eco_1_2_patch/touched_nets.txt \
	    --out $(PTI_OUT)/picture/pti_eco_1_2_region.png

# -----------------------------------------------------------------------------
# Masks that the change remakes
# -----------------------------------------------------------------------------
# Fails when a layer that the settings hold differs from release 1.1
.PHONY: eco-1.2-layers
eco-1.2-layers: $(PTI_OUT)/eco_1_2/layers.txt

$(PTI_OUT)/eco_1_2/layers.txt: $(PTI_OUT)/eco/pti.gds $(PTI_OUT)/eco_1_2/pti.gds scripts/layer_changes.py
	$(PYTHON_EXE) scripts/layer_changes.py --before $(PTI_OUT)/eco/pti.gds --after $(PTI_OUT)/eco_1_2/pti.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@.part \
	    --held "$$(sed -n 's/^set eco_held_layers *{\(.*\)}/\1/p' $(ECO_1_2_CONFIG))" || { rm -f $@.part; exit 1; }
	mv $@.part $@

# -----------------------------------------------------------------------------
# Bridge state table
# -----------------------------------------------------------------------------
# The state codes that the release 1.1 netlist decodes, read before the patch
# was designed, and those of the patched netlist. The release 1.1 netlist
# must fail against the release 1.2 table.
STATE_TABLE      = $(PYTHON) scripts/fsm_table.py $(foreach lib,$(wildcard $(KIT_DIR)/lib/tt/*.lib),--lib $(lib)) \
                   --state 'u_bridge_fab.state[0]$$_DFF_P_' 'u_bridge_fab.state[1]$$_DFF_P_' \
                   --watch 'u_bridge_fab.req$$_DFF_P_=req' --watch 'u_bridge_fab.xfer_done$$_DFF_P_=done' \
                   --watch 'u_bridge_fab.xfer_error$$_DFF_P_=error' --watch 'u_bridge_fab.req_write$$_DFFE_PP_=payload' \
                   --watch 'u_bridge_fab.xfer_rdata[0]$$_DFFE_PP_=read_data' --fix scan_mode=0
STATE_TABLE_DIR := $(BUILD)/checks/state_table

.PHONY: check-state-table
check-state-table:
	@mkdir -p $(STATE_TABLE_DIR)
	$(STATE_TABLE) --netlist $(PTI_OUT)/eco/pti.v --expect tests/cases/eco_1_2/state_table_1_1.txt \
	    --out $(STATE_TABLE_DIR)/release_1_1.txt
	$(STATE_TABLE) --netlist $(PTI_OUT)/eco_1_2/pti.v --expect tests/cases/eco_1_2/state_table_1_2.txt \
	    --out $(STATE_TABLE_DIR)/release_1_2.txt
	@if $(STATE_TABLE) --netlist $(PTI_OUT)/eco/pti.v --expect tests/cases/eco_1_2/state_table_1_2.txt \
	        > $(STATE_TABLE_DIR)/negative.log 2>&1; then \
	    echo "check-state-table: FAIL, the release 1.1 netlist passed as release 1.2"; exit 1; \
	elif grep -q "^fsm_table: FAIL, the table of" $(STATE_TABLE_DIR)/negative.log; then \
	    echo "check-state-table: PASS, and the release 1.1 netlist fails against the release 1.2 table:"; \
	    grep "^fsm_table: \(expected\|read\)" $(STATE_TABLE_DIR)/negative.log | sed 's/^/    /'; \
	else \
	    cat $(STATE_TABLE_DIR)/negative.log; echo "check-state-table: FAIL, the failure case stopped for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Failure cases of the patch stage
# -----------------------------------------------------------------------------
# Each runs the patch on the release 1.1 layout with faulty settings in a
# folder of its own, and must stop with its message.
ECO_1_2_BAD := $(BUILD)/checks/eco_1_2_negative

define expect_eco_1_2_failure
	@mkdir -p $(ECO_1_2_BAD)/$(1)
	@ln -sfn $(abspath $(PTI_OUT)/eco) $(ECO_1_2_BAD)/$(1)/eco
	@ln -sfn $(abspath $(PTI_OUT)/eco_patch) $(ECO_1_2_BAD)/$(1)/eco_patch
	@if $(LATE_ENV) PTI_OUT=$(ECO_1_2_BAD)/$(1) PTI_ECO_CASE=tests/cases/eco_1_2/$(1).tcl $(PNR) flow/eco_1_2_patch.tcl \
	        > $(ECO_1_2_BAD)/$(1).log 2>&1; then \
	    echo "check-eco-1.2-negative: FAIL, $(1) passed"; exit 1; \
	elif grep -q -E "$(2)" $(ECO_1_2_BAD)/$(1).log; then \
	    echo "check-eco-1.2-negative: $(1) stops as expected: $$(grep -E "$(2)" $(ECO_1_2_BAD)/$(1).log | head -n 1)"; \
	else \
	    tail -n 5 $(ECO_1_2_BAD)/$(1).log; echo "check-eco-1.2-negative: FAIL, $(1) stopped for another reason"; exit 1; \
	fi
endef

.PHONY: check-eco-1.2-negative
check-eco-1.2-negative: $(PTI_OUT)/eco/pti.odb
	$(call expect_eco_1_2_failure,other_group,spare_check_030_nor2x1 is not a spare of the spare_bridge group)
	$(call expect_eco_1_2_failure,spare_flop,spare_bridge_077_sdfhx1 is a flip-flop, and the patch adds none)
	$(call expect_eco_1_2_failure,used_input,spare_bridge_031_nor2x1/A is not on a tie net)
	$(call expect_eco_1_2_failure,second_driver,spare_bridge_030_nor2x1/Y would drive _21470_)
	@echo "check-eco-1.2-negative: PASS, the patch stage stops on each faulty case"

# -----------------------------------------------------------------------------
# Reset test on both netlists
# -----------------------------------------------------------------------------
.PHONY: bridge-reset-netlist-1.2 bridge-reset-netlist-1.1
bridge-reset-netlist-1.2: $(PTI_OUT)/eco_1_2/pti.odb
	@$(MAKE) --no-print-directory bridge-reset-netlist NETLIST=$(PTI_OUT)/eco_1_2/pti.v EXPECT=pass

bridge-reset-netlist-1.1: $(PTI_OUT)/eco/pti.odb
	@$(MAKE) --no-print-directory bridge-reset-netlist NETLIST=$(PTI_OUT)/eco/pti.v EXPECT=fail

# -----------------------------------------------------------------------------
# Patched netlist against the release 1.1 netlist and the 1.2 synthesis
# -----------------------------------------------------------------------------
# The pins that changed net must be exactly the patch's, and the bridge
# registers that the patch reaches must compute what the full synthesis of
# the release 1.2 RTL computes, for every value of their inputs. Sign-off's
# equiv compares the layout with the spliced netlist, so this ties the patch
# to the full synthesis too. Failure cases: a copy with one more pin moved, the release 1.1
# netlist as the patched one, and its bridge against the 1.2 synthesis.
CONE_REGISTERS := u_bridge_fab.state[0] u_bridge_fab.state[1] u_bridge_fab.req u_bridge_fab.xfer_done \
                  u_bridge_fab.xfer_error u_bridge_fab.req_write u_bridge_fab.req_addr[14] \
                  u_bridge_fab.req_wdata[0] u_bridge_fab.xfer_rdata[0]
CONE_EQUAL      = $(PYTHON) scripts/cone_equal.py $(foreach lib,$(wildcard $(KIT_DIR)/lib/tt/*.lib),--lib $(lib)) \
                  $(foreach register,$(CONE_REGISTERS),--register '$(register)') --fix scan_mode=0
NETLIST_DELTA   = $(PYTHON) scripts/netlist_delta.py --config $(ECO_1_2_CONFIG)
PATCH_BAD      := $(BUILD)/checks/patch_netlist

.PHONY: check-patch-netlist
check-patch-netlist:
	$(NETLIST_DELTA) --before $(PTI_OUT)/eco/pti.v --after $(PTI_OUT)/eco_1_2/pti.v
	$(CONE_EQUAL) --first $(PTI_OUT)/eco_1_2/pti.v --second $(SYNTH_1_2_DIR)/pti.v
	@mkdir -p $(PATCH_BAD)
	@sed '0,/_26707_ (.A(_05172_)/s//_26707_ (.A(_05173_)/' $(PTI_OUT)/eco_1_2/pti.v > $(PATCH_BAD)/moved_pin.v
	@for case in "moved_pin:$(PATCH_BAD)/moved_pin.v:_26707_/A moved from _05172_ to _05173_, which the patch does not name" \
	             "unpatched:$(PTI_OUT)/eco/pti.v:_34215_/B2 kept its net"; do \
	    name=$${case%%:*}; rest=$${case#*:}; netlist=$${rest%%:*}; expected=$${rest#*:}; \
	    if $(NETLIST_DELTA) --before $(PTI_OUT)/eco/pti.v --after $$netlist > $(PATCH_BAD)/$$name.log 2>&1; then \
	        echo "check-patch-netlist: FAIL, $$name passed"; exit 1; \
	    elif grep -q -F "$$expected" $(PATCH_BAD)/$$name.log; then \
	        echo "check-patch-netlist: $$name fails as expected: $$expected"; \
	    else \
	        cat $(PATCH_BAD)/$$name.log; echo "check-patch-netlist: FAIL, $$name failed for another reason"; exit 1; \
	    fi; \
	done
	@if $(CONE_EQUAL) --first $(PTI_OUT)/eco/pti.v --second $(SYNTH_1_2_DIR)/pti.v > $(PATCH_BAD)/release_1_1_bridge.log 2>&1; then \
	    echo "check-patch-netlist: FAIL, the release 1.1 bridge equals the 1.2 synthesis"; exit 1; \
	elif grep -q "^cone_equal: u_bridge_fab.state\[0\] differs" $(PATCH_BAD)/release_1_1_bridge.log \
	        && grep -q "^cone_equal: u_bridge_fab.state\[1\] \(differs\|reads\)" $(PATCH_BAD)/release_1_1_bridge.log; then \
	    echo "check-patch-netlist: release_1_1_bridge fails as expected:"; \
	    grep "^cone_equal: u_bridge_fab.state" $(PATCH_BAD)/release_1_1_bridge.log | cut -c1-150 | sed 's/^/    /'; \
	else \
	    cat $(PATCH_BAD)/release_1_1_bridge.log; echo "check-patch-netlist: FAIL, release_1_1_bridge failed for another reason"; exit 1; \
	fi
	@echo "check-patch-netlist: PASS"
