# =============================================================================
# release_4_0_proofs.mk  RTL proofs and runs of release 4.0
# =============================================================================

PYTHON          ?= python3
RELEASE_2_1_RTL ?= rtl/release_2_1/files.f
RELEASE_4_0_RTL ?= rtl/release_4_0/files.f

.PHONY: equiv-4.0 equiv-4.0-negative proof-macro-gates-4.0 proof-macro-gates-4.0-negative \
        proof-capture-gates-4.0 proof-capture-gates-4.0-negative \
        sim-4.0-4state sim-4.0-gates-open sim-4.0-gates-open-negative

# -----------------------------------------------------------------------------
# RTL proof against release 2.1
# -----------------------------------------------------------------------------
# One eqy job runs one solver process, so EQUIV_4_0_THREADS bounds the threads
EQUIV_4_0_DIR         ?= $(BUILD)/equiv_4_0
EQUIV_4_0_THREADS     ?= 3
EQUIV_4_0_TIMEOUT     ?= 900
EQUIV_4_0_DIFFERENCES ?= formal/release_4_0/differences.txt
EQUIV_4_0_PROOF       := formal/release_4_0/release_4_0.eqy
EQUIV_4_0_MAP         := formal/release_4_0/capture_map.tcl
EQUIV_4_0_ISOLATE     := formal/release_4_0/isolate_pins.tcl

# Arguments: release 2.1 design, compared design, run folder and, where it
# is not the release one, the proof file. The exit code of eqy is kept for
# the verdict, which reads the run folder.
define equiv_4_0_run
	@rm -rf $(3) && mkdir -p $(3)
	@sed -e 's#@REFERENCE@#$(1)#' -e 's#@RELEASE@#$(2)#' $(or $(4),$(EQUIV_4_0_PROOF)) > $(3)/proof.eqy
	@echo "equivalence: $(1) against $(2), log $(3)/eqy.log"
	@start=$$(date +%s); \
	timeout $(EQUIV_4_0_TIMEOUT) eqy -j $(EQUIV_4_0_THREADS) -d $(3)/work $(3)/proof.eqy > $(3)/eqy.log 2>&1; \
	echo $$? > $(3)/eqy.exit; \
	echo "    eqy exit $$(cat $(3)/eqy.exit) after $$(( $$(date +%s) - start )) s"
endef

# The verdict script of release 1.2 serves unchanged. Arguments: run folder,
# target name, name of the compared design.
equiv_4_0_result = $(PYTHON) formal/release_1_2/equiv_result.py --work $(1)/work \
                   --eqy-exit $$(cat $(1)/eqy.exit) --top pti_top --target $(2) \
                   --labels "release 2.1" "$(or $(3),release 4.0)" --differences $(EQUIV_4_0_DIFFERENCES)

# No proved partition may take a listed key point as an input
equiv_4_0_cut_points = $(PYTHON) formal/release_2_1/cut_points.py --work $(1)/work \
                       --differences $(EQUIV_4_0_DIFFERENCES) --target $(2)

equiv-4.0: equiv-grade-tools
	$(call equiv_4_0_run,$(RELEASE_2_1_RTL),$(RELEASE_4_0_RTL),$(EQUIV_4_0_DIR)/release)
	@$(call equiv_4_0_cut_points,$(EQUIV_4_0_DIR)/release,equiv-4.0)
	@$(call equiv_4_0_result,$(EQUIV_4_0_DIR)/release,equiv-4.0)

# Planted changes in copies of the release 4.0 unit. Each must fail in its
# one bit alone beside the listed differences, and the same run judged with
# the list alone must fail on it. Arguments: case, partition without the
# top, bit.
EQUIV_4_0_NEGATIVE := $(EQUIV_4_0_DIR)/negative
EQUIV_4_0_CHANGED  := rtl/release_4_0/pti_capture_in.sv
EQUIV_4_0_STALE    := $(EQUIV_4_0_DIR)/stale_list
EQUIV_4_0_ALIASED  := $(EQUIV_4_0_DIR)/aliased

define equiv_4_0_planted
	@rm -rf $(EQUIV_4_0_NEGATIVE)/$(1) && mkdir -p $(EQUIV_4_0_NEGATIVE)/$(1)/rtl
	@sed -f tests/cases/release_4_0/$(1).sed $(EQUIV_4_0_CHANGED) > $(EQUIV_4_0_NEGATIVE)/$(1)/rtl/pti_capture_in.sv
	@test "$$(diff $(EQUIV_4_0_CHANGED) $(EQUIV_4_0_NEGATIVE)/$(1)/rtl/pti_capture_in.sv | grep -c '^>')" = 1 \
	    || { echo "equiv-4.0-negative: FAIL, $(1).sed did not change exactly one line"; exit 1; }
	@sed 's#^$(EQUIV_4_0_CHANGED)$$#$(EQUIV_4_0_NEGATIVE)/$(1)/rtl/pti_capture_in.sv#' $(RELEASE_4_0_RTL) \
	    > $(EQUIV_4_0_NEGATIVE)/$(1)/files.f
	@grep -qx '$(EQUIV_4_0_NEGATIVE)/$(1)/rtl/pti_capture_in.sv' $(EQUIV_4_0_NEGATIVE)/$(1)/files.f \
	    || { echo "equiv-4.0-negative: FAIL, $(RELEASE_4_0_RTL) does not list $(EQUIV_4_0_CHANGED)"; exit 1; }
	$(call equiv_4_0_run,$(RELEASE_2_1_RTL),$(EQUIV_4_0_NEGATIVE)/$(1)/files.f,$(EQUIV_4_0_NEGATIVE)/$(1)/run)
	@$(call equiv_4_0_result,$(EQUIV_4_0_NEGATIVE)/$(1)/run,equiv-4.0-negative,$(1)) --expect-fail '$(2)' --bit $(3)
	@if $(call equiv_4_0_result,$(EQUIV_4_0_NEGATIVE)/$(1)/run,equiv-4.0) > $(EQUIV_4_0_NEGATIVE)/$(1)/listed.log 2>&1; then \
	    cat $(EQUIV_4_0_NEGATIVE)/$(1)/listed.log; echo "equiv-4.0-negative: FAIL, the list of differences hid $(1)"; exit 1; \
	elif grep -qF "FAIL, 1 of " $(EQUIV_4_0_NEGATIVE)/$(1)/listed.log \
	        && grep -qF "partitions not proved ['pti_top.$(subst ],,$(subst [,.,$(2)))'], 0 of 8 named" $(EQUIV_4_0_NEGATIVE)/$(1)/listed.log; then \
	    grep "FAIL" $(EQUIV_4_0_NEGATIVE)/$(1)/listed.log | tail -n 1; \
	    echo "equiv-4.0-negative: PASS, with the listed differences $(1) still fails"; \
	else \
	    cat $(EQUIV_4_0_NEGATIVE)/$(1)/listed.log; echo "equiv-4.0-negative: FAIL, the listed run of $(1) failed for another reason"; exit 1; \
	fi
endef

# Then release 2.1 against itself, both mapped, judged with the list must
# fail on every listed difference. Last, the proof without the pins put on
# nets of their own must fail the cut point check.
equiv-4.0-negative: equiv-grade-tools
	$(call equiv_4_0_planted,part_gate_without_reset,u_capture.g_part[5].u_capture_gate.u_icg.ENA,0)
	$(call equiv_4_0_planted,part_data_bit,u_capture.g_part[2].part_data_reg.D,37)

	@rm -rf $(EQUIV_4_0_STALE) && mkdir -p $(EQUIV_4_0_STALE)
	@sed '/^\[gate\]$$/,/^$$/s#^script formal/grade_1200/keypoints.ys$$#&\ntcl $(EQUIV_4_0_MAP)#' \
	    $(EQUIV_4_0_PROOF) > $(EQUIV_4_0_STALE)/both_mapped.eqy
	@test "$$(diff $(EQUIV_4_0_PROOF) $(EQUIV_4_0_STALE)/both_mapped.eqy | grep -c '^>')" = 1 \
	    || { echo "equiv-4.0-negative: FAIL, the map was not added once to the second design"; exit 1; }
	$(call equiv_4_0_run,$(RELEASE_2_1_RTL),$(RELEASE_2_1_RTL),$(EQUIV_4_0_STALE)/run,$(EQUIV_4_0_STALE)/both_mapped.eqy)
	@if $(call equiv_4_0_result,$(EQUIV_4_0_STALE)/run,equiv-4.0,release 2.1 mapped) > $(EQUIV_4_0_STALE)/listed.log 2>&1; then \
	    cat $(EQUIV_4_0_STALE)/listed.log; echo "equiv-4.0-negative: FAIL, the list passed on a design without the differences"; exit 1; \
	elif grep -q "FAIL, 0 of [0-9]* partitions not proved \[\], 8 of 8 named differences not shown" $(EQUIV_4_0_STALE)/listed.log; then \
	    grep "FAIL" $(EQUIV_4_0_STALE)/listed.log | tail -n 1 | cut -c1-240; \
	    echo "equiv-4.0-negative: PASS, the listed differences fail where they do not exist"; \
	else \
	    cat $(EQUIV_4_0_STALE)/listed.log; echo "equiv-4.0-negative: FAIL, the stale list failed for another reason"; exit 1; \
	fi

	@rm -rf $(EQUIV_4_0_ALIASED) && mkdir -p $(EQUIV_4_0_ALIASED)
	@sed '\#^tcl $(EQUIV_4_0_ISOLATE)$$#d' $(EQUIV_4_0_PROOF) > $(EQUIV_4_0_ALIASED)/release_4_0.eqy
	@test "$$(diff $(EQUIV_4_0_PROOF) $(EQUIV_4_0_ALIASED)/release_4_0.eqy | grep -c '^<')" = 2 \
	    || { echo "equiv-4.0-negative: FAIL, the proof file does not run $(EQUIV_4_0_ISOLATE) twice"; exit 1; }
	$(call equiv_4_0_run,$(RELEASE_2_1_RTL),$(RELEASE_4_0_RTL),$(EQUIV_4_0_ALIASED)/run,$(EQUIV_4_0_ALIASED)/release_4_0.eqy)
	@if $(call equiv_4_0_cut_points,$(EQUIV_4_0_ALIASED)/run,equiv-4.0) > $(EQUIV_4_0_ALIASED)/cut_points.log 2>&1; then \
	    cat $(EQUIV_4_0_ALIASED)/cut_points.log; echo "equiv-4.0-negative: FAIL, the cut point check passed with the pins on shared nets"; exit 1; \
	elif grep -q "FAIL, [0-9]* partitions are cut at a listed difference" $(EQUIV_4_0_ALIASED)/cut_points.log; then \
	    cut -c1-240 $(EQUIV_4_0_ALIASED)/cut_points.log; \
	    echo "equiv-4.0-negative: PASS, with the pins on shared nets partitions are cut at the part registers' clock pins"; \
	else \
	    cat $(EQUIV_4_0_ALIASED)/cut_points.log; echo "equiv-4.0-negative: FAIL, the cut point check failed for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Macro gate proofs
# -----------------------------------------------------------------------------
# Release 2.1's harness and planted faults on the release 4.0 file list. The
# faults change files that release 4.0 lists unchanged.
GATE_PROOF_4_0_DIR ?= $(BUILD)/formal_4_0

gate_proofs_4_0 = $(PYTHON) formal/release_2_1/run_gates.py --files $(RELEASE_4_0_RTL) \
                  --jobs $(GATE_PROOF_JOBS) --timeout $(GATE_PROOF_TIMEOUT)

proof-macro-gates-4.0:
	@$(gate_proofs_4_0) prove --out $(GATE_PROOF_4_0_DIR)/macro_gates

proof-macro-gates-4.0-negative:
	@$(gate_proofs_4_0) negative --faults $(GATE_PROOF_FAULTS) --out $(GATE_PROOF_4_0_DIR)/macro_gates_negative

# -----------------------------------------------------------------------------
# Capture gate proof
# -----------------------------------------------------------------------------
CAPTURE_GATE_JOBS    ?= 2
CAPTURE_GATE_TIMEOUT ?= 600

capture_gate_proof = $(PYTHON) formal/release_4_0/run_capture_gates.py --jobs $(CAPTURE_GATE_JOBS) \
                     --timeout $(CAPTURE_GATE_TIMEOUT)

proof-capture-gates-4.0:
	@$(capture_gate_proof) prove --out $(GATE_PROOF_4_0_DIR)/capture_gates

# Part 5's enable without the reset term fails its enable, and part 3's gate
# with its test input low fails its gated clock alone. Last, a file list with
# more than the capture unit changed must stop the proof.
CAPTURE_GATE_LISTS := $(GATE_PROOF_4_0_DIR)/capture_gates_negative/lists

proof-capture-gates-4.0-negative:
	@$(capture_gate_proof) negative --fault tests/cases/release_4_0/part_gate_without_reset.sed \
	    --gate 'g_gate[5]' --expect 'g_gate[5].same_enable' --out $(GATE_PROOF_4_0_DIR)/capture_gates_negative/enable
	@$(capture_gate_proof) negative --fault tests/cases/release_4_0/part_gate_scan_low.sed \
	    --gate 'g_gate[3]' --expect 'g_gate[3].same_clock' --out $(GATE_PROOF_4_0_DIR)/capture_gates_negative/scan
	@rm -rf $(CAPTURE_GATE_LISTS) && mkdir -p $(CAPTURE_GATE_LISTS)
	@sed 's#^rtl/release_2_1/pti_check.sv$$#rtl/pti_check.sv#' $(RELEASE_4_0_RTL) > $(CAPTURE_GATE_LISTS)/files.f
	@test "$$(diff $(RELEASE_4_0_RTL) $(CAPTURE_GATE_LISTS)/files.f | grep -c '^>')" = 1 \
	    || { echo "$@: FAIL, the check unit's line was not changed once"; exit 1; }
	@if $(capture_gate_proof) prove --files $(CAPTURE_GATE_LISTS)/files.f --out $(CAPTURE_GATE_LISTS)/run \
	        > $(CAPTURE_GATE_LISTS)/run.log 2>&1; then \
	    cat $(CAPTURE_GATE_LISTS)/run.log; echo "$@: FAIL, the proof ran on a list with a second unit changed"; exit 1; \
	elif grep -q "FAIL, .* is not rtl/release_2_1/files.f with" $(CAPTURE_GATE_LISTS)/run.log; then \
	    sed 's/^/    /' $(CAPTURE_GATE_LISTS)/run.log; \
	    echo "$@: PASS, a list with a second unit changed stops the proof"; \
	else \
	    cat $(CAPTURE_GATE_LISTS)/run.log; echo "$@: FAIL, the list check failed for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Four-state testbench runs
# -----------------------------------------------------------------------------
# Every run of the locked list on the release 4.0 RTL at the release's
# periods, first as the RTL stands and then with every macro clock gate
# forced open by release 2.1's bench top. The capture gates are not forced.
SIM_4_0_DIR     ?= $(BUILD)/sim_4_0
SIM_4_0_THREADS ?= 2
SIM_4_0_RTL     ?= $(RELEASE_4_0_RTL)
SIM_4_0_WRAPPER := sim/release_2_1/pti_tb_gates_open.sv
SIM_4_0_OPEN    := GATES OPEN PASS: 11 of 11 macro clocks open at every edge
sim_4_0_period   = $(patsubst +period_ns=%,%,$(SIM_PERIOD)) ns

sim-4.0-4state sim-4.0-gates-open sim-4.0-gates-open-negative: SIM_THREADS = $(SIM_4_0_THREADS)

# A run passes when the simulator exits 0, the log has BENCH PASS and no
# BENCH FAIL, and its last line is the one given. Arguments: target, bench
# top, added sources, log folder, last line.
define sim_4_0_runs
	@test -n "$(rtl_sim)" || { echo "$(1): rtl_sim is not defined in tools/" >&2; exit 1; }
	@rm -rf $(4) && mkdir -p $(4); failed=""; total=$$(date +%s); \
	$(foreach run,$(SIM_RUNS), \
	    log=$(4)/$(run).log; start=$$(date +%s); \
	    $(call rtl_sim,$(2),-f $(SIM_4_0_RTL) $(SIM_MODELS) -f $(SIM_BENCH) $(3),$(call run_test,$(run)) $(SIM_PERIOD),$(call run_seed,$(run))) \
	        > $$log 2>&1; code=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	            && [ "$$(tail -1 $$log)" = "$(5)" ]; then \
	        printf '    %-16s pass  %5d s\n' $(run) $$seconds; \
	    else \
	        printf '    %-16s FAIL  %5d s  %s\n' $(run) $$seconds "$$(grep -m1 'BENCH FAIL\|GATES OPEN FAIL' $$log)"; \
	        failed="$$failed $(run)"; \
	    fi;) \
	seconds=$$(( $$(date +%s) - total )); \
	if [ -n "$$failed" ]; then \
	    echo "$(1): FAIL on $(SIM_4_0_RTL) at $(sim_4_0_period), failed runs:$$failed, logs in $(4)"; exit 1; \
	fi; \
	echo "$(1): PASS, $(words $(SIM_RUNS)) runs of $(2) on $(SIM_4_0_RTL) at $(sim_4_0_period), four-state, $$seconds s, logs in $(4)"
endef

sim-4.0-4state:
	$(call sim_4_0_runs,$@,pti_tb,,$(SIM_4_0_DIR)/gated,BENCH PASS)

sim-4.0-gates-open:
	$(call sim_4_0_runs,$@,pti_tb_gates_open,$(SIM_4_0_WRAPPER),$(SIM_4_0_DIR)/open,$(SIM_4_0_OPEN))

# Both targets on a copy in which hit_3 and action_3 load one cycle after the
# way read, shadow run only. Both must fail, and with the gates forced open
# the macro model's X must reach shr_hit, which the bench's monitor reports
# as an unknown control output.
SIM_4_0_NEGATIVE := $(SIM_4_0_DIR)/negative
SIM_4_0_FAULT    := tests/cases/release_2_1/shadow_result_late.sed
SIM_4_0_SHADOW   := rtl/release_2_1/pti_shadow.sv

sim-4.0-gates-open-negative:
	@rm -rf $(SIM_4_0_NEGATIVE) && mkdir -p $(SIM_4_0_NEGATIVE)/rtl
	@sed -f $(SIM_4_0_FAULT) $(SIM_4_0_SHADOW) > $(SIM_4_0_NEGATIVE)/rtl/pti_shadow.sv
	@test "$$(diff $(SIM_4_0_SHADOW) $(SIM_4_0_NEGATIVE)/rtl/pti_shadow.sv | grep -c '^>')" = 1 \
	    || { echo "$@: FAIL, $(SIM_4_0_FAULT) did not change exactly one line"; exit 1; }
	@sed 's#^$(SIM_4_0_SHADOW)$$#$(SIM_4_0_NEGATIVE)/rtl/pti_shadow.sv#' $(RELEASE_4_0_RTL) > $(SIM_4_0_NEGATIVE)/files.f
	@grep -qx '$(SIM_4_0_NEGATIVE)/rtl/pti_shadow.sv' $(SIM_4_0_NEGATIVE)/files.f \
	    || { echo "$@: FAIL, $(RELEASE_4_0_RTL) does not list $(SIM_4_0_SHADOW)"; exit 1; }
	@for target in sim-4.0-4state sim-4.0-gates-open; do \
	    if $(MAKE) --no-print-directory $$target SIM_4_0_RTL=$(SIM_4_0_NEGATIVE)/files.f SIM_RUNS=shadow \
	            SIM_4_0_DIR=$(SIM_4_0_NEGATIVE)/$$target > $(SIM_4_0_NEGATIVE)/$$target.log 2>&1; then \
	        cat $(SIM_4_0_NEGATIVE)/$$target.log; echo "$@: FAIL, $$target passed on the late shadow result"; exit 1; \
	    elif ! grep -q "^$$target: FAIL on .*failed runs: shadow," $(SIM_4_0_NEGATIVE)/$$target.log; then \
	        cat $(SIM_4_0_NEGATIVE)/$$target.log; echo "$@: FAIL, $$target failed for another reason"; exit 1; \
	    fi; \
	done
	@for log in $(SIM_4_0_NEGATIVE)/sim-4.0-4state/gated/shadow.log $(SIM_4_0_NEGATIVE)/sim-4.0-gates-open/open/shadow.log; do \
	    printf '    %-72s %3d BENCH FAIL lines, %3d with an unknown control output\n' $$log \
	        "$$(grep -c 'BENCH FAIL' $$log)" "$$(grep -c 'unknown pipe control output' $$log)"; \
	done
	@log=$(SIM_4_0_NEGATIVE)/sim-4.0-gates-open/open/shadow.log; \
	if grep -q 'BENCH FAIL monitor .*unknown pipe control output.*shr_hit x' $$log; then \
	    grep -m1 'unknown pipe control output' $$log | sed 's/^/    /'; \
	    echo "$@: PASS, both runs fail on the late shadow result, and with the gates forced open it shows X at shr_hit"; \
	else \
	    echo "$@: FAIL, the late result load showed no X at shr_hit with the gates forced open, log $$log"; exit 1; \
	fi
