# =============================================================================
# flow.mk  Floorplan, power grid, scan and placement stages
# =============================================================================

# OpenROAD-compatible runner of the stage scripts; tools/tools.mk names the
# router that the team uses.
PNR          ?= openroad -no_init -exit
# Pinned, so that a stage gives the same layout on every run
PNR_THREADS  ?= 6

PTI_OUT      := $(BUILD)/$(LEVEL)
KIT_DIR      ?= $(BUILD)/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST_IN   ?= $(PTI_OUT)/synth/pti.v
FUNC_SDC     ?= constraints/pti_func.sdc
PICTURE_RUN  ?= openroad -no_init -exit

# Release 1.1 is a metal-only change of the release 1.0 layout, so its
# routed stage is eco, built on release 1.0's final.
RELEASE      ?= 1.1
ROUTED       := $(if $(filter 1.0,$(RELEASE)),final,eco)

FLOW_ENV := PTI_OUT=$(PTI_OUT) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
            PTI_NETLIST=$(NETLIST_IN) PTI_FUNC_SDC=$(FUNC_SDC) PNR_THREADS=$(PNR_THREADS)

FLOW_COMMON := flow/common.tcl flow/config.tcl $(KIT_DIR)/kit.tcl

.PHONY: floorplan place picture check-floorplan check-floorplan-negative grt FORCE
FORCE:

floorplan: $(PTI_OUT)/scan_swap/pti.odb
place: $(PTI_OUT)/place/pti.odb
grt: $(PTI_OUT)/grt/pti.odb
picture: $(PTI_OUT)/picture/pti.png

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the sums of the inputs and is rewritten only when they
# differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "PNR=$(PNR) PNR_THREADS=$(PNR_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script, keeps its log, and leaves no database behind a failure.
define run_stage
	@echo "=== $(1)"
	@{ $(FLOW_ENV) $(PNR) flow/$(1).tcl; echo $$? > $(@D)/exit_code; } 2>&1 | tee $(@D)/stage.log
	@code=$$(cat $(@D)/exit_code); if [ "$$code" != 0 ]; then rm -f $@; echo "$(1) failed, see $(@D)/stage.log"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
FLOORPLAN_IN   := flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST_IN)
MACROS_IN      := flow/macros.tcl $(FLOW_COMMON) $(PTI_OUT)/floorplan/pti.odb
PINS_IN        := flow/pins.tcl $(FLOW_COMMON) $(PTI_OUT)/macros/pti.odb
PDN_IN         := flow/pdn.tcl $(FLOW_COMMON) $(PTI_OUT)/pins/pti.odb
SCAN_SWAP_IN   := flow/scan_swap.tcl $(FLOW_COMMON) $(PTI_OUT)/pdn/pti.odb
GLOBAL_IN      := flow/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(PTI_OUT)/scan_swap/pti.odb
STITCH_IN      := flow/scan_stitch.tcl $(FLOW_COMMON) $(PTI_OUT)/global_place/pti.odb
SPARES_IN      := flow/spares.tcl $(FLOW_COMMON) $(PTI_OUT)/scan_stitch/pti.odb
PLACE_IN       := flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(PTI_OUT)/spares/pti.odb
GRT_IN         := flow/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(PTI_OUT)/place/pti.odb

$(PTI_OUT)/floorplan/inputs.sha256: FORCE $(FLOORPLAN_IN)
	$(call stamp,$(FLOORPLAN_IN))
$(PTI_OUT)/floorplan/pti.odb: $(PTI_OUT)/floorplan/inputs.sha256
	$(call run_stage,floorplan)

$(PTI_OUT)/macros/inputs.sha256: FORCE $(MACROS_IN)
	$(call stamp,$(MACROS_IN))
$(PTI_OUT)/macros/pti.odb: $(PTI_OUT)/macros/inputs.sha256
	$(call run_stage,macros)

$(PTI_OUT)/pins/inputs.sha256: FORCE $(PINS_IN)
	$(call stamp,$(PINS_IN))
$(PTI_OUT)/pins/pti.odb: $(PTI_OUT)/pins/inputs.sha256
	$(call run_stage,pins)

$(PTI_OUT)/pdn/inputs.sha256: FORCE $(PDN_IN)
	$(call stamp,$(PDN_IN))
$(PTI_OUT)/pdn/pti.odb: $(PTI_OUT)/pdn/inputs.sha256
	$(call run_stage,pdn)

$(PTI_OUT)/scan_swap/inputs.sha256: FORCE $(SCAN_SWAP_IN)
	$(call stamp,$(SCAN_SWAP_IN))
$(PTI_OUT)/scan_swap/pti.odb: $(PTI_OUT)/scan_swap/inputs.sha256
	$(call run_stage,scan_swap)

$(PTI_OUT)/global_place/inputs.sha256: FORCE $(GLOBAL_IN)
	$(call stamp,$(GLOBAL_IN))
$(PTI_OUT)/global_place/pti.odb: $(PTI_OUT)/global_place/inputs.sha256
	$(call run_stage,global_place)

$(PTI_OUT)/scan_stitch/inputs.sha256: FORCE $(STITCH_IN)
	$(call stamp,$(STITCH_IN))
$(PTI_OUT)/scan_stitch/pti.odb: $(PTI_OUT)/scan_stitch/inputs.sha256
	$(call run_stage,scan_stitch)

$(PTI_OUT)/spares/inputs.sha256: FORCE $(SPARES_IN)
	$(call stamp,$(SPARES_IN))
$(PTI_OUT)/spares/pti.odb: $(PTI_OUT)/spares/inputs.sha256
	$(call run_stage,spares)

$(PTI_OUT)/place/inputs.sha256: FORCE $(PLACE_IN)
	$(call stamp,$(PLACE_IN))
$(PTI_OUT)/place/pti.odb: $(PTI_OUT)/place/inputs.sha256
	$(call run_stage,place)

$(PTI_OUT)/grt/inputs.sha256: FORCE $(GRT_IN)
	$(call stamp,$(GRT_IN))
$(PTI_OUT)/grt/pti.odb: $(PTI_OUT)/grt/inputs.sha256
	$(call run_stage,global_route)

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------
# The picture is drawn by OpenROAD from the placed DEF.
PICTURE_IN := flow/picture.tcl $(PTI_OUT)/place/pti.odb

$(PTI_OUT)/picture/inputs.sha256: FORCE $(PICTURE_IN)
	$(call stamp,$(PICTURE_IN))
$(PTI_OUT)/picture/pti.png: $(PTI_OUT)/picture/inputs.sha256
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PTI_OUT=$(PTI_OUT) KIT_DIR=$(KIT_DIR) \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# Release 1.1 puts the stage-error flag, a spare flip-flop, on chain 7
ifeq ($(RELEASE),1.0)
check-floorplan: $(PTI_OUT)/place/pti.odb
	python3 scripts/check_floorplan.py --def $(PTI_OUT)/place/pti.def \
	  --floorplan-def $(PTI_OUT)/floorplan/pti.def --chains $(PTI_OUT)/scan/chains.txt \
	  --config flow/config.tcl --kit $(KIT_DIR)/kit.json
else
check-floorplan: $(PTI_OUT)/eco_patch/pti.odb
	python3 scripts/check_floorplan.py --def $(PTI_OUT)/place/pti.def \
	  --floorplan-def $(PTI_OUT)/floorplan/pti.def --chains $(PTI_OUT)/eco_patch/chains.txt \
	  --config flow/config.tcl --kit $(KIT_DIR)/kit.json \
	  --chain-spare $$(sed -n 's/^set eco_flag_flop *//p' flow/eco_config.tcl)
endif

# Three bad inputs: a spare flip-flop added to chain 0, a spare cell taken
# out of the placed DEF, and a chain list with the flag flip-flop of the ECO
# settings and one more spare flip-flop inserted into chain 3. The third is
# checked with the flag flip-flop allowed and must fail on the other spare
# alone. Passes only when the check fails on each as expected.
FLOORPLAN_BAD := $(BUILD)/checks/floorplan_negative
ECO_SETTINGS  := flow/eco_config.tcl

check-floorplan-negative: $(PTI_OUT)/place/pti.odb
	@mkdir -p $(FLOORPLAN_BAD)
	@spare=$$(grep -o -m 1 '^ *- spare_[a-z]*_[0-9]*_sdfhx1 ' $(PTI_OUT)/place/pti.def | awk '{print $$2}'); \
	test -n "$$spare" || { echo "check-floorplan-negative: FAIL, no spare flip-flop in the placed DEF"; exit 1; }; \
	{ cat $(PTI_OUT)/scan/chains.txt; echo "0 99999 $$spare"; } > $(FLOORPLAN_BAD)/chains_spare.txt; \
	sed '0,/^ *- spare_[a-z]*_[0-9]*_nand2x1 /{/^ *- spare_[a-z]*_[0-9]*_nand2x1 /d}' $(PTI_OUT)/place/pti.def \
	    > $(FLOORPLAN_BAD)/missing_spare.def; \
	allowed=$$(sed -n 's/^set eco_flag_flop *//p' $(ECO_SETTINGS)); \
	other=$$(grep -o '^ *- spare_[a-z]*_[0-9]*_sdfhx1 ' $(PTI_OUT)/place/pti.def | awk '{print $$2}' | grep -v -x -m 1 "$$allowed"); \
	test -n "$$allowed" -a -n "$$other" || { echo "check-floorplan-negative: FAIL, no eco_flag_flop in $(ECO_SETTINGS) or no other spare flip-flop"; exit 1; }; \
	python3 tests/cases/eco/insert_chain_spare.py --chains $(PTI_OUT)/scan/chains.txt --chain 3 --after 100 \
	    --spare $$allowed --spare $$other --out $(FLOORPLAN_BAD)/chains_other_spare.txt > /dev/null || exit 1; \
	for case in "chains_spare scan chains" "missing_spare spare cells" "chains_other_spare scan chains"; do \
	    set -- $$case; name=$$1; shift; check="$$*"; \
	    chains=$(PTI_OUT)/scan/chains.txt; placed=$(PTI_OUT)/place/pti.def; option=; expected="^FAIL  $$check "; \
	    [ $$name = chains_spare ] && chains=$(FLOORPLAN_BAD)/chains_spare.txt; \
	    [ $$name = missing_spare ] && placed=$(FLOORPLAN_BAD)/missing_spare.def; \
	    if [ $$name = chains_other_spare ]; then \
	        chains=$(FLOORPLAN_BAD)/chains_other_spare.txt; option="--chain-spare $$allowed"; \
	        expected="^FAIL  $$check .* 1 spare flip-flops in a chain \['$$other'\], $$allowed allowed at chain 3 position 101"; \
	    fi; \
	    if python3 scripts/check_floorplan.py --def $$placed --floorplan-def $(PTI_OUT)/floorplan/pti.def \
	            --chains $$chains --config flow/config.tcl --kit $(KIT_DIR)/kit.json $$option > $(FLOORPLAN_BAD)/$$name.log 2>&1; then \
	        echo "check-floorplan-negative: FAIL, $$name passed"; exit 1; \
	    elif grep -q "$$expected" $(FLOORPLAN_BAD)/$$name.log; then \
	        echo "check-floorplan-negative: $$name fails as expected: $$(grep "^FAIL  $$check " $(FLOORPLAN_BAD)/$$name.log)"; \
	    else \
	        cat $(FLOORPLAN_BAD)/$$name.log; echo "check-floorplan-negative: FAIL, $$name failed for another reason"; exit 1; \
	    fi; \
	done

# =============================================================================
# Clock trees, routing, GDS and hand-off views
# =============================================================================
# The later stages run on their own pinned thread count.
LATE_THREADS ?= 8
SHIFT_SDC    ?= constraints/pti_shift.sdc
LATE_ENV     := $(FLOW_ENV) PNR_THREADS=$(LATE_THREADS) PTI_SHIFT_SDC=$(SHIFT_SDC)
PYTHON_EXE   ?= python3

define late_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "PNR=$(PNR) LATE_THREADS=$(LATE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_late_stage
	@echo "=== $(1)"
	@{ $(LATE_ENV) $(PNR) flow/$(1).tcl; echo $$? > $(@D)/exit_code; } 2>&1 | tee $(@D)/stage.log
	@code=$$(cat $(@D)/exit_code); if [ "$$code" != 0 ]; then rm -f $@; echo "$(1) failed, see $(@D)/stage.log"; exit 1; fi
endef

.PHONY: cts route hold-eco final gds handoff clock-report

cts: $(PTI_OUT)/cts/pti.odb
route: $(PTI_OUT)/route/pti.odb
hold-eco: $(PTI_OUT)/hold_eco/pti.odb
final: $(PTI_OUT)/final/pti.odb

LATE_COMMON := $(FLOW_COMMON) flow/corners.tcl
CTS_IN      := flow/cts.tcl $(LATE_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/place/pti.odb

$(PTI_OUT)/cts/inputs.sha256: FORCE $(CTS_IN)
	$(call late_stamp,$(CTS_IN))
$(PTI_OUT)/cts/pti.odb: $(PTI_OUT)/cts/inputs.sha256
	$(call run_late_stage,cts)

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------
# Arrivals at every register and macro clock pin, one session a corner, then
# the skew and insertion table. CLOCK_STAGE picks the database.
CLOCK_STAGE   ?= $(ROUTED)
CLOCK_CORNERS ?= ss tt ff
CLOCK_DIR     := $(PTI_OUT)/clock/$(CLOCK_STAGE)

clock-report: $(PTI_OUT)/$(CLOCK_STAGE)/pti.odb
	@mkdir -p $(CLOCK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	    $(LATE_ENV) PTI_STAGE=$(CLOCK_STAGE) PTI_CORNER=$$corner PTI_ARRIVALS=$(CLOCK_DIR)/arrivals_$$corner.tsv \
	        $(PNR) flow/clock_report.tcl > $(CLOCK_DIR)/arrivals_$$corner.log 2>&1 \
	        || { tail -n 20 $(CLOCK_DIR)/arrivals_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_report.py --lead $$(sed -n 's/^set macro_clock_lead *//p' flow/config.tcl) \
	    $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/arrivals_$(corner).tsv) | tee $(CLOCK_DIR)/clock_report.txt

# Worst setup path of each function at the slow corner, on the routed layout
.PHONY: path-groups
path-groups: $(PTI_OUT)/$(ROUTED)/pti.odb
	@$(LATE_ENV) PTI_ROUTED=$(ROUTED) $(PNR) flow/path_groups.tcl > $(PTI_OUT)/$(ROUTED)/path_groups.log 2>&1 \
	    || { tail -n 20 $(PTI_OUT)/$(ROUTED)/path_groups.log; exit 1; }
	@cat $(PTI_OUT)/$(ROUTED)/path_groups.rpt

# -----------------------------------------------------------------------------
# Routing and final database
# -----------------------------------------------------------------------------
ROUTE_IN := flow/route.tcl $(LATE_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/cts/pti.odb

$(PTI_OUT)/route/inputs.sha256: FORCE $(ROUTE_IN)
	$(call late_stamp,$(ROUTE_IN))
$(PTI_OUT)/route/pti.odb: $(PTI_OUT)/route/inputs.sha256
	$(call run_late_stage,route)

HOLD_ECO_IN := flow/hold_eco.tcl $(LATE_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/route/pti.odb

$(PTI_OUT)/hold_eco/inputs.sha256: FORCE $(HOLD_ECO_IN)
	$(call late_stamp,$(HOLD_ECO_IN))
$(PTI_OUT)/hold_eco/pti.odb: $(PTI_OUT)/hold_eco/inputs.sha256
	$(call run_late_stage,hold_eco)

FINAL_IN := flow/finish.tcl $(LATE_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/hold_eco/pti.odb

$(PTI_OUT)/final/inputs.sha256: FORCE $(FINAL_IN)
	$(call late_stamp,$(FINAL_IN))
$(PTI_OUT)/final/pti.odb: $(PTI_OUT)/final/inputs.sha256
	$(call run_late_stage,finish)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The fakeram macros have no layout in the kit. As in the kit's own flow they
# stay empty cells, which sign-off treats as black boxes.
-include $(KIT_DIR)/kit.mk
GDS_ALLOW_EMPTY ?= fakeram.*
KLAYOUT_TECH    ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

gds: $(PTI_OUT)/$(ROUTED)/pti.gds

$(PTI_OUT)/%/pti.gds: $(PTI_OUT)/%/pti.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PTI_OUT)/$*/pti.def --lyt $(KLAYOUT_TECH) \
	    $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(KIT_CELL_GDS),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(@D)/partial.gds > $(@D)/gds.log 2>&1 || { tail -n 5 $(@D)/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@tail -n 1 $(@D)/gds.log
	mv $(@D)/partial.gds $@

# -----------------------------------------------------------------------------
# Bump feed points for the IR analysis
# -----------------------------------------------------------------------------
.PHONY: bump-sources
bump-sources: $(PTI_OUT)/$(ROUTED)/power_sources.toml

$(PTI_OUT)/%/power_sources.toml: $(PTI_OUT)/%/pti.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(PTI_OUT)/$*/pti.def > $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Abstract, netlist and constraints in one session, then parasitics and a
# timing model in one session for each corner.
HANDOFF_DIR     := $(PTI_OUT)/$(if $(filter 1.0,$(RELEASE)),handoff_1_0,handoff)
HANDOFF_CORNERS := $(shell sed -n 's/^set handoff_corners *{\(.*\)}/\1/p' flow/config.tcl)
HANDOFF_IN      := flow/handoff.tcl $(LATE_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(PTI_OUT)/$(ROUTED)/pti.odb \
                   scripts/pin_order.py

handoff: $(HANDOFF_DIR)/pti.lef $(PTI_OUT)/$(ROUTED)/pti.gds

$(HANDOFF_DIR)/inputs.sha256: FORCE $(HANDOFF_IN)
	$(call late_stamp,$(HANDOFF_IN))
$(HANDOFF_DIR)/pti.lef: $(HANDOFF_DIR)/inputs.sha256
	@for view in views $(HANDOFF_CORNERS); do \
	    $(LATE_ENV) PTI_VIEW=$$view PTI_ROUTED=$(ROUTED) PTI_HANDOFF_DIR=$(HANDOFF_DIR) \
	        $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$$view.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/$$view.log; rm -f $@; exit 1; }; \
	    grep -h "setup wns" $(HANDOFF_DIR)/$$view.log || true; \
	done
	$(PYTHON) scripts/pin_order.py --def $(PTI_OUT)/$(ROUTED)/pti.def > $(HANDOFF_DIR)/pti_pins.txt \
	    || { rm -f $@; exit 1; }
	@ls $(HANDOFF_DIR)

# The routed layout for the README, drawn from the routed DEF
.PHONY: picture-final
picture-final: $(PTI_OUT)/$(ROUTED)/pti.odb
	@mkdir -p $(PTI_OUT)/picture
	QT_QPA_PLATFORM=offscreen PTI_OUT=$(PTI_OUT) KIT_DIR=$(KIT_DIR) PICTURE_STAGE=$(ROUTED) \
	  $(PICTURE_RUN) flow/picture.tcl > $(PTI_OUT)/picture/$(ROUTED).log 2>&1 || { tail -20 $(PTI_OUT)/picture/$(ROUTED).log; exit 1; }
	@test -s $(PTI_OUT)/picture/pti_$(ROUTED).png
