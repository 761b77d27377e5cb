# =============================================================================
# release_2_1_proofs.mk  Macro clock gate proofs and runs of release 2.1
# =============================================================================

PYTHON               ?= python3
RELEASE_2_1_RTL      ?= rtl/release_2_1/files.f
RELEASE_2_0_RTL      ?= rtl/grade_1200/files.f

.PHONY: proof-macro-gates proof-macro-gates-negative equiv-2.1 equiv-2.1-negative \
        sim-2.1-4state sim-2.1-gates-open sim-2.1-gates-open-negative sim-2.1-runs

# -----------------------------------------------------------------------------
# Gate proofs
# -----------------------------------------------------------------------------
# Each proof task runs one solver process, so GATE_PROOF_JOBS bounds the
# threads. The planted faults are sed scripts applied to copies under the
# run folder.
GATE_PROOF_DIR      ?= $(BUILD)/formal_2_1
GATE_PROOF_JOBS     ?= 3
GATE_PROOF_TIMEOUT  ?= 1200
GATE_PROOF_FAULTS   ?= tests/cases/release_2_1/gate_faults.txt

gate_proofs = $(PYTHON) formal/release_2_1/run_gates.py --files $(RELEASE_2_1_RTL) \
              --jobs $(GATE_PROOF_JOBS) --timeout $(GATE_PROOF_TIMEOUT)

proof-macro-gates:
	@$(gate_proofs) prove --out $(GATE_PROOF_DIR)/proof

proof-macro-gates-negative:
	@$(gate_proofs) negative --faults $(GATE_PROOF_FAULTS) --out $(GATE_PROOF_DIR)/negative

# -----------------------------------------------------------------------------
# RTL proof against release 2.0
# -----------------------------------------------------------------------------
# One eqy job runs one solver process, so EQUIV_2_1_THREADS bounds the threads
EQUIV_2_1_DIR         ?= $(BUILD)/equiv_2_1
EQUIV_2_1_THREADS     ?= 3
EQUIV_2_1_TIMEOUT     ?= 900
EQUIV_2_1_DIFFERENCES ?= formal/release_2_1/differences.txt
EQUIV_2_1_REFERENCE   := $(EQUIV_2_1_DIR)/reference/files.f

# Release 2.0 is read from a copy whose macro wrappers hold an open clock
# gate beside the macro, the only lines added to them
OPEN_GATE := formal/release_2_1/open_gate.svh

define reference_2_0
	@rm -rf $(EQUIV_2_1_DIR)/reference && mkdir -p $(EQUIV_2_1_DIR)/reference
	@for wrapper in pti_sram_256x128 pti_sram_256x64; do \
	    copy=$(EQUIV_2_1_DIR)/reference/$$wrapper.sv; \
	    sed '/^);$$/r $(OPEN_GATE)' rtl/$$wrapper.sv > $$copy; \
	    test "$$(diff rtl/$$wrapper.sv $$copy | grep -c '^>')" = "$$(wc -l < $(OPEN_GATE))" \
	        && test "$$(diff rtl/$$wrapper.sv $$copy | grep -c '^<')" = 0 \
	        || { echo "$@: FAIL, the open gate was not added once to $$wrapper"; exit 1; }; \
	    grep -qx "rtl/$$wrapper.sv" $(RELEASE_2_0_RTL) \
	        || { echo "$@: FAIL, $(RELEASE_2_0_RTL) does not list rtl/$$wrapper.sv"; exit 1; }; \
	done
	@sed -e 's#^rtl/pti_sram_256x128.sv$$#$(EQUIV_2_1_DIR)/reference/pti_sram_256x128.sv#' \
	     -e 's#^rtl/pti_sram_256x64.sv$$#$(EQUIV_2_1_DIR)/reference/pti_sram_256x64.sv#' \
	     $(RELEASE_2_0_RTL) > $(EQUIV_2_1_REFERENCE)
endef

# Arguments: reference design, release 2.1 design, run folder and, where it
# is not the release one, the proof file. The exit code of eqy is kept for
# the verdict, which reads the run folder.
EQUIV_2_1_PROOF := formal/release_2_1/release_2_1.eqy

define equiv_2_1_run
	@rm -rf $(3) && mkdir -p $(3)
	@sed -e 's#@REFERENCE@#$(1)#' -e 's#@RELEASE@#$(2)#' $(or $(4),$(EQUIV_2_1_PROOF)) > $(3)/proof.eqy
	@echo "equivalence: $(1) against $(2), log $(3)/eqy.log"
	@start=$$(date +%s); \
	timeout $(EQUIV_2_1_TIMEOUT) eqy -j $(EQUIV_2_1_THREADS) -d $(3)/work $(3)/proof.eqy > $(3)/eqy.log 2>&1; \
	echo $$? > $(3)/eqy.exit; \
	echo "    eqy exit $$(cat $(3)/eqy.exit) after $$(( $$(date +%s) - start )) s"
endef

# The verdict script of release 1.2 serves unchanged. Arguments: run folder,
# target name, name of the compared design.
equiv_2_1_result = $(PYTHON) formal/release_1_2/equiv_result.py --work $(1)/work \
                   --eqy-exit $$(cat $(1)/eqy.exit) --top pti_top --target $(2) \
                   --labels "release 2.0" "$(or $(3),release 2.1)" --differences $(EQUIV_2_1_DIFFERENCES)

# No proved partition may take a listed key point as an input
equiv_2_1_cut_points = $(PYTHON) formal/release_2_1/cut_points.py --work $(1)/work \
                       --differences $(EQUIV_2_1_DIFFERENCES) --target $(2)

equiv-2.1: equiv-grade-tools
	$(reference_2_0)
	$(call equiv_2_1_run,$(EQUIV_2_1_REFERENCE),$(RELEASE_2_1_RTL),$(EQUIV_2_1_DIR)/release)
	@$(call equiv_2_1_cut_points,$(EQUIV_2_1_DIR)/release,equiv-2.1)
	@$(call equiv_2_1_result,$(EQUIV_2_1_DIR)/release,equiv-2.1)

# A copy of the release 2.1 RTL in which the compare tag follows every
# expected read request, granted or not. That register must fail in bit 0
# alone beside the listed differences, and the same run judged with the list
# alone must fail on it. Then release 2.0 against itself, judged with the
# list, must fail on every listed difference. Last, the proof without the
# inverters in front of the macro clock pins must fail the cut point check.
EQUIV_2_1_NEGATIVE  := $(EQUIV_2_1_DIR)/negative
EQUIV_2_1_CHANGE    := tests/cases/release_2_1/equiv_compare_valid.sed
EQUIV_2_1_CHANGED   := rtl/release_2_1/pti_capture_in.sv
EQUIV_2_1_COPY      := $(EQUIV_2_1_NEGATIVE)/rtl/pti_capture_in.sv
EQUIV_2_1_POINT     := u_capture.compare_valid_reg.D
EQUIV_2_1_STALE     := $(EQUIV_2_1_DIR)/stale_list
EQUIV_2_1_ALIASED   := $(EQUIV_2_1_DIR)/aliased

equiv-2.1-negative: equiv-grade-tools
	$(reference_2_0)
	@rm -rf $(EQUIV_2_1_NEGATIVE) && mkdir -p $(EQUIV_2_1_NEGATIVE)/rtl
	@sed -f $(EQUIV_2_1_CHANGE) $(EQUIV_2_1_CHANGED) > $(EQUIV_2_1_COPY)
	@test "$$(diff $(EQUIV_2_1_CHANGED) $(EQUIV_2_1_COPY) | grep -c '^>')" = 1 \
	    || { echo "equiv-2.1-negative: FAIL, $(EQUIV_2_1_CHANGE) did not change exactly one line"; exit 1; }
	@sed 's#^$(EQUIV_2_1_CHANGED)$$#$(EQUIV_2_1_COPY)#' $(RELEASE_2_1_RTL) > $(EQUIV_2_1_NEGATIVE)/files.f
	@grep -qx '$(EQUIV_2_1_COPY)' $(EQUIV_2_1_NEGATIVE)/files.f \
	    || { echo "equiv-2.1-negative: FAIL, $(RELEASE_2_1_RTL) does not list $(EQUIV_2_1_CHANGED)"; exit 1; }
	$(call equiv_2_1_run,$(EQUIV_2_1_REFERENCE),$(EQUIV_2_1_NEGATIVE)/files.f,$(EQUIV_2_1_NEGATIVE)/run)
	@$(call equiv_2_1_result,$(EQUIV_2_1_NEGATIVE)/run,equiv-2.1-negative,changed copy) \
	    --expect-fail $(EQUIV_2_1_POINT) --bit 0
	@if $(call equiv_2_1_result,$(EQUIV_2_1_NEGATIVE)/run,equiv-2.1) > $(EQUIV_2_1_NEGATIVE)/listed.log 2>&1; then \
	    cat $(EQUIV_2_1_NEGATIVE)/listed.log; echo "equiv-2.1-negative: FAIL, the list of differences hid the changed bit"; exit 1; \
	elif grep -q "FAIL, 1 of [0-9]* partitions not proved \['pti_top.$(EQUIV_2_1_POINT)'\], 0 of 22" $(EQUIV_2_1_NEGATIVE)/listed.log; then \
	    grep "FAIL" $(EQUIV_2_1_NEGATIVE)/listed.log | tail -n 1; \
	    echo "equiv-2.1-negative: PASS, with the listed differences the changed bit still fails"; \
	else \
	    cat $(EQUIV_2_1_NEGATIVE)/listed.log; echo "equiv-2.1-negative: FAIL, the listed run failed for another reason"; exit 1; \
	fi

	$(call equiv_2_1_run,$(EQUIV_2_1_REFERENCE),$(EQUIV_2_1_REFERENCE),$(EQUIV_2_1_STALE))
	@if $(call equiv_2_1_result,$(EQUIV_2_1_STALE),equiv-2.1,release 2.0) > $(EQUIV_2_1_STALE)/listed.log 2>&1; then \
	    cat $(EQUIV_2_1_STALE)/listed.log; echo "equiv-2.1-negative: FAIL, the list passed on a design without the differences"; exit 1; \
	elif grep -q "FAIL, 0 of [0-9]* partitions not proved \[\], 22 of 22 named differences not shown" $(EQUIV_2_1_STALE)/listed.log; then \
	    grep "FAIL" $(EQUIV_2_1_STALE)/listed.log | tail -n 1 | cut -c1-240; \
	    echo "equiv-2.1-negative: PASS, the listed differences fail where they do not exist"; \
	else \
	    cat $(EQUIV_2_1_STALE)/listed.log; echo "equiv-2.1-negative: FAIL, the stale list failed for another reason"; exit 1; \
	fi

	@rm -rf $(EQUIV_2_1_ALIASED) && mkdir -p $(EQUIV_2_1_ALIASED)
	@sed '/^insbuf /d' $(EQUIV_2_1_PROOF) > $(EQUIV_2_1_ALIASED)/release_2_1.eqy
	@test "$$(diff $(EQUIV_2_1_PROOF) $(EQUIV_2_1_ALIASED)/release_2_1.eqy | grep -c '^<')" = 2 \
	    || { echo "equiv-2.1-negative: FAIL, the proof file does not hold two inverter lines"; exit 1; }
	$(call equiv_2_1_run,$(EQUIV_2_1_REFERENCE),$(RELEASE_2_1_RTL),$(EQUIV_2_1_ALIASED)/run,$(EQUIV_2_1_ALIASED)/release_2_1.eqy)
	@if $(call equiv_2_1_cut_points,$(EQUIV_2_1_ALIASED)/run,equiv-2.1) > $(EQUIV_2_1_ALIASED)/cut_points.log 2>&1; then \
	    cat $(EQUIV_2_1_ALIASED)/cut_points.log; echo "equiv-2.1-negative: FAIL, the cut point check passed without the inverters"; exit 1; \
	elif grep -q "FAIL, [0-9]* partitions are cut at a listed difference" $(EQUIV_2_1_ALIASED)/cut_points.log; then \
	    cut -c1-240 $(EQUIV_2_1_ALIASED)/cut_points.log; \
	    echo "equiv-2.1-negative: PASS, without the inverters partitions are cut at the macro clock pins"; \
	else \
	    cat $(EQUIV_2_1_ALIASED)/cut_points.log; echo "equiv-2.1-negative: FAIL, the cut point check failed for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Four-state testbench runs
# -----------------------------------------------------------------------------
# Every run of the locked list on the release 2.1 RTL at 833 ps with the
# release 1.1 function, the bridge run at equal periods included, first as
# the RTL stands and then with every macro clock gate forced open by a bench
# top around the locked testbench. A gated macro holds its read data where
# the macro model gives X, so only the open runs show a read of stale data.
SIM_2_1_DIR     ?= $(BUILD)/sim_2_1_open
SIM_2_1_THREADS ?= 2
SIM_2_1_WRAPPER := sim/release_2_1/pti_tb_gates_open.sv
sim_2_1_settings = SIM_RTL=$(RELEASE_2_1_RTL) SIM_RELEASE=1.1 SIM_PERIOD=+period_ns=0.833 \
                   FAB_PERIOD_bridge-equal=0.833 SIM_THREADS=$(SIM_2_1_THREADS)

sim-2.1-4state:
	@$(MAKE) --no-print-directory sim-2.1-runs $(sim_2_1_settings) SIM_2_1_TARGET=$@ SIM_2_1_TOP=pti_tb \
	    SIM_2_1_SOURCES= SIM_2_1_LOGS=$(SIM_2_1_DIR)/gated

sim-2.1-gates-open:
	@$(MAKE) --no-print-directory sim-2.1-runs $(sim_2_1_settings) SIM_2_1_TARGET=$@ SIM_2_1_TOP=pti_tb_gates_open \
	    SIM_2_1_SOURCES=$(SIM_2_1_WRAPPER) SIM_2_1_LOGS=$(SIM_2_1_DIR)/open

# A run passes when the simulator exits 0, the log has BENCH PASS and no
# BENCH FAIL, and, with the gates forced open, the bench top's last line
# reports all eleven macro clocks open at every edge
sim_2_1_last = $(if $(filter pti_tb_gates_open,$(SIM_2_1_TOP)),GATES OPEN PASS: 11 of 11 macro clocks open at every edge,BENCH PASS)

sim-2.1-runs:
	@test -n "$(rtl_sim)" || { echo "$@: rtl_sim is not defined in tools/" >&2; exit 1; }
	@test -n "$(SIM_2_1_TARGET)" || { echo "$@: run through sim-2.1-4state or sim-2.1-gates-open" >&2; exit 1; }
	@rm -rf $(SIM_2_1_LOGS) && mkdir -p $(SIM_2_1_LOGS); failed=""; total=$$(date +%s); \
	$(foreach run,$(SIM_RUNS), \
	    log=$(SIM_2_1_LOGS)/$(run).log; start=$$(date +%s); \
	    $(call rtl_sim,$(SIM_2_1_TOP),-f $(SIM_RTL) $(SIM_MODELS) -f $(SIM_BENCH) $(SIM_2_1_SOURCES),$(call run_test,$(run)) $(SIM_PERIOD),$(call run_seed,$(run))) \
	        > $$log 2>&1; code=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	            && [ "$$(tail -1 $$log)" = "$(sim_2_1_last)" ]; then \
	        printf '    %-16s pass  %5d s\n' $(run) $$seconds; \
	    else \
	        printf '    %-16s FAIL  %5d s  %s\n' $(run) $$seconds "$$(grep -m1 'BENCH FAIL\|GATES OPEN FAIL' $$log)"; \
	        failed="$$failed $(run)"; \
	    fi;) \
	seconds=$$(( $$(date +%s) - total )); \
	if [ -n "$$failed" ]; then \
	    echo "$(SIM_2_1_TARGET): FAIL on $(SIM_RTL) at 0.833 ns, failed runs:$$failed, logs in $(SIM_2_1_LOGS)"; exit 1; \
	fi; \
	echo "$(SIM_2_1_TARGET): PASS, $(words $(SIM_RUNS)) runs of $(SIM_2_1_TOP) on $(SIM_RTL) at 0.833 ns, four-state, $$seconds s, logs in $(SIM_2_1_LOGS)"

# The shadow run on a copy in which hit_3 and action_3 load one cycle after
# the way read. With the gates forced open the macro model's X must reach
# shr_hit, which the bench's monitor reports as an unknown control output.
# The same copy with its gates as written is run beside it for comparison.
SIM_2_1_NEGATIVE := $(SIM_2_1_DIR)/negative
SIM_2_1_FAULT    := tests/cases/release_2_1/shadow_result_late.sed

sim-2.1-gates-open-negative:
	@test -n "$(rtl_sim)" || { echo "$@: rtl_sim is not defined in tools/" >&2; exit 1; }
	@rm -rf $(SIM_2_1_NEGATIVE) && mkdir -p $(SIM_2_1_NEGATIVE)/rtl
	@sed -f $(SIM_2_1_FAULT) rtl/release_2_1/pti_shadow.sv > $(SIM_2_1_NEGATIVE)/rtl/pti_shadow.sv
	@test "$$(diff rtl/release_2_1/pti_shadow.sv $(SIM_2_1_NEGATIVE)/rtl/pti_shadow.sv | grep -c '^>')" = 1 \
	    || { echo "$@: FAIL, $(SIM_2_1_FAULT) did not change exactly one line"; exit 1; }
	@sed 's#^rtl/release_2_1/pti_shadow.sv$$#$(SIM_2_1_NEGATIVE)/rtl/pti_shadow.sv#' $(RELEASE_2_1_RTL) > $(SIM_2_1_NEGATIVE)/files.f
	@for top in pti_tb pti_tb_gates_open; do \
	    $(call rtl_sim,$$top,-f $(SIM_2_1_NEGATIVE)/files.f $(SIM_MODELS) -f $(SIM_BENCH) $(SIM_2_1_WRAPPER),+test=shadow +release=1.1 +period_ns=0.833,) \
	        > $(SIM_2_1_NEGATIVE)/$$top.log 2>&1; \
	    printf '    %-18s exit %s, %3d BENCH FAIL lines, %3d with an unknown control output\n' $$top $$? \
	        "$$(grep -c 'BENCH FAIL' $(SIM_2_1_NEGATIVE)/$$top.log)" "$$(grep -c 'unknown pipe control output' $(SIM_2_1_NEGATIVE)/$$top.log)"; \
	done
	@log=$(SIM_2_1_NEGATIVE)/pti_tb_gates_open.log; \
	if grep -q 'BENCH FAIL monitor .*unknown pipe control output.*shr_hit x' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    grep -m1 'unknown pipe control output' $$log | sed 's/^/    /'; \
	    echo "$@: PASS, with the gates forced open the late result load shows X at shr_hit"; \
	else \
	    echo "$@: FAIL, the late result load showed no X at shr_hit with the gates forced open, log $$log"; exit 1; \
	fi
