# =============================================================================
# release_inputs.mk  Hash list of the released inputs
# =============================================================================

RELEASE_HASHES := eco/release_inputs.sha256
RELEASE_BAD    := $(BUILD)/checks/release_inputs
RELEASE_CHECK   = $(PYTHON) scripts/release_inputs.py

.PHONY: print-release-inputs print-stamped-inputs write-release-inputs check-release-inputs \
        check-release-inputs-negative

# -----------------------------------------------------------------------------
# Stamped inputs
# -----------------------------------------------------------------------------
# The first argument of every stamp call in the make files read, the grade's
# own excepted, so a new stage stamp joins the list without an edit here.
# Databases, netlists and the kit under the build folder and the platform's
# files are not in the repository and are left out. Release 4.0 is not
# released, so its make files are skipped even where every release reads
# them.
STAMP_MAKE_FILES = $(filter-out mk/grade_% mk/release_4_0% mk/release_inputs.mk $(BUILD)/% /%,$(MAKEFILE_LIST))
STAMP_ARGUMENTS  = $(shell sed -n -e 's/[[:space:]]*$$//' -e 's/.*call [a-z_]*stamp,\([^,]*\),.*/\1/p' \
                                  -e 's/.*call [a-z_]*stamp,\([^,]*\).$$/\1/p' $(STAMP_MAKE_FILES))

# A make that has to set up the kit of its build folder first prints that
# set-up on stdout, so the list can be sent to a file of its own.
STAMPED_INPUTS_OUT ?= /dev/stdout

print-stamped-inputs:
	$(eval STAMPED_FILES = $(STAMP_ARGUMENTS))
	@test -n "$(strip $(STAMPED_FILES))" || { echo "print-stamped-inputs: no stamp call in $(STAMP_MAKE_FILES)" >&2; exit 1; }
	@printf '%s\n' $(sort $(filter-out /% $(BUILD)/%,$(STAMPED_FILES))) > $(STAMPED_INPUTS_OUT)

# -----------------------------------------------------------------------------
# Release inputs
# -----------------------------------------------------------------------------
# Release 1.0 synthesizes the default RTL list, releases 1.1 and 1.2 the
# list that mk/release_1_1.mk sets, release 2.0 the list that
# mk/grade_1200.mk sets, and releases 2.1 and 3.0 the lists that
# mk/release_2_1.mk and mk/release_3_0.mk set. Release 2.1 also lays out
# with settings and a tree step of its own under flow/release_2_1/, and
# release 3.0 with those, its own settings and its own macro step under
# flow/release_3_0/. The floorplan trial's settings are empty for the
# release and are left out.
RELEASE_1_1_RTL   := $(shell sed -n 's/^RTL_FILES *:= *//p' mk/release_1_1.mk)
GRADE_RTL         := $(shell sed -n 's/^override RTL_FILES *:= *//p' mk/grade_1200.mk)
RELEASE_2_1_RTL   := $(shell sed -n 's/^override RTL_FILES *:= *//p' mk/release_2_1.mk)
RELEASE_2_1_FLOW  := $(shell sed -n -e 's/^override GRADE_SETTINGS *:= *//p' \
                                    -e 's@^override CTS_SCRIPT *:= *\(.*\)@flow/\1.tcl@p' mk/release_2_1.mk)
RELEASE_3_0_RTL   := $(shell sed -n 's/^override RTL_FILES *:= *//p' mk/release_3_0.mk)
RELEASE_3_0_FLOW  := $(filter flow/%.tcl,$(shell sed -n -e 's/^override GRADE_SETTINGS *:= *//p' \
                                    -e 's@^override \(MACROS\|CTS\)_SCRIPT *:= *\(.*\)@flow/\2.tcl@p' mk/release_3_0.mk))

# Added by hand, since no stage stamp hashes them: the sign-off configuration
# and design file of each release, with the limits and the bump feed points
# that they include, and sim.mk, which holds the testbench period of releases
# 1.0 and 1.1. mk/grade_1200.mk sets the grade's RTL, constraints, settings,
# sign-off configuration and testbench period, and the stamp list skips it.
# For every release, the macro models that sign-off simulates and the GDS
# merge, which the GDS rule follows by date alone. mk/release_1_1.mk sets
# the RTL list and folder of releases 1.1 and 1.2, and mk/release_1_2.mk the
# configuration of release 1.2. Release 2.1 is built like the grade,
# from mk/release_2_1.mk, which sets its RTL, constraints, settings, tree
# step, sign-off configuration and testbench period and holds no stamp
# call. The files that only its sign-off checks read (the macro gate and
# slew checks, the proofs and the light-load power) build nothing and stay
# out, as they do for release 2.0. Release 3.0 is built the same way from
# mk/release_3_0.mk, with a configuration, limits and bump feed points of
# its own. The deparser abstract that its notch check places beside the
# block is listed as well, since it fixes the notch of the slot. The bump
# feed point script stays out for every release, because sign-off compares
# what it builds with the listed feed points.
RELEASE_1_0_INPUTS := design_1_0.json signoff/pti_1_0.toml signoff/pti.limits.toml signoff/pti_power.toml \
                      mk/sim.mk
RELEASE_1_1_INPUTS := design.json signoff/pti.toml signoff/pti.limits.toml signoff/pti_power.toml \
                      mk/release_1_1.mk mk/sim.mk
RELEASE_1_2_INPUTS := design_1_2.json signoff/pti_1_2.toml signoff/pti.limits.toml signoff/pti_power.toml \
                      mk/release_1_1.mk mk/release_1_2.mk mk/sim.mk
RELEASE_2_0_INPUTS := design_1200.json signoff/pti_1200.toml signoff/pti_1200.limits.toml signoff/pti_power.toml \
                      mk/grade_1200.mk mk/sim.mk
RELEASE_2_1_INPUTS := design_2_1.json signoff/pti_2_1.toml signoff/pti_2_1.limits.toml signoff/pti_power.toml \
                      mk/release_2_1.mk mk/sim.mk
RELEASE_3_0_INPUTS := design_2_1.json signoff/pti_3_0.toml signoff/pti_3_0.limits.toml signoff/pti_3_0_power.toml \
                      mk/release_3_0.mk mk/sim.mk tests/cases/handoff/deparser_3_0.lef
SHARED_INPUTS      := sim/models/fakeram_256x128.sv sim/models/fakeram_256x64.sv scripts/merge_gds.py

# Each line is a release and one of its inputs. In an empty build folder
# make sets up the kit before it reads the make files again, and that
# prints to stdout. So the lists go through files, and the script has its
# list written to RELEASE_INPUTS_OUT.
RELEASE_INPUTS_OUT ?= /dev/stdout

print-release-inputs:
	@test -n "$(RELEASE_1_1_RTL)" || { echo "print-release-inputs: no RTL_FILES in mk/release_1_1.mk" >&2; exit 1; }
	@test -n "$(GRADE_RTL)" || { echo "print-release-inputs: no RTL_FILES in mk/grade_1200.mk" >&2; exit 1; }
	@test -n "$(RELEASE_2_1_RTL)" || { echo "print-release-inputs: no RTL_FILES in mk/release_2_1.mk" >&2; exit 1; }
	@test $(words $(RELEASE_2_1_FLOW)) = 2 \
	    || { echo "print-release-inputs: no GRADE_SETTINGS and CTS_SCRIPT in mk/release_2_1.mk" >&2; exit 1; }
	@test -n "$(RELEASE_3_0_RTL)" || { echo "print-release-inputs: no RTL_FILES in mk/release_3_0.mk" >&2; exit 1; }
	@test $(words $(RELEASE_3_0_FLOW)) = 4 \
	    || { echo "print-release-inputs: no GRADE_SETTINGS, MACROS_SCRIPT and CTS_SCRIPT in mk/release_3_0.mk" >&2; exit 1; }
	@folder=$$(mktemp -d) || exit 1; trap 'rm -rf $$folder' EXIT; \
	$(MAKE) --no-print-directory -s print-stamped-inputs RELEASE=1.0 STAMPED_INPUTS_OUT=$$folder/1.0 > /dev/null && \
	$(MAKE) --no-print-directory -s print-stamped-inputs RELEASE=1.1 STAMPED_INPUTS_OUT=$$folder/1.1 > /dev/null && \
	$(MAKE) --no-print-directory -s print-stamped-inputs RELEASE=1.2 STAMPED_INPUTS_OUT=$$folder/1.2 > /dev/null && \
	$(MAKE) --no-print-directory -s print-stamped-inputs RELEASE=2.0 STAMPED_INPUTS_OUT=$$folder/2.0 > /dev/null && \
	$(MAKE) --no-print-directory -s print-stamped-inputs RELEASE=2.1 STAMPED_INPUTS_OUT=$$folder/2.1 > /dev/null && \
	$(MAKE) --no-print-directory -s print-stamped-inputs RELEASE=3.0 STAMPED_INPUTS_OUT=$$folder/3.0 > /dev/null || exit 1; \
	grep -qx -- '$(GRADE_RTL)' $$folder/2.0 \
	    || { echo "print-release-inputs: the release 2.0 stamps hold no $(GRADE_RTL)" >&2; exit 1; }; \
	for file in $(RELEASE_2_1_RTL) $(RELEASE_2_1_FLOW); do \
	    grep -qx -- "$$file" $$folder/2.1 \
	        || { echo "print-release-inputs: the release 2.1 stamps hold no $$file" >&2; exit 1; }; \
	done; \
	for file in $(RELEASE_3_0_RTL) $(RELEASE_3_0_FLOW); do \
	    grep -qx -- "$$file" $$folder/3.0 \
	        || { echo "print-release-inputs: the release 3.0 stamps hold no $$file" >&2; exit 1; }; \
	done; \
	for release in 1.1 1.2; do \
	    grep -qx -- '$(RELEASE_1_1_RTL)' $$folder/$$release \
	        || { echo "print-release-inputs: the release $$release stamps hold no $(RELEASE_1_1_RTL)" >&2; exit 1; }; \
	done; \
	{ for release in 1.0 1.1 1.2 2.0 2.1 3.0; do sed "s@^@$$release @" $$folder/$$release; done; \
	  printf '1.0 %s\n' $(RELEASE_1_0_INPUTS) $(SHARED_INPUTS); \
	  printf '1.1 %s\n' $(RELEASE_1_1_INPUTS) $(SHARED_INPUTS); \
	  printf '1.2 %s\n' $(RELEASE_1_2_INPUTS) $(SHARED_INPUTS); \
	  printf '2.0 %s\n' $(RELEASE_2_0_INPUTS) $(SHARED_INPUTS); \
	  printf '2.1 %s\n' $(RELEASE_2_1_INPUTS) $(SHARED_INPUTS); \
	  printf '3.0 %s\n' $(RELEASE_3_0_INPUTS) $(SHARED_INPUTS); } | sort -u > $(RELEASE_INPUTS_OUT)

# -----------------------------------------------------------------------------
# List and check
# -----------------------------------------------------------------------------
write-release-inputs:
	$(RELEASE_CHECK) --write $(RELEASE_HASHES)

check-release-inputs:
	$(RELEASE_CHECK) --check $(RELEASE_HASHES)

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------
# A copy of the listed files must pass. Then the pipe_clk period in the copy
# of the function constraints (909 to 809) and the CRC polynomial in the copy
# of the shadow table (8'h07 to 8'h05) each change by one byte, and the check must
# fail naming those two files and no other. A copy without the limits file
# and a list with one cut line must fail the same way. Then the release 2.0
# period changes by one byte in the grade's function constraints and in its
# make include (833 to 883 and 0.833 to 0.883). Then the SETTLE code of the
# bridge that every release lists (2'd3 to 2'd2), and apart from it the
# pipe_clk period in the release 1.2 design file (0.909 to 0.809), one byte
# in a file that only release 1.2 lists. Then the latency of the macro clock gates in the
# release 2.1 place constraints (-125 to -135), one byte in a file that only
# release 2.1 lists, and the middle channel in the release 3.0 settings
# (16.2 to 16.3), one byte in a file that only release 3.0 lists. Last, the
# file set with one more line naming mk/release_4_0.mk must be refused,
# naming that file alone, because release 4.0 is not released. That file
# set is printed with the settings of this make dropped, as the script
# drops them, and must pass unchanged.
RELEASE_TREE       := $(RELEASE_BAD)/tree
RELEASE_PERIOD     := constraints/pti_func.sdc
RELEASE_RTL_BYTE   := rtl/pti_shadow.sv
RELEASE_REMOVED    := signoff/pti.limits.toml
GRADE_PERIOD       := constraints/pti_1200_func.sdc
GRADE_MAKE         := mk/grade_1200.mk
RELEASE_1_2_STATE  := rtl/pti_bridge_fab.sv
RELEASE_1_2_DESIGN := design_1_2.json
RELEASE_2_1_PLACE  := constraints/pti_2_1_place.sdc
RELEASE_3_0_CONFIG := flow/release_3_0/config.tcl
UNRELEASED_INPUT   := mk/release_4_0.mk

# Runs the check on the copy with the list $(2) and passes only when it
# fails with exactly the FAIL lines $(3), each given as kind:subject.
# Arguments: case name, list, expected lines.
define expect_release_failure
	@if $(RELEASE_CHECK) --check $(2) --root $(RELEASE_TREE) > $(RELEASE_BAD)/$(1).log 2>&1; then \
	    echo "check-release-inputs-negative: FAIL, $(1) passed"; exit 1; \
	fi; \
	printf '%s\n' $(3) | tr ':' ' ' | sed 's/^/release_inputs: FAIL /' | sort > $(RELEASE_BAD)/$(1).expected; \
	grep '^release_inputs: FAIL [a-z]* ' $(RELEASE_BAD)/$(1).log | cut -d' ' -f1-4 | sort > $(RELEASE_BAD)/$(1).seen; \
	if cmp -s $(RELEASE_BAD)/$(1).expected $(RELEASE_BAD)/$(1).seen; then \
	    echo "check-release-inputs-negative: $(1) fails as expected:"; \
	    grep '^release_inputs: FAIL [a-z]* ' $(RELEASE_BAD)/$(1).log | sed 's/^/    /'; \
	else \
	    cat $(RELEASE_BAD)/$(1).log; echo "check-release-inputs-negative: FAIL, $(1) failed with other lines than"; \
	    sed 's/^/    /' $(RELEASE_BAD)/$(1).expected; exit 1; \
	fi
endef

check-release-inputs-negative:
	@test -f $(RELEASE_HASHES) || { echo "check-release-inputs-negative: FAIL, no $(RELEASE_HASHES)"; exit 1; }
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_TREE)
	@files=$$(sed -n 's/^[0-9a-f]\{64\}  //p' $(RELEASE_HASHES)); \
	test -n "$$files" || { echo "check-release-inputs-negative: FAIL, no file in $(RELEASE_HASHES)"; exit 1; }; \
	cp --parents $$files $(RELEASE_TREE) || exit 1
	@$(RELEASE_CHECK) --check $(RELEASE_HASHES) --root $(RELEASE_TREE) > $(RELEASE_BAD)/copy.log 2>&1 \
	    || { cat $(RELEASE_BAD)/copy.log; echo "check-release-inputs-negative: FAIL, the unchanged copy fails"; exit 1; }
	@echo "check-release-inputs-negative: copy passes: $$(tail -n 1 $(RELEASE_BAD)/copy.log)"

	@sed -i 's/^\(create_clock -name pipe_clk -period \)909 /\1809 /' $(RELEASE_TREE)/$(RELEASE_PERIOD)
	@sed -i "s/& 8'h07)/\& 8'h05)/" $(RELEASE_TREE)/$(RELEASE_RTL_BYTE)
	@for file in $(RELEASE_PERIOD) $(RELEASE_RTL_BYTE); do \
	    bytes=$$(cmp -l $$file $(RELEASE_TREE)/$$file | wc -l); \
	    [ "$$bytes" = 1 ] || { echo "check-release-inputs-negative: FAIL, $$bytes bytes of the copy of $$file changed, not 1"; exit 1; }; \
	done
	$(call expect_release_failure,changed,$(RELEASE_HASHES),changed:$(RELEASE_PERIOD) changed:$(RELEASE_RTL_BYTE))

	@cp $(RELEASE_PERIOD) $(RELEASE_TREE)/$(RELEASE_PERIOD)
	@cp $(RELEASE_RTL_BYTE) $(RELEASE_TREE)/$(RELEASE_RTL_BYTE)
	@rm $(RELEASE_TREE)/$(RELEASE_REMOVED)
	$(call expect_release_failure,missing,$(RELEASE_HASHES),missing:$(RELEASE_REMOVED))

	@cp $(RELEASE_REMOVED) $(RELEASE_TREE)/$(RELEASE_REMOVED)
	@sed 's@^\([0-9a-f]\{60\}\)[0-9a-f]\{4\}  $(RELEASE_PERIOD)$$@\1  $(RELEASE_PERIOD)@' $(RELEASE_HASHES) \
	    > $(RELEASE_BAD)/cut_line.sha256
	$(call expect_release_failure,cut_line,$(RELEASE_BAD)/cut_line.sha256,line:$$(grep -n -F '  $(RELEASE_PERIOD)' $(RELEASE_BAD)/cut_line.sha256 | cut -d: -f1) added:$(RELEASE_PERIOD))

	@sed -i 's/^\(create_clock -name pipe_clk -period \)833 /\1883 /' $(RELEASE_TREE)/$(GRADE_PERIOD)
	@sed -i 's/^\(override SIM_PERIOD *:= +period_ns=0\.\)833$$/\1883/' $(RELEASE_TREE)/$(GRADE_MAKE)
	@for file in $(GRADE_PERIOD) $(GRADE_MAKE); do \
	    bytes=$$(cmp -l $$file $(RELEASE_TREE)/$$file | wc -l); \
	    [ "$$bytes" = 1 ] || { echo "check-release-inputs-negative: FAIL, $$bytes bytes of the copy of $$file changed, not 1"; exit 1; }; \
	done
	$(call expect_release_failure,changed_2_0,$(RELEASE_HASHES),changed:$(GRADE_PERIOD) changed:$(GRADE_MAKE))

	@cp $(GRADE_PERIOD) $(RELEASE_TREE)/$(GRADE_PERIOD)
	@cp $(GRADE_MAKE) $(RELEASE_TREE)/$(GRADE_MAKE)
	@sed -i "s/^\(    SETTLE  = 2'd\)3$$/\12/" $(RELEASE_TREE)/$(RELEASE_1_2_STATE)
	@bytes=$$(cmp -l $(RELEASE_1_2_STATE) $(RELEASE_TREE)/$(RELEASE_1_2_STATE) | wc -l); \
	[ "$$bytes" = 1 ] || { echo "check-release-inputs-negative: FAIL, $$bytes bytes of the copy of $(RELEASE_1_2_STATE) changed, not 1"; exit 1; }
	$(call expect_release_failure,changed_1_2_state,$(RELEASE_HASHES),changed:$(RELEASE_1_2_STATE))

	@cp $(RELEASE_1_2_STATE) $(RELEASE_TREE)/$(RELEASE_1_2_STATE)
	@sed -i '0,/"period_ns": 0\.909,/s//"period_ns": 0.809,/' $(RELEASE_TREE)/$(RELEASE_1_2_DESIGN)
	@bytes=$$(cmp -l $(RELEASE_1_2_DESIGN) $(RELEASE_TREE)/$(RELEASE_1_2_DESIGN) | wc -l); \
	[ "$$bytes" = 1 ] || { echo "check-release-inputs-negative: FAIL, $$bytes bytes of the copy of $(RELEASE_1_2_DESIGN) changed, not 1"; exit 1; }
	$(call expect_release_failure,changed_1_2_period,$(RELEASE_HASHES),changed:$(RELEASE_1_2_DESIGN))

	@cp $(RELEASE_1_2_DESIGN) $(RELEASE_TREE)/$(RELEASE_1_2_DESIGN)
	@sed -i 's/^\(set_clock_latency -1\)25 /\135 /' $(RELEASE_TREE)/$(RELEASE_2_1_PLACE)
	@bytes=$$(cmp -l $(RELEASE_2_1_PLACE) $(RELEASE_TREE)/$(RELEASE_2_1_PLACE) | wc -l); \
	[ "$$bytes" = 1 ] || { echo "check-release-inputs-negative: FAIL, $$bytes bytes of the copy of $(RELEASE_2_1_PLACE) changed, not 1"; exit 1; }
	$(call expect_release_failure,changed_2_1_place,$(RELEASE_HASHES),changed:$(RELEASE_2_1_PLACE))

	@cp $(RELEASE_2_1_PLACE) $(RELEASE_TREE)/$(RELEASE_2_1_PLACE)
	@sed -i 's/^\(set middle_channel *16\.\)2$$/\13/' $(RELEASE_TREE)/$(RELEASE_3_0_CONFIG)
	@bytes=$$(cmp -l $(RELEASE_3_0_CONFIG) $(RELEASE_TREE)/$(RELEASE_3_0_CONFIG) | wc -l); \
	[ "$$bytes" = 1 ] || { echo "check-release-inputs-negative: FAIL, $$bytes bytes of the copy of $(RELEASE_3_0_CONFIG) changed, not 1"; exit 1; }
	$(call expect_release_failure,changed_3_0_config,$(RELEASE_HASHES),changed:$(RELEASE_3_0_CONFIG))

	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u RELEASE -u RTL_FILES \
	    $(MAKE) -s --no-print-directory print-release-inputs RELEASE_INPUTS_OUT=$(RELEASE_BAD)/inputs.txt > /dev/null
	@$(RELEASE_CHECK) --check $(RELEASE_HASHES) --inputs $(RELEASE_BAD)/inputs.txt > $(RELEASE_BAD)/inputs.log 2>&1 \
	    || { cat $(RELEASE_BAD)/inputs.log; echo "check-release-inputs-negative: FAIL, the file set as printed fails"; exit 1; }
	@{ cat $(RELEASE_BAD)/inputs.txt; echo '3.0 $(UNRELEASED_INPUT)'; } > $(RELEASE_BAD)/unreleased.txt
	@if $(RELEASE_CHECK) --check $(RELEASE_HASHES) --inputs $(RELEASE_BAD)/unreleased.txt > $(RELEASE_BAD)/unreleased.log 2>&1; then \
	    echo "check-release-inputs-negative: FAIL, unreleased passed"; exit 1; \
	fi; \
	expected='release_inputs: FAIL, cannot check: $(RELEASE_BAD)/unreleased.txt names files that are no release input: $(UNRELEASED_INPUT) (release 4.0)'; \
	if [ "$$(cat $(RELEASE_BAD)/unreleased.log)" = "$$expected" ]; then \
	    echo "check-release-inputs-negative: unreleased fails as expected:"; sed 's/^/    /' $(RELEASE_BAD)/unreleased.log; \
	else \
	    cat $(RELEASE_BAD)/unreleased.log; echo "check-release-inputs-negative: FAIL, unreleased failed with other lines than"; \
	    echo "    $$expected"; exit 1; \
	fi

	@echo "check-release-inputs-negative: PASS, the check names each changed, missing and unlisted input of releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0, and refuses a file of release 4.0"
