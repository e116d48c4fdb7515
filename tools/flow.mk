# TOOLS
SYNTHESIS = gatesyn
LAYOUT = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SETTINGS = effort=$(SYNTH_EFFORT) leak=$(SYNTH_LEAK_PRICE) threads=$(THREADS) $(SYNTH_TOOL_VERSION)
SYNTH_TOOL_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1)

# $(call synthesize,LEVEL): netlist and reports of LEVEL from its RTL
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	cd $(CURDIR) && env SYNTH_TOP=$($(1)_TOP) \
	    SYNTH_FILES="$($(1)_FILES)" \
	    SYNTH_SDC=$($(1)_SDC) \
	    SYNTH_MACROS="$($(1)_MACROS)" \
	    SYNTH_BLOCKS="$($(1)_BLOCKS)" \
	    SYNTH_VIEWS="$(wildcard $(filter %_SS.lib,$($(1)_VIEWS)))" \
	    SYNTH_RESETS="$($(1)_RESETS)" \
	    SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	    SYNTH_REPORTS=$(BUILD)/$(1)/synth \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    DESIGN_HOME=$(CURDIR) \
	    $(SYNTHESIS) --run-record $(BUILD)/$(1)/synth/record.json tools/synth.tcl \
	    > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
endef

# LAYOUT
LAYOUT_TOOL_VERSION := $(shell $(LAYOUT) --version 2>/dev/null | head -1)
# The layout tool's own commands and options stand behind procedures in LAYOUT_HOOKS, which every
# stage reads; a change there reruns the stages.
LAYOUT_HOOKS = tools/layout.tcl
LAYOUT_SETTINGS = threads=$(THREADS) $(LAYOUT_TOOL_VERSION) hooks=$(firstword $(shell sha256sum $(LAYOUT_HOOKS)))

# $(call lay_out,LEVEL,STAGE,INPUT[,CORNER[,SCRIPT[,MORE ENVIRONMENT]]]): runs flow/LEVEL/STAGE.tcl, or
# SCRIPT, from INPUT into build/LEVEL/STAGE; a CORNER is passed on and names the log. MORE ENVIRONMENT
# comes last, so it can also replace one of the FLOW_* settings.
define lay_out
	mkdir -p $(BUILD)/$(1)/$(2)
	cd $(CURDIR) && env FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_CORNER=$(4) \
	    FLOW_INPUT=$(3) \
	    FLOW_OUTPUT=$(BUILD)/$(1)/$(2)/$(1) \
	    FLOW_REPORTS=$(BUILD)/$(1)/$(2) \
	    FLOW_SDC="$($(1)_SDC)" \
	    FLOW_MACROS="$($(1)_MACROS)" \
	    FLOW_VIEWS="$($(1)_VIEWS)" \
	    FLOW_THREADS=$(THREADS) \
	    FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(6) \
	    $(LAYOUT) -threads $(THREADS) -no_splash -exit $(or $(5),flow/$(1)/$(2).tcl) \
	    > $(BUILD)/$(1)/$(2)/$(2)$(if $(4),_$(4)).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(2)/$(2)$(if $(4),_$(4)).log; exit 1; }
endef

# EQUIVALENCE
# The netlist of the last stage is proved equal to the RTL. The scan stitch rewires the ports below:
# the outputs are not compared, and the inputs of hardened blocks are wired as in the RTL. The
# budget is the checker's wall time; at 1200 s it gave no answer on the slice that 2400 s proves.
EQUIV_BUDGET_S ?= 3600
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_SCAN_INPUTS = scan_in
EQUIV_TOOL_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null | head -1)
EQUIV_SETTINGS = budget=$(EQUIV_BUDGET_S) threads=$(THREADS) $(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION)

# $(call prove_equivalent,LEVEL,NETLIST): NETLIST against the RTL of LEVEL, in build/LEVEL/equiv;
# verdict.txt is written only on a proof.
define prove_equivalent
	mkdir -p $(BUILD)/$(1)/equiv
	cd $(CURDIR) && env EQUIV_TOP=$($(1)_TOP) \
	    EQUIV_FILES="$($(1)_FILES)" \
	    EQUIV_SDC="$($(1)_SDC)" \
	    EQUIV_MACROS="$($(1)_MACROS)" \
	    EQUIV_BLOCKS="$($(1)_BLOCKS)" \
	    EQUIV_SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" \
	    EQUIV_SCAN_INPUTS="$(EQUIV_SCAN_INPUTS)" \
	    EQUIV_NETLIST=$(2) \
	    EQUIV_FOLDER=$(BUILD)/$(1)/equiv \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	    EQUIV_THREADS=$(THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    tclsh tools/equiv.tcl > $(BUILD)/$(1)/equiv/equiv.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/equiv/equiv.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/equiv/equiv.log
endef
