# =============================================================================
# gate_leads.mk  Clock gate leads after the tree
# =============================================================================
# Read for releases 3.0 and 4.0. Each gate's lead over its registers in the
# tree stage at the slow corner, the figure that the placement constraints
# give the gate. The report reads a built database and never makes one.
GATE_LEADS_DIR ?= $(PTI_OUT)/cts/gate_leads

.PHONY: gate-leads
gate-leads:
	@test -f $(PTI_OUT)/cts/pti.odb || { echo "gate-leads: no database $(PTI_OUT)/cts/pti.odb"; exit 1; }
	@mkdir -p $(GATE_LEADS_DIR)
	@$(LATE_ENV) PTI_GATE_LEADS_DIR=$(GATE_LEADS_DIR) $(PNR) flow/gate_leads.tcl > $(GATE_LEADS_DIR)/gate_leads.log 2>&1 \
	    || { tail -n 20 $(GATE_LEADS_DIR)/gate_leads.log; exit 1; }
	@grep -E "^gate|u_capture|u_inject_out" $(GATE_LEADS_DIR)/gate_leads.rpt
