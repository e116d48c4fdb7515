# Lovage-LSQ build. Tool command lines live in tools/flow.mk; stages rerun when the content of
# their inputs changes (build/LEVEL/STAGE/inputs.sha), not their dates.

.DELETE_ON_ERROR:
.PHONY: FORCE all grade lint model pictures bumps synth floorplan place cts route final early record \
        synth-slice floorplan-slice place-slice cts-slice route-slice final-slice early-slice record-slice \
        synth-top floorplan-top place-top cts-top route-top eco-top final-top early-top record-top views-slice check-floorplan \
        equiv equiv-slice equiv-top

include tools/flow.mk

LEVELS = lsq_slice lsq_top
LEVEL ?= lsq_slice
BUILD ?= build

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# SLICE
lsq_slice_DESIGN = designs/lsq_slice.json
lsq_slice_TOP = lsq_slice
lsq_slice_FILES = $(call design_files,$(lsq_slice_DESIGN))
lsq_slice_SDC = constraints/lsq_slice_func.sdc
lsq_slice_MACROS = fakeregfile_32x46
lsq_slice_BLOCKS =
lsq_slice_RESETS = core_reset
lsq_slice_PARAMETERS =
lsq_slice_VIEWS =
lsq_slice_LAYOUTS =
lsq_slice_CORNER_VIEWS =
# Scripts that the placement stage sources besides its own
lsq_slice_PLACE_SCRIPTS =
# Scripts that the route and final stages source besides their own
lsq_slice_ROUTE_SCRIPTS = flow/lsq_slice/stubs.tcl
# The routed stage that the final stage fills: route, or eco where the level mends its last misses
lsq_slice_ROUTED = route
# The last stage that the flow reaches, whose netlist is proved equal to the RTL
lsq_slice_LAST = final

# TOP
lsq_top_DESIGN = design.json
lsq_top_TOP = lsq_top
lsq_top_FILES = $(call design_files,$(lsq_top_DESIGN))
lsq_top_SDC = constraints/lsq_top_func.sdc
lsq_top_MACROS = fakeregfile_64x64
lsq_top_BLOCKS = lsq_slice
lsq_top_RESETS =
lsq_top_PARAMETERS =
lsq_top_VIEWS = $(BUILD)/lsq_slice/abstract/lsq_slice.lef $(BUILD)/lsq_slice/abstract/lsq_slice_SS.lib
lsq_top_LAYOUTS = $(BUILD)/lsq_slice/final/lsq_slice.gds
# From the clock tree on, the top is also timed at the fast corner.
lsq_top_CORNER_VIEWS = $(BUILD)/lsq_slice/abstract/lsq_slice_FF.lib
lsq_top_PLACE_SCRIPTS = flow/lsq_top/hops.tcl
lsq_top_ROUTE_SCRIPTS =
lsq_top_ROUTED = eco
lsq_top_LAST = final

all: place-slice

# INPUT DIGESTS
# $(call digest,FILE,INPUTS,SETTINGS): FILE changes only when the inputs' content or the settings do.
define digest
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $(1); then rm $$$$new; else mv $$$$new $(1); fi
endef

COMMON_FLOW = $(sort $(wildcard flow/common/*.tcl)) flow/grade/grade.tcl

# STAGES OF A LEVEL
define level_stages
$(BUILD)/$(1)/synth/inputs.sha: $$($(1)_VIEWS) FORCE
	$$(call digest,$$@,$$($(1)_FILES) $$($(1)_SDC) flow/grade/grade.tcl tools/synth.tcl $$($(1)_VIEWS),$$(SYNTH_SETTINGS) $$($(1)_MACROS) $$($(1)_BLOCKS) $$($(1)_RESETS) $$($(1)_PARAMETERS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1))

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v $$($(1)_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	$$(call lay_out,$(1),floorplan,$(BUILD)/$(1)/synth/$(1).v)

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb $$($(1)_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $$($(1)_PLACE_SCRIPTS) $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	$$(call lay_out,$(1),place,$(BUILD)/$(1)/floorplan/$(1).odb)

# The placement writes its netlist beside the database; the last stage's is proved equal to the RTL.
$(BUILD)/$(1)/place/$(1).v: $(BUILD)/$(1)/place/$(1).odb ;

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(1).odb $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) flow/$(1)/setup.tcl flow/$(1)/cts.tcl $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/cts/inputs.sha
	$$(call lay_out,$(1),cts,$(BUILD)/$(1)/place/$(1).odb)

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/$(1).odb $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) flow/$(1)/setup.tcl flow/$(1)/route.tcl $$($(1)_ROUTE_SCRIPTS) $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha
	$$(call lay_out,$(1),route,$(BUILD)/$(1)/cts/$(1).odb)

# The ECO stage mends the last setup misses on the routed database, where a level has one.
$(BUILD)/$(1)/eco/inputs.sha: $(BUILD)/$(1)/route/$(1).odb $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/eco/inputs.sha
	$$(call lay_out,$(1),eco,$(BUILD)/$(1)/route/$(1).odb)

# The final stage fills, reports and writes the DEF and netlist; the GDS is merged from it with the
# cells' and blocks' layouts.
$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/$$($(1)_ROUTED)/$(1).odb $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) $$($(1)_LAYOUTS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_CORNER_VIEWS) $$($(1)_LAYOUTS) flow/$(1)/setup.tcl flow/$(1)/final.tcl $$($(1)_ROUTE_SCRIPTS) flow/merge_gds.py $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.sha
	$$(call lay_out,$(1),final,$(BUILD)/$(1)/$$($(1)_ROUTED)/$(1).odb)
	$$(call merge_gds,$(1))

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb ;

$(BUILD)/$(1)/equiv/inputs.sha: $(BUILD)/$(1)/$$($(1)_LAST)/$(1).v FORCE
	$$(call digest,$$@,$$< $$($(1)_FILES) $$($(1)_SDC) tools/equiv.tcl,$$(EQUIV_SETTINGS) $$($(1)_MACROS) $$($(1)_BLOCKS))

$(BUILD)/$(1)/equiv/verdict.txt: $(BUILD)/$(1)/equiv/inputs.sha
	$$(call prove_equivalent,$(1),$(BUILD)/$(1)/$$($(1)_LAST)/$(1).v)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# GDS
# $(call merge_gds,LEVEL): the final DEF streamed with the cells' layouts and those of LEVEL's blocks
define merge_gds
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    GDS_DEF=$(BUILD)/$(1)/final/$(1).def \
	    GDS_OUTPUT=$(BUILD)/$(1)/final/$(1).gds \
	    GDS_MACROS="$($(1)_MACROS)" \
	    GDS_LAYOUTS="$($(1)_LAYOUTS)" \
	    GDS_VIEWS="$(filter %.lef,$($(1)_VIEWS))" \
	    klayout -zz -r flow/merge_gds.py \
	    > $(BUILD)/$(1)/final/gds.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/final/gds.log; exit 1; }
endef

# BUMPS
# The top's supply feed points for the drop analysis, from its floorplan; the committed copy is
# compared in CI.
bumps: $(BUILD)/lsq_top/floorplan/lsq_top.odb
	$(call lay_out,lsq_top,bumps,$<,,flow/bumps.tcl)
	cp $(BUILD)/lsq_top/bumps/lsq_top.toml signoff/lsq_top_bumps.toml

# SLICE VIEWS
# LEF and Liberty of the slice for the top, one corner a session, from the final slice: routed,
# filled and extracted. SLICE_LAYOUT=$(BUILD)/lsq_slice/place/lsq_slice.odb gives trial views of the
# placed slice instead.
SLICE_LAYOUT ?= $(BUILD)/lsq_slice/final/lsq_slice.odb
SLICE_VIEWS = $(addprefix $(BUILD)/lsq_slice/abstract/,lsq_slice.lef lsq_slice_SS.lib lsq_slice_TT.lib lsq_slice_FF.lib)

$(BUILD)/lsq_slice/abstract/inputs.sha: $(SLICE_LAYOUT) FORCE
	$(call digest,$@,$(SLICE_LAYOUT) $(lsq_slice_SDC) flow/grade/grade.tcl flow/lsq_top/abstract.tcl,$(LAYOUT_SETTINGS) $(lsq_slice_MACROS))

$(SLICE_VIEWS) &: $(BUILD)/lsq_slice/abstract/inputs.sha
	$(call lay_out,lsq_slice,abstract,$(SLICE_LAYOUT),SS,flow/lsq_top/abstract.tcl)
	$(call lay_out,lsq_slice,abstract,$(SLICE_LAYOUT),TT,flow/lsq_top/abstract.tcl)
	$(call lay_out,lsq_slice,abstract,$(SLICE_LAYOUT),FF,flow/lsq_top/abstract.tcl)

# NAMED TARGETS
synth-slice: $(BUILD)/lsq_slice/synth/lsq_slice.v
floorplan-slice: $(BUILD)/lsq_slice/floorplan/lsq_slice.odb
place-slice: $(BUILD)/lsq_slice/place/lsq_slice.odb
cts-slice: $(BUILD)/lsq_slice/cts/lsq_slice.odb
route-slice: $(BUILD)/lsq_slice/route/lsq_slice.odb
final-slice: $(BUILD)/lsq_slice/final/lsq_slice.odb

views-slice: $(SLICE_VIEWS)
synth-top: $(BUILD)/lsq_top/synth/lsq_top.v
floorplan-top: $(BUILD)/lsq_top/floorplan/lsq_top.odb
place-top: $(BUILD)/lsq_top/place/lsq_top.odb
cts-top: $(BUILD)/lsq_top/cts/lsq_top.odb
route-top: $(BUILD)/lsq_top/route/lsq_top.odb
eco-top: $(BUILD)/lsq_top/eco/lsq_top.odb
final-top: $(BUILD)/lsq_top/final/lsq_top.odb

synth: $(BUILD)/$(LEVEL)/synth/$(LEVEL).v
floorplan: $(BUILD)/$(LEVEL)/floorplan/$(LEVEL).odb
place: $(BUILD)/$(LEVEL)/place/$(LEVEL).odb
cts: $(BUILD)/$(LEVEL)/cts/$(LEVEL).odb
route: $(BUILD)/$(LEVEL)/route/$(LEVEL).odb
final: $(BUILD)/$(LEVEL)/final/$(LEVEL).odb

equiv-slice: $(BUILD)/lsq_slice/equiv/verdict.txt
equiv-top: $(BUILD)/lsq_top/equiv/verdict.txt
equiv: $(BUILD)/$(LEVEL)/equiv/verdict.txt

# EARLY SIGN-OFF AND RUN TABLE
# early: constraints and taps of the placed layout, before the clock tree and routing.
# record: appends the latest placed run of the level to runs/runs.csv.
COMMIT = $(shell git diff --quiet HEAD -- 2>/dev/null && git rev-parse --short HEAD 2>/dev/null || echo uncommitted)
RUNS_HEADER = level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit

# $(call level_reports,LEVEL,NAME): early-NAME and record-NAME
define level_reports
early-$(2): $(BUILD)/$(1)/place/$(1).odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place/$(1).def

record-$(2): $(BUILD)/$(1)/place/$(1).odb
	@test -f runs/runs.csv || echo "$$(RUNS_HEADER)" > runs/runs.csv
	@echo "$$$$(cat $(BUILD)/$(1)/place/summary.csv),$$(COMMIT)" >> runs/runs.csv
	@tail -1 runs/runs.csv
endef
$(eval $(call level_reports,lsq_slice,slice))
$(eval $(call level_reports,lsq_top,top))
$(eval $(call level_reports,$(LEVEL),$(LEVEL)))
early: early-$(LEVEL)
record: record-$(LEVEL)

# FLOORPLAN CHECK
# Holds the placed level and its flow settings to the floorplan and scan targets.
check-floorplan: $(BUILD)/$(LEVEL)/place/$(LEVEL).odb
	$(call lay_out,$(LEVEL),check,$<,,flow/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL|NOTE) |^check_floorplan' $(BUILD)/$(LEVEL)/check/check.log

# GRADE
# The grade set-up is generated from the installed kit and committed; CI compares the two.
grade:
	tclsh flow/grade/make_grade.tcl flow/grade/grade.tcl

# PICTURES
# The README's layout pictures, from each level's DEF of PICTURE_STAGE: drawn fine enough to show the
# cells, then scaled down to 1,000 pixels across.
PICTURE_STAGE ?= final
PICTURE_LEFS_lsq_slice = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PICTURE_LEFS_lsq_top = $(BUILD)/lsq_slice/abstract/lsq_slice.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PICTURE_RESOLUTION_lsq_slice = 0.1
PICTURE_RESOLUTION_lsq_top = 0.12

pictures: $(foreach level,$(LEVELS),doc/images/$(level)_$(PICTURE_STAGE).png)

# $(call picture,LEVEL,STAGE)
define picture
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE_DEF=$(BUILD)/$(1)/$(2)/$(1).def PICTURE_PNG=$(BUILD)/$(1)/$(2)/picture.png \
	    PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/$(2)/picture.log 2>&1
	convert $(BUILD)/$(1)/$(2)/picture.png -resize 1000x -colors 64 -strip $@
endef

doc/images/lsq_slice_%.png: FORCE
	$(call picture,lsq_slice,$*)

doc/images/lsq_top_%.png: FORCE
	$(call picture,lsq_top,$*)

# LINT
LINT_MODELS = model/ICGx1_ASAP7_75t_L.v model/fakeregfile_32x46.v model/fakeregfile_64x64.v
# The package's constants serve both levels and the testbench, so each level leaves some unread.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lsq_slice $(LINT_MODELS) $(lsq_slice_FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lsq_top $(LINT_MODELS) $(lsq_top_FILES)

# MODEL CHECKING
ifneq ($(wildcard model/Makefile.inc),)
include model/Makefile.inc
else
model:
	@echo "model/Makefile.inc is missing" >&2
	@exit 1
endif

# CONTINUOUS INTEGRATION
# The README's test command. Each step leaves build/ci/STEP.result; a step that cannot run fails.
# The bench checks run beside the layout. Each level is built from scratch to its last stage, which
# stops on a router violation or an open wire, its last netlist is proved equal to the RTL, and the
# sign-off command judges the layout's constraints, placement, macros, supplies and slack; what fails
# there must be listed in signoff/pending. Its slower routing and deck checks run in make signoff.
# The top reads the final slice's views.
CI_STEPS = ci-docs ci-grade ci-function ci-checks ci-slice ci-top
CI = $(BUILD)/ci
CI_JOBS ?= 3
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_LAYOUT ?= constrained,exceptions,placement,macros,grid,antenna,slack
# At the top, the whole run's audit of constraints and exceptions would take CI past its time.
# CI judges them by the early run on the placed DEF instead, with ideal clocks, and the whole
# audit runs in make signoff.
CI_LAYOUT_TOP ?= placement,macros,grid,antenna,slack
CI_TOP_CORES ?= 8
.PHONY: ci $(CI_STEPS) ci-slice-built

ci:
	@rm -rf $(CI); mkdir -p $(CI)
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -qx pass $(CI)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); echo "$$step: pass"; \
	    else failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-docs:
	python3 -c 'import sys, docutils.core; [docutils.core.publish_doctree(open(f).read(), settings_overrides={"halt_level": 2, "report_level": 2}) for f in sys.argv[1:]]' doc/*.rst runs/*.rst tools/README.rst README.rst
	echo pass > $(CI)/$@.result

ci-grade:
	tclsh flow/grade/make_grade.tcl $(CI)/grade.tcl
	cmp $(CI)/grade.tcl flow/grade/grade.tcl
	echo pass > $(CI)/$@.result

ci-function:
	signoff run signoff/lsq_top.toml --only $(CI_FUNCTION) -j 4 --out $(CI)/function > $(CI)/function.log 2>&1; status=$$?; tail -20 $(CI)/function.log; exit $$status
	echo pass > $(CI)/$@.result

# Each own check fails on its bad input.
ci-checks:
	$(MAKE) --no-print-directory check-cases
	echo pass > $(CI)/$@.result

ci-slice-built:
	$(MAKE) --no-print-directory $(lsq_slice_LAST)-slice views-slice

ci-slice: ci-slice-built
	$(MAKE) --no-print-directory equiv-slice
	$(MAKE) --no-print-directory check-floorplan LEVEL=lsq_slice
	$(MAKE) --no-print-directory checks LEVEL=lsq_slice CHECK_STAGE=$(lsq_slice_LAST)
	signoff run signoff/lsq_slice.toml --early $(BUILD)/lsq_slice/place/lsq_slice.def > $(CI)/early-slice.log 2>&1; status=$$?; tail -8 $(CI)/early-slice.log; exit $$status
	signoff run signoff/lsq_slice.toml --only $(CI_LAYOUT) -j 4 --out $(CI)/layout-slice > $(CI)/layout-slice.log 2>&1; status=$$?; tail -20 $(CI)/layout-slice.log; exit $$status
	echo pass > $(CI)/$@.result

ci-top: ci-slice-built
	$(MAKE) --no-print-directory $(lsq_top_LAST)-top
	$(MAKE) --no-print-directory equiv-top
	$(MAKE) --no-print-directory check-floorplan LEVEL=lsq_top
	$(call lay_out,lsq_top,bumps,$(BUILD)/lsq_top/floorplan/lsq_top.odb,,flow/bumps.tcl)
	cmp $(BUILD)/lsq_top/bumps/lsq_top.toml signoff/lsq_top_bumps.toml
	signoff run signoff/lsq_top.toml --early $(BUILD)/lsq_top/place/lsq_top.def > $(CI)/early-top.log 2>&1; status=$$?; tail -8 $(CI)/early-top.log; exit $$status
	signoff run signoff/lsq_top.toml --only $(CI_LAYOUT_TOP) -j $(CI_TOP_CORES) --out $(CI)/layout-top > $(CI)/layout-top.log 2>&1; status=$$?; tail -20 $(CI)/layout-top.log; exit $$status
	echo pass > $(CI)/$@.result

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, slice first, and the own checks
# of both levels. Each part runs; the target fails if any does. Outside CI.
SIGNOFF = $(BUILD)/signoff
.PHONY: signoff

signoff:
	@rm -rf $(SIGNOFF); mkdir -p $(SIGNOFF)
	$(MAKE) --no-print-directory final-slice views-slice final-top
	@failed=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j 4 --out $(SIGNOFF)/$$level > $(SIGNOFF)/$$level.log 2>&1 || failed=$$((failed + 1)); \
	    tail -1 $(SIGNOFF)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory checks-all > $(SIGNOFF)/checks.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(FAIL|checks:)' $(SIGNOFF)/checks.log; \
	echo "signoff: $$failed of 3 parts failed"; test $$failed -eq 0

# HAND-OFF
# The views that chip integration receives, of both levels, in build/handoff: the final stage's
# database, DEF, GDS and netlist as they are, the slice's LEF from its abstract stage, and, written
# from each final database, the top's LEF, the netlist with supply pins, SPEF, Liberty a corner and
# each mode's constraints a corner, one layout session at a time. MANIFEST.txt lists them with
# their digests, sources, the commit and the netlists' proofs. HANDOFF_FROM=FOLDER builds nothing and
# reads FOLDER/LEVEL/final, FOLDER/lsq_slice/abstract and FOLDER/LEVEL/equiv instead. A view that
# cannot be made fails the target.
HANDOFF_FROM ?=
HANDOFF = $(BUILD)/handoff
HANDOFF_SOURCE = $(or $(HANDOFF_FROM),$(BUILD))
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# The top's views are written with the slice's hand-off views.
HANDOFF_VIEWS_lsq_slice =
HANDOFF_VIEWS_lsq_top = $(HANDOFF)/lsq_slice/lsq_slice.lef $(HANDOFF)/lsq_slice/lsq_slice_SS.lib
HANDOFF_LAYOUTS_lsq_slice =
HANDOFF_LAYOUTS_lsq_top = $(HANDOFF)/lsq_slice/lsq_slice.gds
.PHONY: handoff

# $(call hand_off_copy,FILE,FOLDER)
define hand_off_copy
	@test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	cp $(1) $(2)/
endef

# $(call hand_off_gds,LEVEL): the final stage's GDS, or one merged here from its DEF as the final
# stage merges it
define hand_off_gds
	if test -s $(HANDOFF_SOURCE)/$(1)/final/$(1).gds; then \
	    cp $(HANDOFF_SOURCE)/$(1)/final/$(1).gds $(HANDOFF)/$(1)/; \
	else \
	    echo "handoff: no GDS in $(HANDOFF_SOURCE)/$(1)/final, merged here from its DEF"; \
	    env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	        GDS_DEF=$(HANDOFF_SOURCE)/$(1)/final/$(1).def \
	        GDS_OUTPUT=$(HANDOFF)/$(1)/$(1).gds \
	        GDS_MACROS="$($(1)_MACROS)" \
	        GDS_LAYOUTS="$(HANDOFF_LAYOUTS_$(1))" \
	        GDS_VIEWS="$(filter %.lef,$(HANDOFF_VIEWS_$(1)))" \
	        klayout -zz -r flow/merge_gds.py \
	        > $(BUILD)/$(1)/handoff/gds.log 2>&1 \
	        || { tail -30 $(BUILD)/$(1)/handoff/gds.log; exit 1; }; \
	fi
endef

# $(call hand_off,LEVEL): copies, then the views written from the final database
define hand_off
	mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff
	$(call hand_off_copy,$(HANDOFF_SOURCE)/$(1)/final/$(1).odb,$(HANDOFF)/$(1))
	$(call hand_off_copy,$(HANDOFF_SOURCE)/$(1)/final/$(1).def,$(HANDOFF)/$(1))
	$(call hand_off_copy,$(HANDOFF_SOURCE)/$(1)/final/$(1).v,$(HANDOFF)/$(1))
	$(call hand_off_gds,$(1))
	$(call lay_out,$(1),handoff,$(HANDOFF_SOURCE)/$(1)/final/$(1).odb,,flow/handoff/layout.tcl,\
	    HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_NETLIST=$(HANDOFF_SOURCE)/$(1)/final/$(1).v \
	    FLOW_VIEWS="$(HANDOFF_VIEWS_$(1))")
	@cat $(BUILD)/$(1)/handoff/lef.rpt
	$(call hand_off_timing,$(1),SS)
	$(call hand_off_timing,$(1),TT)
	$(call hand_off_timing,$(1),FF)
endef

# $(call hand_off_timing,LEVEL,CORNER): Liberty and each mode's constraints at CORNER
define hand_off_timing
	$(call lay_out,$(1),handoff,$(HANDOFF_SOURCE)/$(1)/final/$(1).odb,$(2),flow/handoff/timing.tcl,\
	    HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_SDC="$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc)" \
	    FLOW_VIEWS="$(HANDOFF_VIEWS_$(1))")
endef

# The slice's LEF and Liberty for the top must come from its final layout, whose digest heads the
# abstract stage's inputs.
handoff: $(if $(HANDOFF_FROM),,final-slice views-slice final-top)
	rm -rf $(HANDOFF) $(BUILD)/lsq_slice/handoff $(BUILD)/lsq_top/handoff
	@test -s $(HANDOFF_SOURCE)/lsq_slice/abstract/inputs.sha || { echo "handoff: $(HANDOFF_SOURCE)/lsq_slice/abstract/inputs.sha is missing"; exit 1; }
	@test -s $(HANDOFF_SOURCE)/lsq_slice/final/lsq_slice.odb || { echo "handoff: $(HANDOFF_SOURCE)/lsq_slice/final/lsq_slice.odb is missing"; exit 1; }
	@digest=$$(sha256sum < $(HANDOFF_SOURCE)/lsq_slice/final/lsq_slice.odb | cut -d ' ' -f 1); \
	grep -q "^$$digest " $(HANDOFF_SOURCE)/lsq_slice/abstract/inputs.sha \
	    || { echo "handoff: the slice's abstract views in $(HANDOFF_SOURCE)/lsq_slice/abstract were not made from its final layout"; exit 1; }
	mkdir -p $(HANDOFF)/lsq_slice
	$(call hand_off_copy,$(HANDOFF_SOURCE)/lsq_slice/abstract/lsq_slice.lef,$(HANDOFF)/lsq_slice)
	$(call hand_off,lsq_slice)
	$(call hand_off,lsq_top)
	cd $(CURDIR) && env HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_LEVELS="$(LEVELS)" \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    tclsh flow/handoff/manifest.tcl

# OWN CHECKS
# The targets that sign-off does not measure (threshold mix, clock layers, skew and insertion delay),
# flat timing across the levels and the scan and reset simulations. They judge one stage of the
# layout (CHECK_STAGE, final by default) as built in CHECK_BUILD, build nothing themselves, and
# fail on a missing input. Logs go to build/checks/LEVEL/STAGE.
include tools/checks.mk

CHECK_STAGE ?= final
CHECK_BUILD ?= $(BUILD)
CHECKS = $(BUILD)/checks
CHECK_CELLS = $(CHECKS)/cells
CHECK_MACRO_MODELS = model/fakeregfile_32x46.v model/fakeregfile_64x64.v
CHECK_PARTS_lsq_slice = check-vt check-clock-layers check-skew check-scan
CHECK_PARTS_lsq_top = check-vt check-clock-layers check-skew check-scan check-flat check-reset
.PHONY: checks checks-all check-vt check-clock-layers check-floorplan-layout check-parasitics check-skew check-skew-SS check-skew-FF \
        check-flat check-flat-SS check-flat-FF check-flat-parasitics check-scan check-reset check-cases

check_layout = $(or $(CHECK_INPUT),$(CHECK_BUILD)/$(1)/$(CHECK_STAGE)/$(1).odb)
check_netlist = $(CHECK_BUILD)/$(1)/$(CHECK_STAGE)/$(1).v
check_views = $(or $(CHECK_VIEWS),$(subst $(BUILD)/,$(CHECK_BUILD)/,$($(1)_VIEWS)))
# The stage's own SPEF if it wrote one, else the one extracted here from its wires
check_spef = $(firstword $(wildcard $(CHECK_BUILD)/$(1)/$(CHECK_STAGE)/$(1).spef $(CHECKS)/$(1)/$(CHECK_STAGE)/$(1).spef))

# Every part runs, and the level fails if any part does.
checks:
	@failed=0; for part in $(CHECK_PARTS_$(LEVEL)); do \
	    echo "== $$part $(LEVEL) $(CHECK_STAGE)"; \
	    $(MAKE) --no-print-directory -k $$part LEVEL=$(LEVEL) || failed=$$((failed + 1)); \
	done; \
	echo "checks: $(LEVEL) at $(CHECK_STAGE), $$failed of $(words $(CHECK_PARTS_$(LEVEL))) failed"; test $$failed -eq 0

checks-all:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory checks LEVEL=$$level || failed=1; done; test $$failed -eq 0

# LAYOUT
check-vt:
	$(call run_layout_check,$(LEVEL),flow/checks/vt_mix.tcl,$(call check_layout,$(LEVEL)),,vt_mix)

check-clock-layers:
	$(call run_layout_check,$(LEVEL),flow/checks/clock_layers.tcl,$(call check_layout,$(LEVEL)),,clock_layers)

# The floorplan check on any stage's layout, without building it; it holds the slices' channels and
# utilization.
check-floorplan-layout:
	$(call run_layout_check,$(LEVEL),flow/check_floorplan.tcl,$(call check_layout,$(LEVEL)),,check_floorplan)

check-parasitics:
	$(if $(wildcard $(CHECK_BUILD)/$(LEVEL)/$(CHECK_STAGE)/$(LEVEL).spef),@echo "NOTE  parasitics of $(LEVEL) from the stage's own SPEF",$(call run_layout_check,$(LEVEL),flow/checks/parasitics.tcl,$(call check_layout,$(LEVEL)),,parasitics))

check-skew: check-skew-SS check-skew-FF

check-skew-SS check-skew-FF: check-skew-%: $(if $(CHECK_INPUT),,check-parasitics)
	$(call run_layout_check,$(LEVEL),flow/checks/clock_skew.tcl,$(call check_layout,$(LEVEL)),$*,clock_skew_$*,FLOW_SPEF=$(call check_spef,$(LEVEL)))

# FLAT TIMING
# The top's netlist with the slice's under each copy, and each level's parasitics
FLAT_TOP_NETLIST ?= $(call check_netlist,lsq_top)
FLAT_BLOCK_NETLIST ?= $(call check_netlist,lsq_slice)
FLAT_SDC ?= $(lsq_top_SDC)
FLAT_PARASITICS ?= check-flat-parasitics

check-flat: check-flat-SS check-flat-FF

check-flat-parasitics:
	@$(MAKE) --no-print-directory check-parasitics LEVEL=lsq_slice
	@$(MAKE) --no-print-directory check-parasitics LEVEL=lsq_top

check-flat-SS check-flat-FF: check-flat-%: $(FLAT_PARASITICS)
	$(call run_layout_check,lsq_top,flow/checks/flat_timing.tcl,$(FLAT_TOP_NETLIST),$*,flat_timing_$*,\
	    FLOW_SDC="$(FLAT_SDC)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
	    FLAT_TOP_SPEF=$(if $(FLAT_PARASITICS),$(call check_spef,lsq_top)) FLAT_BLOCK_SPEF=$(if $(FLAT_PARASITICS),$(call check_spef,lsq_slice)))

# SIMULATION
# The kit's cell models name one threshold flavour; each flavour gets a renamed copy.
$(CHECK_CELLS)/models.done:
	mkdir -p $(CHECK_CELLS)
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	    for flavour in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(CHECK_CELLS)/$$(basename $$file .v)_$$flavour.v; \
	    done; \
	done
	touch $@

# Scan shift through every chain of the level's netlist; the top's takes the slice's netlist under
# each copy, whose chains are spliced into its own. The bound is the longest chain a run can measure.
SCAN_BOUND_lsq_slice = 2048
SCAN_BOUND_lsq_top = 10000
SCAN_BOUND ?= $(SCAN_BOUND_$(LEVEL))
SCAN_NETLISTS_lsq_slice = $(call check_netlist,lsq_slice)
SCAN_NETLISTS_lsq_top = $(call check_netlist,lsq_slice) $(call check_netlist,lsq_top)
SCAN_NETLISTS ?= $(SCAN_NETLISTS_$(LEVEL))
SCAN_FLOPS_lsq_slice = $$(grep -cE '^\s*SDFH\w+ ' $(SCAN_NETLISTS))
SCAN_FLOPS_lsq_top = $$(( $$(grep -cE '^\s*SDFH\w+ ' $(call check_netlist,lsq_top)) + \
    $$(grep -cE '^\s*lsq_slice ' $(call check_netlist,lsq_top)) * $$(grep -cE '^\s*SDFH\w+ ' $(call check_netlist,lsq_slice)) ))

check-scan: $(CHECK_CELLS)/models.done
	@for file in $(SCAN_NETLISTS); do test -f $$file || { echo "FAIL  scan_shift: $$file is missing"; exit 1; }; done
	$(call simulate_scan,$(LEVEL),$(SCAN_NETLISTS),$(SCAN_FLOPS_$(LEVEL)),$(SCAN_BOUND),$(if $(filter lsq_top,$(LEVEL)),-DSCAN_TOP))

# No control output of lsq_top unknown in and after reset, on the RTL (RESET_SOURCE=rtl) or on the
# checked stage's netlists (RESET_SOURCE=netlist)
RESET_SOURCE ?= rtl
RESET_FILES_rtl = $(LINT_MODELS) $(lsq_top_FILES)
RESET_FILES_netlist = $(CHECK_CELLS)/*.v $(CHECK_MACRO_MODELS) rtl/lsq_pkg.sv \
    $(call check_netlist,lsq_slice) $(call check_netlist,lsq_top)
RESET_FILES ?= $(RESET_FILES_$(RESET_SOURCE))

check-reset: $(if $(filter netlist,$(RESET_SOURCE)),$(CHECK_CELLS)/models.done)
	@for file in $(RESET_FILES); do test -f $$file || { echo "FAIL  reset_known: $$file is missing"; exit 1; }; done
	$(call simulate_reset,$(RESET_FILES),$(if $(filter netlist,$(RESET_SOURCE)),$(RESET_NETLIST_OPTIONS)),$(CHECKS)/lsq_top/$(if $(filter rtl,$(RESET_SOURCE)),rtl,$(CHECK_STAGE))/reset_known.log)

# BAD INPUTS
# Each check is run on its case in tests/cases and must fail there with the named FAIL line.
# $(call expect_failure,NAME,FAIL LINE,MAKE ARGUMENTS)
define expect_failure
	@mkdir -p $(CHECKS)/cases
	@if $(MAKE) --no-print-directory $(3) CHECK_STAGE=cases > $(CHECKS)/cases/$(1).log 2>&1; then \
	    echo "FAIL  $(1): the check passed on its bad input"; exit 1; \
	elif line=$$(grep -m1 '^FAIL  $(2)' $(CHECKS)/cases/$(1).log); then \
	    echo "PASS  $(1): $$line"; \
	else \
	    echo "FAIL  $(1): failed without the line 'FAIL  $(2)', see $(CHECKS)/cases/$(1).log"; exit 1; \
	fi
endef

check-cases: $(CHECK_CELLS)/models.done
	$(call expect_failure,vt_mix,slvt_share,check-vt LEVEL=lsq_slice CHECK_INPUT=tests/cases/vt_mix_slvt.def)
	$(call expect_failure,clock_layers,clock_layer_share,check-clock-layers LEVEL=lsq_slice CHECK_INPUT=tests/cases/clock_low_layers.def)
	$(call expect_failure,clock_skew,clock_tree,check-skew-SS LEVEL=lsq_slice CHECK_INPUT=tests/cases/clock_no_tree.def)
	$(call expect_failure,flat_timing,setup_SS,check-flat-SS FLAT_PARASITICS= FLAT_SDC=tests/cases/flat_slow.sdc \
	    FLAT_TOP_NETLIST=tests/cases/flat_slow_top.v FLAT_BLOCK_NETLIST=tests/cases/flat_slow_slice.v)
	$(call expect_failure,scan_shift,chain_3,check-scan LEVEL=lsq_slice SCAN_NETLISTS=tests/cases/scan_broken_slice.v SCAN_BOUND=16)
	$(call expect_failure,reset_known,after_reset.drain_valid,check-reset RESET_FILES="rtl/lsq_pkg.sv tests/cases/reset_unknown_top.sv")
	$(call expect_failure,channels,channels,check-floorplan-layout LEVEL=lsq_top CHECK_INPUT=tests/cases/channels_wide_top.def \
	    CHECK_VIEWS=tests/cases/slice_outline.lef)
	$(call expect_failure,utilization,utilization,check-floorplan-layout LEVEL=lsq_slice CHECK_INPUT=tests/cases/utilization_full_slice.def)

# CLOCK REPORT
# Clock nets above the leaf level by layer against the grade's share, and insertion delay and skew
# at SS and FF on extracted wires, for both levels' routed layouts. The figures come from the own
# clock checks, run here one layout session at a time with their logs in build/clock_report. Like
# the checks it builds nothing, reads the layouts in CHECK_BUILD, and fails on a figure it cannot read.
CLOCK_REPORT = $(BUILD)/clock_report
CLOCK_CORNERS = SS FF
.PHONY: clock-report clock-arrivals clock-arrivals-SS clock-arrivals-FF

clock-report:
	@rm -rf $(CLOCK_REPORT); mkdir -p $(CLOCK_REPORT)
	-@for level in $(LEVELS); do \
	    echo "== clock checks of $$level at $(CHECK_STAGE) in $(CHECK_BUILD)"; \
	    $(MAKE) --no-print-directory -k -j1 check-clock-layers clock-arrivals LEVEL=$$level CHECKS=$(CLOCK_REPORT)/checks; \
	done
	tclsh flow/checks/clock_report.tcl $(CLOCK_REPORT)/checks $(CHECK_STAGE) $(CHECK_BUILD) $(CLOCK_REPORT)/clock_report.txt

clock-arrivals: $(addprefix clock-arrivals-,$(CLOCK_CORNERS))

# The skew check at one corner, with the arrivals split into the level's registers and its blocks' pins
clock-arrivals-SS clock-arrivals-FF: clock-arrivals-%: $(if $(CHECK_INPUT),,check-parasitics)
	$(call run_layout_check,$(LEVEL),flow/checks/clock_arrivals.tcl,$(call check_layout,$(LEVEL)),$*,clock_arrivals_$*,FLOW_SPEF=$(call check_spef,$(LEVEL)))
