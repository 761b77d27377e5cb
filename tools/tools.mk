# =============================================================================
# tools.mk  Kit, synthesis and equivalence targets
# =============================================================================
# Each stage keeps a content stamp of its inputs. The stamp file is rewritten
# only when the hash changes, so make redoes a stage for new content and never
# for new dates alone.

PYTHON     ?= python3
GATESYN    ?= gatesyn
EQCHECK    ?= eqcheck
PNR        ?= laypnr -no_init -exit
FLOW_HOME  ?= /opt/orfs/flow
ASAP7      := $(FLOW_HOME)/platforms/asap7

.PHONY: kit synth equivalence check-withdrawn FORCE
FORCE:

# Writes the hash of the named files' content and of the options into $@,
# if it changed
define content_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input $$file" >&2; exit 1; }; done; \
	hash=$$( (echo "$(2)"; for file in $(1); do echo "$$file"; cat $$file; done) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; echo "$(notdir $@): inputs changed"; fi
endef

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
KIT_DIR    := $(BUILD)/kit
KIT_TCL    := $(KIT_DIR)/kit.tcl
KIT_STAMP  := $(KIT_DIR)/.inputs.sha
KIT_INPUTS  = scripts/kit_setup.py \
              $(sort $(wildcard $(ASAP7)/lef/*.lef $(ASAP7)/lib/NLDM/*.lib $(ASAP7)/lib/NLDM/*.lib.gz $(ASAP7)/gds/*.gds))

kit: $(KIT_TCL)

$(KIT_STAMP): FORCE
	$(call content_stamp,$(KIT_INPUTS))

$(KIT_TCL): $(KIT_STAMP)
	$(PYTHON) scripts/kit_setup.py --platform $(ASAP7) --out $(KIT_DIR)

# The layout makefile includes kit.mk, so in an empty build folder make
# builds the kit first and reads its own makefiles again.
$(KIT_DIR)/kit.mk: $(KIT_TCL)
	@test -f $@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/$(LEVEL)/synth
SYNTH_TOP     ?= pti_top
SYNTH_VT      ?= mixed
RTL_FILES     ?= rtl/files.f
SYNTH_SDC     := constraints/pti_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
SYNTH_STAMP   := $(SYNTH_DIR)/.inputs.sha
RTL_SOURCES    = $(shell test -f $(RTL_FILES) && sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILES))

synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): FORCE $(KIT_STAMP)
	$(call content_stamp,$(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(SYNTH_SDC) $(KIT_STAMP),top=$(SYNTH_TOP) vt=$(SYNTH_VT))

$(SYNTH_NETLIST): $(SYNTH_STAMP) $(KIT_TCL)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl kit=$(KIT_TCL) top=$(SYNTH_TOP) files=$(RTL_FILES) sdc=$(SYNTH_SDC) \
	    out=$(SYNTH_DIR) netlist=$@.part threads=$(THREADS) vt=$(SYNTH_VT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@.part; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(LEVEL).sdc
	mv $@.part $@
	@grep -E 'FLOW-04[012]|synth.tcl:' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.rpt

# -----------------------------------------------------------------------------
# Withdrawn macro
# -----------------------------------------------------------------------------
# Passes only when synthesis of the RTL case stops at the unknown module and
# the layout refuses to link the netlist case
WITHDRAWN_CASE ?= tests/cases/withdrawn_macro
WITHDRAWN_DIR  := $(BUILD)/$(LEVEL)/synth/withdrawn_macro

check-withdrawn: $(KIT_TCL)
	@rm -rf $(WITHDRAWN_DIR) && mkdir -p $(WITHDRAWN_DIR)
	@ls $(WITHDRAWN_CASE)/*.sv > $(WITHDRAWN_DIR)/files.f
	@if $(GATESYN) tools/synth.tcl kit=$(KIT_TCL) top=withdrawn_macro files=$(WITHDRAWN_DIR)/files.f \
	        out=$(WITHDRAWN_DIR) netlist=$(WITHDRAWN_DIR)/withdrawn_macro.v threads=1 vt=lvt \
	        > $(WITHDRAWN_DIR)/synth.log 2>&1; then \
	    echo "check-withdrawn: FAIL, synthesis accepted an instance of $$(cat $(KIT_DIR)/withdrawn.txt)"; exit 1; \
	elif grep -q "SV-001.*no module.*'$$(head -n 1 $(KIT_DIR)/withdrawn.txt)'" $(WITHDRAWN_DIR)/synth.log; then \
	    grep "SV-001" $(WITHDRAWN_DIR)/synth.log; \
	    echo "check-withdrawn: PASS, synthesis refused the withdrawn macro"; \
	else \
	    tail -n 20 $(WITHDRAWN_DIR)/synth.log; \
	    echo "check-withdrawn: FAIL, synthesis failed for another reason"; exit 1; \
	fi
	@if PTI_OUT=$(BUILD)/$(LEVEL) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(ASAP7) PNR_THREADS=1 \
	        PTI_NETLIST=$(WITHDRAWN_CASE)/withdrawn_netlist.v PTI_NETLIST_TOP=withdrawn_netlist \
	        $(PNR) flow/link_netlist.tcl > $(WITHDRAWN_DIR)/link.log 2>&1; then \
	    echo "check-withdrawn: FAIL, the layout linked a netlist with $$(cat $(KIT_DIR)/withdrawn.txt)"; exit 1; \
	elif grep -q "ORD-2013.*master $$(head -n 1 $(KIT_DIR)/withdrawn.txt) not found" $(WITHDRAWN_DIR)/link.log; then \
	    grep "ORD-2013" $(WITHDRAWN_DIR)/link.log; \
	    echo "check-withdrawn: PASS, the layout refused a netlist with the withdrawn macro"; \
	else \
	    tail -n 20 $(WITHDRAWN_DIR)/link.log; \
	    echo "check-withdrawn: FAIL, linking the netlist failed for another reason"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with every input one level below.
NETLIST       ?= $(SYNTH_NETLIST)
EQCHECK_NAME  ?= $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
EQCHECK_DIR    = $(BUILD)/eqcheck/$(EQCHECK_NAME)
EQCHECK_WALL  ?= 3600
EQCHECK_LIBS   = $(KIT_DIR)/lib/ss/*.lib $(KIT_DIR)/lib/macro/fakeram_256x128.lib $(KIT_DIR)/lib/macro/fakeram_256x64.lib

equivalence: $(KIT_TCL)
	@test -f $(NETLIST) || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "eqcheck: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	set -e; work=$$(realpath $(EQCHECK_DIR)); \
	libs="$(foreach lib,$(EQCHECK_LIBS),$(abspath $(lib)))"; libs=$$(realpath $$libs); \
	sources=$$(realpath $(RTL_SOURCES)); \
	netlist=$$(realpath $(NETLIST)); \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	cd $$work; \
	$(GATESYN) ref --top $(SYNTH_TOP) $$(for lib in $$libs; do echo --lib $$lib; done) \
	    --remove-port scan_out --findings in/ref.findings -o in/ref.v $$sources > ref.log 2>&1 \
	    || { tail -n 20 ref.log; exit 1; }; \
	$(PYTHON) $(CURDIR)/tools/eqcheck_prep.py --netlist $$netlist --out in/netlist.v --top $(SYNTH_TOP) \
	    --remove-port scan_out --job job.yaml --reference in/ref.v --boxes in/ref.v.boxes \
	    $$(for lib in $$libs; do echo --lib $$lib; done) --clock pipe_clk --clock fab_clk \
	    --constant scan_en=0 --hints in/stages --wall $(EQCHECK_WALL) --threads $(THREADS); \
	status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E "Verdict|ERROR|error" eqcheck.out | tail -n 5; \
	echo "eqcheck: $(NETLIST) exit $$status"; \
	exit $$status
