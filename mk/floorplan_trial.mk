# =============================================================================
# floorplan_trial.mk  Route use and reduced bump sets of a floorplan
# =============================================================================

.PHONY: route-use bump-trial

# -----------------------------------------------------------------------------
# Band and channel use
# -----------------------------------------------------------------------------
# On the trial global route of the placed layout (make grt)
route-use: $(PTI_OUT)/grt/pti.odb
	$(PYTHON) scripts/route_use.py --def $(PTI_OUT)/grt/pti.def --guide $(PTI_OUT)/grt/pti.guide \
	    --kit $(KIT_DIR)/kit.json --config flow/config.tcl | tee $(PTI_OUT)/grt/route_use.rpt

# -----------------------------------------------------------------------------
# IR drop from the bumps of a smaller outline
# -----------------------------------------------------------------------------
# Sign-off's IR check on this release's final layout, fed only from the bumps
# that an L of each BUMP_OUTLINES bounding box keeps, with the L put at the
# die's origin. Each run gets its own configuration and out folder, built
# from the release's own with its feed points swapped and its views left out.
BUMP_OUTLINES ?= 238.464x200.880 224.640x199.800
BUMP_DIR      := $(BUILD)/bump_trial
BUMP_THREADS  ?= 3

bump-trial: $(PTI_OUT)/$(ROUTED)/pti.odb
	@mkdir -p $(BUMP_DIR)
	@for outline in $(BUMP_OUTLINES); do \
	    width=$${outline%x*}; height=$${outline#*x}; \
	    $(PYTHON) scripts/bump_sources.py --def $(PTI_OUT)/$(ROUTED)/pti.def --outline $$width $$height \
	        > $(BUMP_DIR)/sources_$$outline.toml || exit 1; \
	    sed -e "s#\"signoff/pti[_0-9]*power.toml\"#\"$(BUMP_DIR)/sources_$$outline.toml\"#" \
	        -e '/^\[\[rebuilt\]\]/,/^$$/d' $(SIGNOFF_CONFIG) > $(BUMP_DIR)/ir_$$outline.toml; \
	    grep -q "$(BUMP_DIR)/sources_$$outline.toml" $(BUMP_DIR)/ir_$$outline.toml \
	        || { echo "bump-trial: FAIL, no power file to swap in $(SIGNOFF_CONFIG)"; exit 1; }; \
	done
	@for outline in $(BUMP_OUTLINES); do \
	    signoff run $(BUMP_DIR)/ir_$$outline.toml --only ir --out $(BUMP_DIR)/out_$$outline -j $(BUMP_THREADS) \
	        > $(BUMP_DIR)/ir_$$outline.log 2>&1 & \
	done; wait
	@for outline in $(BUMP_OUTLINES); do \
	    echo "== $$outline: $$(sed -n 4p $(BUMP_DIR)/sources_$$outline.toml | sed 's/^# //')"; \
	    grep -E "^(PASS|FAIL|N/A) +ir" $(BUMP_DIR)/ir_$$outline.log || { echo "bump-trial: FAIL, no ir line for $$outline"; exit 1; }; \
	    $(PYTHON) -c 'import json, sys; [print("    " + item["name"] + "  " + item["text"]) for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]]' \
	        $(BUMP_DIR)/out_$$outline/report.json || exit 1; \
	done
