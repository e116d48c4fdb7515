# Lovage-LSQ build. Tool command lines live in tools/flow.mk; stages rerun when the content of
# their inputs changes (build/LEVEL/STAGE/inputs.sha), not their dates.

.DELETE_ON_ERROR:
.PHONY: FORCE all grade lint model pictures synth floorplan place cts route final early record \
        synth-slice floorplan-slice place-slice cts-slice route-slice final-slice early-slice record-slice \
        synth-top floorplan-top place-top cts-top route-top final-top early-top record-top views-slice check-floorplan \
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
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	$$(call lay_out,$(1),place,$(BUILD)/$(1)/floorplan/$(1).odb)

# The placement writes its netlist beside the database; the last stage's is proved equal to the RTL.
$(BUILD)/$(1)/place/$(1).v: $(BUILD)/$(1)/place/$(1).odb ;

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(1).odb $$($(1)_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) flow/$(1)/setup.tcl flow/$(1)/cts.tcl $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/cts/inputs.sha
	$$(call lay_out,$(1),cts,$(BUILD)/$(1)/place/$(1).odb)

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/$(1).odb $$($(1)_VIEWS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha
	$$(call lay_out,$(1),route,$(BUILD)/$(1)/cts/$(1).odb)

# The final stage fills, reports and writes the DEF and netlist; the GDS is merged from it with the
# cells' and blocks' layouts.
$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/route/$(1).odb $$($(1)_VIEWS) $$($(1)_LAYOUTS) FORCE
	$$(call digest,$$@,$$< $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_LAYOUTS) flow/$(1)/setup.tcl flow/$(1)/final.tcl flow/merge_gds.py $$(COMMON_FLOW),$$(LAYOUT_SETTINGS) $$($(1)_MACROS))

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.sha
	$$(call lay_out,$(1),final,$(BUILD)/$(1)/route/$(1).odb)
	$$(call merge_gds,$(1))

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb ;

$(BUILD)/$(1)/equiv/inputs.sha: $(BUILD)/$(1)/$(EQUIV_STAGE)/$(1).v FORCE
	$$(call digest,$$@,$$< $$($(1)_FILES) $$($(1)_SDC) tools/equiv.tcl,$$(EQUIV_SETTINGS) $$($(1)_MACROS) $$($(1)_BLOCKS))

$(BUILD)/$(1)/equiv/verdict.txt: $(BUILD)/$(1)/equiv/inputs.sha
	$$(call prove_equivalent,$(1),$(BUILD)/$(1)/$(EQUIV_STAGE)/$(1).v)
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

# SLICE VIEWS
# LEF and Liberty of the slice for the top, one corner a session, from its latest layout; until the
# slice is routed they are trial views of the placed slice.
SLICE_LAYOUT ?= $(BUILD)/lsq_slice/place/lsq_slice.odb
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
# The README's layout pictures, from each level's placed DEF: drawn fine enough to show the cells,
# then scaled down to 1,000 pixels across.
PICTURE_LEFS_lsq_slice = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PICTURE_LEFS_lsq_top = $(BUILD)/lsq_slice/abstract/lsq_slice.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PICTURE_RESOLUTION_lsq_slice = 0.1
PICTURE_RESOLUTION_lsq_top = 0.12

pictures: doc/images/lsq_slice_placed.png doc/images/lsq_top_placed.png

doc/images/%_placed.png: FORCE
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE_DEF=$(BUILD)/$*/place/$*.def PICTURE_PNG=$(BUILD)/$*/place/picture.png \
	    PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/place/picture.log 2>&1
	convert $(BUILD)/$*/place/picture.png -resize 1000x -colors 64 -strip $@

# LINT
LINT_MODELS = model/ICGx1_ASAP7_75t_L.v model/fakeregfile_32x46.v model/fakeregfile_64x64.v
lint:
	verilator --lint-only -Wall --top-module lsq_slice $(LINT_MODELS) $(lsq_slice_FILES)
	verilator --lint-only -Wall --top-module lsq_top $(LINT_MODELS) $(lsq_top_FILES)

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
# The bench checks run beside the layout; the top waits for the placed slice, whose views it reads.
CI_STEPS = ci-docs ci-grade ci-function ci-slice ci-top
CI = $(BUILD)/ci
CI_JOBS ?= 3
CI_FUNCTION ?= lock,design,bench,mutants
.PHONY: ci $(CI_STEPS) ci-slice-placed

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

ci-slice-placed:
	$(MAKE) --no-print-directory place-slice

ci-slice: ci-slice-placed
	$(MAKE) --no-print-directory equiv-slice
	$(MAKE) --no-print-directory check-floorplan LEVEL=lsq_slice
	signoff run signoff/lsq_slice.toml --early $(BUILD)/lsq_slice/place/lsq_slice.def -j 4 --out $(CI)/early-slice > $(CI)/early-slice.log 2>&1; status=$$?; tail -20 $(CI)/early-slice.log; exit $$status
	echo pass > $(CI)/$@.result

ci-top: ci-slice-placed
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory equiv-top
	$(MAKE) --no-print-directory check-floorplan LEVEL=lsq_top
	signoff run signoff/lsq_top.toml --early $(BUILD)/lsq_top/place/lsq_top.def -j 4 --out $(CI)/early-top > $(CI)/early-top.log 2>&1; status=$$?; tail -20 $(CI)/early-top.log; exit $$status
	echo pass > $(CI)/$@.result
