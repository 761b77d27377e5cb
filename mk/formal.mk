# =============================================================================
# formal.mk  Miter proofs of the mutants that the bench leaves alive
# =============================================================================

PYTHON          ?= python3
FORMAL_DIR      ?= $(BUILD)/formal
FORMAL_RUNS     ?= tests/cases/mutants/runs.txt
FORMAL_JOBS     ?= 4
FORMAL_TIMEOUT  ?= 300

# Each run is one solver process at a time, so FORMAL_JOBS bounds the threads
formal_runs = $(PYTHON) formal/run_mutants.py --runs $(FORMAL_RUNS) --jobs $(FORMAL_JOBS) \
              --timeout $(FORMAL_TIMEOUT)

.PHONY: formal-tools formal-mutants formal-mutants-negative

formal-tools:
	@for tool in sby yosys yosys-smtbmc z3; do \
	    command -v $$tool > /dev/null || { echo "formal: FAIL, $$tool not found"; exit 1; }; \
	done

# Every proof must end in a k-induction proof within the time limit
formal-mutants: formal-tools
	@$(formal_runs) --expect equal --out $(FORMAL_DIR)/mutants \
	    && echo "formal-mutants: PASS" || { echo "formal-mutants: FAIL"; exit 1; }

# Every run must end in a counterexample at the unit's outputs
formal-mutants-negative: formal-tools
	@$(formal_runs) --expect differ --out $(FORMAL_DIR)/negative \
	    && echo "formal-mutants-negative: PASS" || { echo "formal-mutants-negative: FAIL"; exit 1; }
