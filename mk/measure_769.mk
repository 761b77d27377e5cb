# =============================================================================
# measure_769.mk  Release 3.0's layout at 769 ps
# =============================================================================
# Read for RELEASE=3.0. Release 3.0's layout, as its own release run builds
# it, timed and powered at the 1.3 GHz grade's period before any change.
# Placement is timed with release 2.1's placement constraints sourcing the
# grade's function constraints, since the grade's own placement constraints
# name gates that release 3.0 does not have. The sign-off copy takes the
# grade's limits, design file and function constraints and leaves out the
# views.
RELEASE_3_0_OUT ?= $(PTI_OUT)
MEASURE_3_0_DIR ?= $(BUILD)/measure_769
MEASURE_THREADS ?= 4

.PHONY: measure-3.0-groups measure-3.0-power

measure-3.0-groups:
	@for stage in place cts final; do test -f $(RELEASE_3_0_OUT)/$$stage/pti.odb \
	    || { echo "$@: no release 3.0 database $(RELEASE_3_0_OUT)/$$stage/pti.odb (make final RELEASE=3.0)"; exit 1; }; done
	@mkdir -p $(MEASURE_3_0_DIR)
	@sed 's#^source constraints/pti_1200_func.sdc$$#source constraints/pti_4_0_func.sdc#' constraints/pti_2_1_place.sdc \
	    > $(MEASURE_3_0_DIR)/place_769.sdc
	@grep -qx 'source constraints/pti_4_0_func.sdc' $(MEASURE_3_0_DIR)/place_769.sdc \
	    || { echo "$@: constraints/pti_2_1_place.sdc does not source constraints/pti_1200_func.sdc"; exit 1; }
	@for run in "place constraints/pti_2_1_place.sdc 833" "place $(MEASURE_3_0_DIR)/place_769.sdc 769" \
	            "cts constraints/pti_1200_func.sdc 833" "cts constraints/pti_4_0_func.sdc 769" \
	            "final constraints/pti_1200_func.sdc 833" "final constraints/pti_4_0_func.sdc 769"; do \
	    set -- $$run; folder=$(MEASURE_3_0_DIR)/$$1_$$3; mkdir -p $$folder; \
	    PTI_OUT=$(RELEASE_3_0_OUT) KIT_DIR=$(RELEASE_3_0_OUT)/settings PLATFORM_DIR=$(PLATFORM_DIR) \
	        PTI_NETLIST=$(RELEASE_3_0_OUT)/synth/pti.v PTI_SHIFT_SDC=$(SHIFT_SDC) PNR_THREADS=2 \
	        PTI_STAGE=$$1 PTI_PATH_GROUPS_DIR=$$folder PTI_FUNC_SDC=$$2 PTI_LIST_BELOW=1 \
	        $(PNR) flow/path_groups.tcl > $$folder/path_groups.log 2>&1 & \
	done; wait; \
	for run in place_833 place_769 cts_833 cts_769 final_833 final_769; do \
	    test -s $(MEASURE_3_0_DIR)/$$run/path_groups_below.rpt || { echo "$@: no report for $$run"; tail $(MEASURE_3_0_DIR)/$$run/path_groups.log; exit 1; }; \
	    echo "== release 3.0, $$run"; cat $(MEASURE_3_0_DIR)/$$run/path_groups.rpt; echo; cat $(MEASURE_3_0_DIR)/$$run/path_groups_below.rpt; echo; \
	done

measure-3.0-power:
	@test -f $(RELEASE_3_0_OUT)/final/pti.def || { echo "$@: no release 3.0 layout $(RELEASE_3_0_OUT)/final/pti.def"; exit 1; }
	@mkdir -p $(MEASURE_3_0_DIR)
	@sed -e 's#"period_ns": 0.833#"period_ns": 0.769#' -e 's#"target_ns": 0.833#"target_ns": 0.769#' \
	     -e 's#+fab_period_ns=0.833#+fab_period_ns=0.769#' -e 's#constraints/pti_1200_func.sdc#constraints/pti_4_0_func.sdc#' \
	     design_2_1.json > $(MEASURE_3_0_DIR)/design_3_0_at_769.json
	@test "$$(grep -c '0\.769' $(MEASURE_3_0_DIR)/design_3_0_at_769.json)" = 3 || { echo "$@: the design file took no period"; exit 1; }
	@sed -e 's#signoff/pti_3_0.limits.toml#signoff/pti_4_0.limits.toml#' \
	     -e 's#^design  = "design_2_1.json"#design  = "$(MEASURE_3_0_DIR)/design_3_0_at_769.json"#' \
	     -e 's#build/release_3_0/pti/#$(RELEASE_3_0_OUT)/#' -e 's#constraints/pti_1200_func.sdc#constraints/pti_4_0_func.sdc#' \
	     -e '/^\[\[rebuilt\]\]/,/^$$/d' signoff/pti_3_0.toml > $(MEASURE_3_0_DIR)/power_3_0_at_769.toml
	@grep -q 'pti_4_0.limits.toml' $(MEASURE_3_0_DIR)/power_3_0_at_769.toml && ! grep -q rebuilt $(MEASURE_3_0_DIR)/power_3_0_at_769.toml \
	    || { echo "$@: the sign-off copy was not made"; exit 1; }
	signoff run $(MEASURE_3_0_DIR)/power_3_0_at_769.toml --only power,ir --out $(MEASURE_3_0_DIR)/signoff \
	    -j $(MEASURE_THREADS) > $(MEASURE_3_0_DIR)/signoff.log 2>&1 || { tail -n 20 $(MEASURE_3_0_DIR)/signoff.log; exit 1; }
	@grep -E "^(PASS|FAIL) +(power|ir) |^figures" $(MEASURE_3_0_DIR)/signoff.log
	@$(PYTHON) -c 'import json, sys; [print("    " + check + "  " + item["name"] + "  " + item["text"]) for check in ("power", "ir") for item in json.load(open(sys.argv[1]))["checks"][check]["items"]]' \
	    $(MEASURE_3_0_DIR)/signoff/report.json
	@echo "== cells that a placed netlist lacks, at 769 ps"
	@$(PYTHON) scripts/layout_cell_power.py $(MEASURE_3_0_DIR)/signoff/power/instances.tsv
