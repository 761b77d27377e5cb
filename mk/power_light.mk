# =============================================================================
# power_light.mk  Light-load power window of the 1.2 GHz releases
# =============================================================================

.PHONY: power-light-window power-light-window-negative power-light light-config

# -----------------------------------------------------------------------------
# Releases
# -----------------------------------------------------------------------------
# Release 2.1 has the function of release 2.0, so both RTL lists must give
# the same end of arming.
LIGHT_RTL_2.0    := rtl/grade_1200/files.f
LIGHT_CONFIG_2.0 := signoff/pti_1200_light.toml
LIGHT_RTL_2.1    := rtl/release_2_1/files.f
LIGHT_CONFIG_2.1 := signoff/pti_2_1_light.toml

LIGHT_RTL     ?= $(LIGHT_RTL_$(RELEASE))
LIGHT_CONFIG  ?= $(LIGHT_CONFIG_$(RELEASE))
LIGHT_DIR     := $(BUILD)/power_light
LIGHT_OUT     := $(LIGHT_DIR)/signoff
LIGHT_THREADS ?= 4

ifeq ($(LIGHT_RTL),)
power-light-window power-light-window-negative power-light light-config:
	@echo "$@: FAIL, no light-load window for RELEASE=$(RELEASE), only for 2.0 and 2.1"; exit 1
else

# -----------------------------------------------------------------------------
# Workload run with the probe
# -----------------------------------------------------------------------------
# The plusargs of sign-off's power run. The bench toggles pipe_clk every
# 0.4165 ns, which the 1 ps precision makes 0.417 ns, so the run's period is
# 0.834 ns in both this run and sign-off's.
LIGHT_PROBE    := sim/probes/arming_end_probe.sv
LIGHT_PLUSARGS := +verilator+seed+1 +test=workload +period_ns=0.833
LIGHT_SIM_DIR  := $(LIGHT_DIR)/$(basename $(subst /,_,$(LIGHT_RTL)))
LIGHT_BIN      := $(LIGHT_SIM_DIR)/simv
LIGHT_LOG      := $(LIGHT_SIM_DIR)/workload.log
LIGHT_SOURCES   = $(shell cat $(LIGHT_RTL) $(SIM_BENCH)) $(SIM_MODELS) $(SIM_BENCH) $(LIGHT_RTL) $(LIGHT_PROBE)

# Command files of sign-off's power runs, stream window and light window,
# whose plusargs must equal the ones above where they exist
LIGHT_SIGNOFF_COMMANDS = $(wildcard build/signoff/$(basename $(notdir $(subst _light,,$(LIGHT_CONFIG))))/activity/run.log.cmd \
                                    $(LIGHT_OUT)/activity/run.log.cmd)
LIGHT_CHECK            = $(PYTHON) scripts/light_window.py check --plusargs "$(LIGHT_PLUSARGS)"

$(LIGHT_BIN): $(LIGHT_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --top-module pti_tb -j $(SIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Mdir $(@D) -o simv \
	    -f $(LIGHT_RTL) $(SIM_MODELS) -f $(SIM_BENCH) $(LIGHT_PROBE) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

light-config:
	@test -f $(LIGHT_CONFIG) || { echo "power-light: FAIL, no $(LIGHT_CONFIG)"; exit 1; }

power-light-window: light-config $(LIGHT_BIN)
	@$(LIGHT_BIN) $(LIGHT_PLUSARGS) > $(LIGHT_LOG) 2>&1 \
	    || { tail -5 $(LIGHT_LOG); echo "power-light-window: FAIL, the workload run on $(LIGHT_RTL) exited with an error"; exit 1; }
	$(LIGHT_CHECK) --log $(LIGHT_LOG) --config $(LIGHT_CONFIG) $(foreach command,$(LIGHT_SIGNOFF_COMMANDS),--signoff-command $(command))

# -----------------------------------------------------------------------------
# Failure cases
# -----------------------------------------------------------------------------
# The run above against a copy of the configuration whose from_ns is one
# pipe cycle late, and a copy of its log without the probe's lines
LIGHT_BAD := $(LIGHT_DIR)/negative

power-light-window-negative: power-light-window
	@mkdir -p $(LIGHT_BAD)
	@awk '/^from_ns *=/ { printf "from_ns = %.3f\n", $$3 + 0.834; next } { print }' $(LIGHT_CONFIG) > $(LIGHT_BAD)/late.toml
	@grep -v '^LIGHT ' $(LIGHT_LOG) > $(LIGHT_BAD)/no_probe_run.log
	@for case in "late|$(LIGHT_LOG)|$(LIGHT_BAD)/late.toml|light_window: FAIL $(LIGHT_BAD)/late.toml has from_ns =" \
	             "no_probe|$(LIGHT_BAD)/no_probe_run.log|$(LIGHT_CONFIG)|light_window: FAIL, cannot check: the probe printed no arming_end_ns"; do \
	    name=$${case%%|*}; rest=$${case#*|}; log=$${rest%%|*}; rest=$${rest#*|}; config=$${rest%%|*}; expected=$${rest#*|}; \
	    if $(LIGHT_CHECK) --log $$log --config $$config > $(LIGHT_BAD)/$$name.log 2>&1; then \
	        echo "power-light-window-negative: FAIL, $$name passed"; exit 1; \
	    elif grep -q -F "$$expected" $(LIGHT_BAD)/$$name.log; then \
	        echo "power-light-window-negative: $$name fails as expected: $$(grep -F "$$expected" $(LIGHT_BAD)/$$name.log)"; \
	    else \
	        cat $(LIGHT_BAD)/$$name.log; echo "power-light-window-negative: FAIL, $$name failed for another reason"; exit 1; \
	    fi; \
	done
	@echo "power-light-window-negative: PASS"

# -----------------------------------------------------------------------------
# Sign-off's power check over the light window
# -----------------------------------------------------------------------------
# Sign-off empties its out folder first, so its log stands beside it. The
# old report goes first too, so that a run that stops early leaves none.
power-light: light-config
	@mkdir -p $(LIGHT_DIR)
	@rm -f $(LIGHT_OUT)/report.json
	@{ signoff run $(LIGHT_CONFIG) --only power --out $(LIGHT_OUT) -j $(LIGHT_THREADS); \
	   echo $$? > $(LIGHT_DIR)/signoff.exit; } 2>&1 | tee $(LIGHT_DIR)/signoff.log
	@code=$$(cat $(LIGHT_DIR)/signoff.exit); [ "$$code" = 0 ] \
	    || { echo "power-light: FAIL, sign-off's power check on $(LIGHT_CONFIG) exited $$code"; exit 1; }
	$(PYTHON) scripts/light_window.py report --report $(LIGHT_OUT)/report.json --config $(LIGHT_CONFIG)
endif
