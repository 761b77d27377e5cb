# =============================================================================
# path_groups.mk  Worst paths by function
# =============================================================================

PATH_GROUP_STAGE ?= place
PATH_GROUP_DIR   ?=
PLACE_SDC        ?= $(FUNC_SDC)
LIST_BELOW       ?= 0

.PHONY: path-groups path-groups-stage path-groups-tree check-placement-gate check-placement-gate-negative

# Stage, report folder, constraints, then any extra environment. The report
# reads a built database and never makes one. The stage stamps hash FUNC_SDC
# and LATE_THREADS, so a prerequisite on the database would lay the design
# out again under the report's constraints, over the released stages.
define path_groups
	@test -f $(PTI_OUT)/$(1)/pti.odb || { echo "path groups: no database $(PTI_OUT)/$(1)/pti.odb"; exit 1; }
	@mkdir -p $(2) && rm -f $(2)/path_groups.rpt $(2)/path_groups_below.rpt
	@$(LATE_ENV) PTI_STAGE=$(1) PTI_PATH_GROUPS_DIR=$(2) PTI_FUNC_SDC=$(3) PTI_LIST_BELOW=$(LIST_BELOW) $(4) \
	    $(PNR) flow/path_groups.tcl > $(2)/path_groups.log 2>&1 \
	    || { for report in $(2)/path_groups.rpt $(2)/path_groups_below.rpt; do if [ -f $$report ]; then cat $$report; echo; fi; done; \
	         grep -E "^below zero:|ERROR|Error" $(2)/path_groups.log || tail -n 20 $(2)/path_groups.log; exit 1; }
	@cat $(2)/path_groups.rpt
	@echo; cat $(2)/path_groups_below.rpt
endef

# Worst setup path of each function at the slow corner, on the routed layout
path-groups:
	$(call path_groups,$(ROUTED),$(or $(PATH_GROUP_DIR),$(PTI_OUT)/$(ROUTED)),$(FUNC_SDC))

# The same at any stage, with ideal clocks up to placement
path-groups-stage:
	$(call path_groups,$(PATH_GROUP_STAGE),$(or $(PATH_GROUP_DIR),$(PTI_OUT)/$(PATH_GROUP_STAGE)),$(FUNC_SDC))

# -----------------------------------------------------------------------------
# Placement gate
# -----------------------------------------------------------------------------
# Every group must have no negative slack at placement under PLACE_SDC, which
# for a grade models the clock tree that comes later.
GATE_DIR = $(or $(PATH_GROUP_DIR),$(PTI_OUT)/place)

check-placement-gate:
	$(call path_groups,place,$(GATE_DIR),$(PLACE_SDC),PTI_SLACK_GATE=1)
	@echo "check-placement-gate: PASS, every group at or above zero with $(PLACE_SDC)"

# The gate on constraints with the pipe_clk period cut by GATE_CUT must
# fail for slack alone. The grade's placement keeps over 100 ps, so the cut
# is 200 ps. PLACE_SDC sources FUNC_SDC, so both are copied and the
# copy of PLACE_SDC is pointed at the cut one.
GATE_BAD = $(GATE_DIR)/gate_negative
GATE_CUT ?= 200

check-placement-gate-negative:
	@test -f $(PTI_OUT)/place/pti.odb || { echo "check-placement-gate-negative: no database $(PTI_OUT)/place/pti.odb"; exit 1; }
	@rm -rf $(GATE_BAD) && mkdir -p $(GATE_BAD)
	@period=$$(sed -n 's/^create_clock -name pipe_clk -period \([0-9][0-9]*\) .*/\1/p' $(FUNC_SDC)); \
	test -n "$$period" || { echo "check-placement-gate-negative: FAIL, no pipe_clk period in $(FUNC_SDC)"; exit 1; }; \
	sed "s/^\(create_clock -name pipe_clk -period \)$$period /\1$$((period - $(GATE_CUT))) /" $(FUNC_SDC) > $(GATE_BAD)/func.sdc; \
	grep -q "^create_clock -name pipe_clk -period $$((period - $(GATE_CUT))) " $(GATE_BAD)/func.sdc \
	    || { echo "check-placement-gate-negative: FAIL, the period was not cut"; exit 1; }; \
	if [ "$(PLACE_SDC)" = "$(FUNC_SDC)" ]; then \
	    cp $(GATE_BAD)/func.sdc $(GATE_BAD)/place.sdc; \
	else \
	    sed "s|^source $(FUNC_SDC)\$$|source $(GATE_BAD)/func.sdc|" $(PLACE_SDC) > $(GATE_BAD)/place.sdc; \
	    grep -q "^source $(GATE_BAD)/func.sdc$$" $(GATE_BAD)/place.sdc \
	        || { echo "check-placement-gate-negative: FAIL, $(PLACE_SDC) does not source $(FUNC_SDC)"; exit 1; }; \
	fi; \
	echo "pipe_clk period $$period cut to $$((period - $(GATE_CUT))) ps"
	@if $(LATE_ENV) PTI_STAGE=place PTI_PATH_GROUPS_DIR=$(GATE_BAD) PTI_FUNC_SDC=$(GATE_BAD)/place.sdc PTI_SLACK_GATE=1 \
	        $(PNR) flow/path_groups.tcl > $(GATE_BAD)/path_groups.log 2>&1; then \
	    cat $(GATE_BAD)/path_groups.rpt; \
	    echo "check-placement-gate-negative: FAIL, the gate passed a period $(GATE_CUT) ps short"; exit 1; \
	elif grep -q "^ERROR: slack gate: [0-9]* groups below zero" $(GATE_BAD)/path_groups.log; then \
	    grep -E "^below zero:|^ERROR: slack gate" $(GATE_BAD)/path_groups.log; \
	    echo "check-placement-gate-negative: PASS, the gate failed on slack"; \
	else \
	    tail -n 20 $(GATE_BAD)/path_groups.log; \
	    echo "check-placement-gate-negative: FAIL, the gate failed for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Groups at placement and after the tree
# -----------------------------------------------------------------------------
# The same groups at placement under PLACE_SDC, after the clock tree and on
# the routed layout under FUNC_SDC, and a table of the worst slack of each
# group at the three stages side by side.
TREE_GROUPS_DIR = $(PTI_OUT)/path_groups

path-groups-tree:
	$(call path_groups,place,$(TREE_GROUPS_DIR)/place,$(PLACE_SDC))
	$(call path_groups,cts,$(TREE_GROUPS_DIR)/cts,$(FUNC_SDC))
	$(call path_groups,$(ROUTED),$(TREE_GROUPS_DIR)/$(ROUTED),$(FUNC_SDC))
	@printf '%-24s %10s %10s %10s\n' group place cts $(ROUTED) > $(TREE_GROUPS_DIR)/stages.rpt
	@for stage in place cts $(ROUTED); do \
	    sed -n '3,/^$$/p' $(TREE_GROUPS_DIR)/$$stage/path_groups.rpt | sed '/^$$/d' | cut -c1-34 > $(TREE_GROUPS_DIR)/$$stage.slack; \
	done; \
	paste -d '|' $(TREE_GROUPS_DIR)/place.slack $(TREE_GROUPS_DIR)/cts.slack $(TREE_GROUPS_DIR)/$(ROUTED).slack \
	    | awk -F '|' '{ name = substr($$1, 1, 24); sub(/ +$$/, "", name); \
	                   if (name != substr($$2, 1, length(name)) || name != substr($$3, 1, length(name))) { print "path-groups-tree: FAIL, groups differ: " $$0; exit 1 } \
	                   printf "%-24s %10s %10s %10s\n", name, substr($$1, 25) + 0, substr($$2, 25) + 0, substr($$3, 25) + 0 }' \
	    >> $(TREE_GROUPS_DIR)/stages.rpt || { cat $(TREE_GROUPS_DIR)/stages.rpt; exit 1; }
	@test $$(wc -l < $(TREE_GROUPS_DIR)/stages.rpt) -eq 13 || { cat $(TREE_GROUPS_DIR)/stages.rpt; echo "path-groups-tree: FAIL, not 12 groups"; exit 1; }
	@cat $(TREE_GROUPS_DIR)/stages.rpt
