# =============================================================================
# release_1_2_equiv.mk  Release 1.2 RTL against release 1.1 and 2.0
# =============================================================================

PYTHON                ?= python3
RELEASE_1_2_RTL       ?= rtl/release_1_2/files_1_2.f
RELEASE_1_2_REFERENCE ?= rtl/files_1_1.f
RELEASE_1_2_BRIDGE    ?= rtl/release_1_2/pti_bridge_fab.sv
RELEASE_2_0_BRIDGE    ?= rtl/grade_1200/pti_bridge_fab.sv

.PHONY: equiv-1.2 equiv-1.2-negative

# -----------------------------------------------------------------------------
# Proof runs
# -----------------------------------------------------------------------------
# One eqy job runs one solver process, so EQUIV_1_2_THREADS bounds the threads
EQUIV_1_2_DIR         ?= $(BUILD)/equiv_1_2
EQUIV_1_2_THREADS     ?= 3
EQUIV_1_2_TIMEOUT     ?= 900
EQUIV_1_2_DIFFERENCES ?= formal/release_1_2/differences.txt

# Arguments: proof file, reference design, release 1.2 design, run folder.
# The exit code of eqy is kept for the verdict, which reads the run folder.
define equiv_1_2_run
	@rm -rf $(4) && mkdir -p $(4)
	@sed -e 's#@REFERENCE@#$(2)#' -e 's#@RELEASE@#$(3)#' $(1) > $(4)/proof.eqy
	@echo "equivalence: $(2) against $(3), log $(4)/eqy.log"
	@start=$$(date +%s); \
	timeout $(EQUIV_1_2_TIMEOUT) eqy -j $(EQUIV_1_2_THREADS) -d $(4)/work $(4)/proof.eqy > $(4)/eqy.log 2>&1; \
	echo $$? > $(4)/eqy.exit; \
	echo "    eqy exit $$(cat $(4)/eqy.exit) after $$(( $$(date +%s) - start )) s"
endef

# Arguments: run folder, target name, name of the compared design
equiv_1_2_top_result    = $(PYTHON) formal/release_1_2/equiv_result.py --work $(1)/work \
                          --eqy-exit $$(cat $(1)/eqy.exit) --top pti_top --target $(2) \
                          --labels "release 1.1" "$(or $(3),release 1.2)"
equiv_1_2_bridge_result = $(PYTHON) formal/release_1_2/equiv_result.py --work $(1)/work \
                          --eqy-exit $$(cat $(1)/eqy.exit) --top pti_bridge_fab --target $(2) \
                          --labels "release 2.0" "$(or $(3),release 1.2)"

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# The block against release 1.1, with the bridge state as the one listed
# difference, then the bridge alone against the release 2.0 bridge, where
# every register and output must be proved
equiv-1.2: equiv-grade-tools
	$(call equiv_1_2_run,formal/release_1_2/release_1_2.eqy,$(RELEASE_1_2_REFERENCE),$(RELEASE_1_2_RTL),$(EQUIV_1_2_DIR)/release)
	@$(call equiv_1_2_top_result,$(EQUIV_1_2_DIR)/release,equiv-1.2) --differences $(EQUIV_1_2_DIFFERENCES)
	$(call equiv_1_2_run,formal/release_1_2/bridge.eqy,$(RELEASE_2_0_BRIDGE),$(RELEASE_1_2_BRIDGE),$(EQUIV_1_2_DIR)/bridge)
	@$(call equiv_1_2_bridge_result,$(EQUIV_1_2_DIR)/bridge,equiv-1.2)

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------
# Copy of the release 1.2 RTL in which the TESTS count resets to 3 instead of
# 1, one bit of the register map. The count register must fail in bit 1
# alone beside the listed difference, and the same run judged with the list
# alone must fail on that register.
EQUIV_1_2_NEGATIVE  := $(EQUIV_1_2_DIR)/negative
NEGATIVE_REGS       := $(EQUIV_1_2_NEGATIVE)/rtl/pti_regs.sv
NEGATIVE_REGS_POINT := u_regs.test_count_reg.D

# Release 1.1 judged with the list, which must then fail as a difference that
# no longer exists
EQUIV_1_2_STALE     := $(EQUIV_1_2_DIR)/stale_list

# Copy of the release 1.2 bridge in which SETTLE goes back to IDLE (code 0)
# instead of on to PENDING (code 1)
EQUIV_1_2_BRIDGE_NEGATIVE := $(EQUIV_1_2_DIR)/bridge_negative
NEGATIVE_BRIDGE           := $(EQUIV_1_2_BRIDGE_NEGATIVE)/rtl/pti_bridge_fab.sv

equiv-1.2-negative: equiv-grade-tools
	@rm -rf $(EQUIV_1_2_NEGATIVE) && mkdir -p $(EQUIV_1_2_NEGATIVE)/rtl
	@sed "s/test_count <= 5'd1;/test_count <= 5'd3;/" rtl/release_1_1/pti_regs.sv > $(NEGATIVE_REGS)
	@test "$$(diff rtl/release_1_1/pti_regs.sv $(NEGATIVE_REGS) | grep -c '^>')" = 1 \
	    || { echo "equiv-1.2-negative: FAIL, the TESTS reset value was not changed in exactly one line"; exit 1; }
	@sed 's#^rtl/release_1_1/pti_regs.sv$$#$(NEGATIVE_REGS)#' $(RELEASE_1_2_RTL) > $(EQUIV_1_2_NEGATIVE)/files.f
	@grep -qx '$(NEGATIVE_REGS)' $(EQUIV_1_2_NEGATIVE)/files.f \
	    || { echo "equiv-1.2-negative: FAIL, $(RELEASE_1_2_RTL) does not list rtl/release_1_1/pti_regs.sv"; exit 1; }
	$(call equiv_1_2_run,formal/release_1_2/release_1_2.eqy,$(RELEASE_1_2_REFERENCE),$(EQUIV_1_2_NEGATIVE)/files.f,$(EQUIV_1_2_NEGATIVE)/run)
	@$(call equiv_1_2_top_result,$(EQUIV_1_2_NEGATIVE)/run,equiv-1.2-negative,changed copy) \
	    --differences $(EQUIV_1_2_DIFFERENCES) --expect-fail $(NEGATIVE_REGS_POINT) --bit 1
	@if $(call equiv_1_2_top_result,$(EQUIV_1_2_NEGATIVE)/run,equiv-1.2) \
	        --differences $(EQUIV_1_2_DIFFERENCES) > $(EQUIV_1_2_NEGATIVE)/listed.log 2>&1; then \
	    cat $(EQUIV_1_2_NEGATIVE)/listed.log; echo "equiv-1.2-negative: FAIL, the list of differences hid the changed bit"; exit 1; \
	elif grep -q "FAIL, 1 of [0-9]* partitions not proved \['pti_top.$(NEGATIVE_REGS_POINT)'\], 0 of 1" $(EQUIV_1_2_NEGATIVE)/listed.log; then \
	    grep "FAIL" $(EQUIV_1_2_NEGATIVE)/listed.log | tail -n 1; \
	    echo "equiv-1.2-negative: PASS, with the listed difference the changed bit still fails"; \
	else \
	    cat $(EQUIV_1_2_NEGATIVE)/listed.log; echo "equiv-1.2-negative: FAIL, the listed run failed for another reason"; exit 1; \
	fi

	$(call equiv_1_2_run,formal/release_1_2/release_1_2.eqy,$(RELEASE_1_2_REFERENCE),$(RELEASE_1_2_REFERENCE),$(EQUIV_1_2_STALE))
	@if $(call equiv_1_2_top_result,$(EQUIV_1_2_STALE),equiv-1.2) \
	        --differences $(EQUIV_1_2_DIFFERENCES) > $(EQUIV_1_2_STALE)/listed.log 2>&1; then \
	    cat $(EQUIV_1_2_STALE)/listed.log; echo "equiv-1.2-negative: FAIL, the list passed on a design without the difference"; exit 1; \
	elif grep -q "FAIL, 0 of [0-9]* partitions not proved \[\], 1 of 1 named differences not shown" $(EQUIV_1_2_STALE)/listed.log; then \
	    grep "FAIL" $(EQUIV_1_2_STALE)/listed.log | tail -n 1; \
	    echo "equiv-1.2-negative: PASS, the listed difference fails where it does not exist"; \
	else \
	    cat $(EQUIV_1_2_STALE)/listed.log; echo "equiv-1.2-negative: FAIL, the stale list failed for another reason"; exit 1; \
	fi

	@rm -rf $(EQUIV_1_2_BRIDGE_NEGATIVE) && mkdir -p $(EQUIV_1_2_BRIDGE_NEGATIVE)/rtl
	@sed 's/state <= PENDING;/state <= IDLE;/' $(RELEASE_1_2_BRIDGE) > $(NEGATIVE_BRIDGE)
	@test "$$(diff $(RELEASE_1_2_BRIDGE) $(NEGATIVE_BRIDGE) | grep -c '^>')" = 1 \
	    || { echo "equiv-1.2-negative: FAIL, the SETTLE next state was not changed in exactly one line"; exit 1; }
	$(call equiv_1_2_run,formal/release_1_2/bridge.eqy,$(RELEASE_2_0_BRIDGE),$(NEGATIVE_BRIDGE),$(EQUIV_1_2_BRIDGE_NEGATIVE)/run)
	@$(call equiv_1_2_bridge_result,$(EQUIV_1_2_BRIDGE_NEGATIVE)/run,equiv-1.2-negative,changed copy) \
	    --expect-fail state_reg.D --bit 0
	@if $(call equiv_1_2_bridge_result,$(EQUIV_1_2_BRIDGE_NEGATIVE)/run,equiv-1.2) \
	        > $(EQUIV_1_2_BRIDGE_NEGATIVE)/plain.log 2>&1; then \
	    cat $(EQUIV_1_2_BRIDGE_NEGATIVE)/plain.log; echo "equiv-1.2-negative: FAIL, the bridge proof passed the changed bridge"; exit 1; \
	elif grep -q "FAIL, 1 of [0-9]* partitions not proved \['pti_bridge_fab.state_reg.D'\]" $(EQUIV_1_2_BRIDGE_NEGATIVE)/plain.log; then \
	    grep "FAIL" $(EQUIV_1_2_BRIDGE_NEGATIVE)/plain.log | tail -n 1; \
	    echo "equiv-1.2-negative: PASS, the bridge proof fails on the changed bridge"; \
	else \
	    cat $(EQUIV_1_2_BRIDGE_NEGATIVE)/plain.log; echo "equiv-1.2-negative: FAIL, the bridge proof failed for another reason"; exit 1; \
	fi
