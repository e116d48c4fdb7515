# OWN CHECKS: COMMAND LINES
# The layout checks run in the layout tool, the scan and reset checks in the simulator. Each prints
# its PASS, FAIL and NOTE lines and fails unless its log ends in its own "0 failed" summary, so a
# crash or a cut-off run fails too.

# $(call run_layout_check,LEVEL,SCRIPT,INPUT,CORNER,NAME[,MORE ENVIRONMENT]): a script of
# flow/checks on a layout, logged as NAME.log in $(CHECKS)/LEVEL/$(CHECK_STAGE)
define run_layout_check
	@mkdir -p $(CHECKS)/$(1)/$(CHECK_STAGE)
	@cd $(CURDIR) && env FLOW_LEVEL=$(1) FLOW_STAGE=$(CHECK_STAGE) FLOW_CORNER=$(4) \
	    FLOW_INPUT=$(3) \
	    FLOW_OUTPUT=$(CHECKS)/$(1)/$(CHECK_STAGE)/$(1) \
	    FLOW_REPORTS=$(CHECKS)/$(1)/$(CHECK_STAGE) \
	    FLOW_SDC="$($(1)_SDC)" \
	    FLOW_MACROS="$($(1)_MACROS)" \
	    FLOW_VIEWS="$(call check_views,$(1))" \
	    FLOW_THREADS=$(THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(6) \
	    $(LAYOUT) -threads $(THREADS) -no_splash -exit $(2) \
	    > $(CHECKS)/$(1)/$(CHECK_STAGE)/$(5).log 2>&1; \
	$(call check_verdict,$(CHECKS)/$(1)/$(CHECK_STAGE)/$(5).log)
endef

# $(call check_verdict,LOG): the log's verdict lines, and a failure unless its summary says 0
define check_verdict
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) ' $(1); \
	if [ $$status -ne 0 ] || ! tail -3 $(1) | grep -qE '^[a-z_]+: .*, 0 failed$$'; then \
	    grep -E 'Error|ERROR' $(1) | head -5; \
	    echo "FAIL  $(notdir $(basename $(1))): see $(1)"; \
	    exit 1; \
	fi
endef

# $(call simulate_scan,LEVEL,NETLISTS,FLOPS,BOUND,DEFINES): shifts through every chain of the
# netlists, with the kit's cell models and the macros' models
define simulate_scan
	@mkdir -p $(CHECKS)/$(1)/$(CHECK_STAGE)
	@cd $(CURDIR) && $(SIMULATOR) sim $(CHECK_CELLS)/*.v $(CHECK_MACRO_MODELS) $(2) $(5) \
	    tb/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads $(THREADS) \
	    +bound=$(4) +flops=$(3) \
	    > $(CHECKS)/$(1)/$(CHECK_STAGE)/scan_shift.log 2>&1; \
	$(call check_verdict,$(CHECKS)/$(1)/$(CHECK_STAGE)/scan_shift.log)
endef

# $(call simulate_reset,FILES,OPTIONS,LOG): lsq_top held in reset with idle inputs, in four states
define simulate_reset
	@mkdir -p $(dir $(3))
	@cd $(CURDIR) && $(SIMULATOR) sim $(1) tb/reset_known_tb.sv --top reset_known_tb --seed 1 $(2) \
	    > $(3) 2>&1; \
	$(call check_verdict,$(3))
endef

RESET_NETLIST_OPTIONS = -nospecify --threads $(THREADS)
