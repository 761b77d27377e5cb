# =============================================================================
# grade_equiv.mk  Grade RTL against release 1.1, proof and testbench
# =============================================================================

PYTHON          ?= python3
GRADE_RTL       ?= rtl/grade_1200/files.f
GRADE_REFERENCE ?= rtl/files_1_1.f
GRADE_THREADS   ?= 4

.PHONY: equiv-grade-tools equiv-grade equiv-grade-negative sim-grade

# -----------------------------------------------------------------------------
# Equivalence proof
# -----------------------------------------------------------------------------
# One eqy job runs one solver process, so GRADE_THREADS bounds the threads.
EQUIV_GRADE_DIR     ?= $(BUILD)/equiv_1200
EQUIV_GRADE_TIMEOUT ?= 900
EQUIV_GRADE_RESULT   = $(PYTHON) formal/grade_1200/equiv_result.py

# Registers whose next state differs from release 1.1 on purpose, each of
# which must fail while every other partition is proved
GRADE_DIFFERENCES   ?= formal/grade_1200/differences.txt

# Arguments: RTL file list of the grade, then the run folder. The exit code
# of eqy is kept for the verdict, which reads the run folder.
define equiv_grade_run
	@rm -rf $(2) && mkdir -p $(2)
	@sed -e 's#@REFERENCE@#$(GRADE_REFERENCE)#' -e 's#@GRADE@#$(1)#' formal/grade_1200/grade.eqy > $(2)/grade.eqy
	@echo "equivalence: $(GRADE_REFERENCE) against $(1), log $(2)/eqy.log"
	@start=$$(date +%s); \
	timeout $(EQUIV_GRADE_TIMEOUT) eqy -j $(GRADE_THREADS) -d $(2)/work $(2)/grade.eqy > $(2)/eqy.log 2>&1; \
	echo $$? > $(2)/eqy.exit; \
	echo "    eqy exit $$(cat $(2)/eqy.exit) after $$(( $$(date +%s) - start )) s"
endef

equiv-grade-tools:
	@for tool in eqy yosys yosys-abc sby yosys-smtbmc z3; do \
	    command -v $$tool > /dev/null || { echo "$@: FAIL, $$tool not found"; exit 1; }; \
	done

equiv-grade: equiv-grade-tools
	$(call equiv_grade_run,$(GRADE_RTL),$(EQUIV_GRADE_DIR)/grade)
	@$(EQUIV_GRADE_RESULT) --work $(EQUIV_GRADE_DIR)/grade/work --eqy-exit $$(cat $(EQUIV_GRADE_DIR)/grade/eqy.exit) \
	    --differences $(GRADE_DIFFERENCES)

# The same proof on a copy of the grade RTL in which one key bit is added to
# or dropped from one row of the set index matrix, by an XOR of that key bit
# into the row. It passes only when the index register fails in that bit
# alone.
NEGATIVE_GRADE_DIR := $(EQUIV_GRADE_DIR)/negative
NEGATIVE_ROW       := 3
NEGATIVE_KEY_BIT   := 40
NEGATIVE_SHADOW    := $(NEGATIVE_GRADE_DIR)/rtl/pti_shadow.sv
NEGATIVE_ROW_LINE  := assign crc[b] = ^(key_0 \& CRC_ROW[b]) ^ ((b == $(NEGATIVE_ROW)) \& key_0[$(NEGATIVE_KEY_BIT)]);

equiv-grade-negative: equiv-grade-tools
	@rm -rf $(NEGATIVE_GRADE_DIR) && mkdir -p $(NEGATIVE_GRADE_DIR)/rtl
	@sed 's/assign crc\[b\] = ^(key_0 & CRC_ROW\[b\]);/$(NEGATIVE_ROW_LINE)/' rtl/grade_1200/pti_shadow.sv > $(NEGATIVE_SHADOW)
	@test "$$(diff rtl/grade_1200/pti_shadow.sv $(NEGATIVE_SHADOW) | grep -c '^>')" = 1 \
	    || { echo "equiv-grade-negative: FAIL, the index row was not changed in exactly one line"; exit 1; }
	@sed 's#^rtl/grade_1200/pti_shadow.sv$$#$(NEGATIVE_SHADOW)#' $(GRADE_RTL) > $(NEGATIVE_GRADE_DIR)/files.f
	@grep -qx '$(NEGATIVE_SHADOW)' $(NEGATIVE_GRADE_DIR)/files.f \
	    || { echo "equiv-grade-negative: FAIL, $(GRADE_RTL) does not list rtl/grade_1200/pti_shadow.sv"; exit 1; }
	$(call equiv_grade_run,$(NEGATIVE_GRADE_DIR)/files.f,$(NEGATIVE_GRADE_DIR)/run)
	@$(EQUIV_GRADE_RESULT) --work $(NEGATIVE_GRADE_DIR)/run/work --eqy-exit $$(cat $(NEGATIVE_GRADE_DIR)/run/eqy.exit) \
	    --expect-fail u_shadow.index_1_reg.D --bit $(NEGATIVE_ROW)
	@if $(EQUIV_GRADE_RESULT) --work $(NEGATIVE_GRADE_DIR)/run/work --eqy-exit $$(cat $(NEGATIVE_GRADE_DIR)/run/eqy.exit) \
	        --differences $(GRADE_DIFFERENCES) > $(NEGATIVE_GRADE_DIR)/listed.log 2>&1; then \
	    cat $(NEGATIVE_GRADE_DIR)/listed.log; echo "equiv-grade-negative: FAIL, the list of differences hid the changed index bit"; exit 1; \
	elif grep -q "FAIL.* 1 of [0-9]* partitions not proved" $(NEGATIVE_GRADE_DIR)/listed.log; then \
	    echo "equiv-grade-negative: PASS, with the listed differences the changed index bit still fails"; \
	else \
	    cat $(NEGATIVE_GRADE_DIR)/listed.log; echo "equiv-grade-negative: FAIL, the listed run failed for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Locked testbench on the grade RTL
# -----------------------------------------------------------------------------
# Every run of the locked list with the release 1.1 function at 833 ps, the
# bridge run at equal periods included. The simulation make file is used as
# it stands, with its settings given on the command line.
GRADE_SIM_DIR ?= $(BUILD)/sim_1200

sim-grade:
	@$(MAKE) --no-print-directory sim SIM_RTL=$(GRADE_RTL) SIM_RELEASE=1.1 SIM_PERIOD=+period_ns=0.833 \
	    FAB_PERIOD_bridge-equal=0.833 SIM_DIR=$(GRADE_SIM_DIR) SIM_THREADS=$(GRADE_THREADS) \
	    && echo "sim-grade: PASS, every run on $(GRADE_RTL) at 0.833 ns" \
	    || { echo "sim-grade: FAIL on $(GRADE_RTL) at 0.833 ns, logs in $(GRADE_SIM_DIR)"; exit 1; }
